import math

PIXEL = 256


def closed(points):
    return [points[i] + points[(i + 1) % len(points)] for i in range(len(points))]


def reverse(points):
    return list(reversed(points))


def rectangle(left, top, right, bottom):
    return [(left, top), (right, top), (right, bottom), (left, bottom)]


def star(rng, centre_x, centre_y, radius_x, radius_y, corners, snap=1):
    angles = sorted(rng.uniform(0, 2 * math.pi) for _ in range(corners))
    points = []
    for angle in angles:
        scale = rng.uniform(0.35, 1.0)
        x = centre_x + scale * radius_x * math.cos(angle)
        y = centre_y + scale * radius_y * math.sin(angle)
        points.append((int(round(x / snap)) * snap, int(round(y / snap)) * snap))
    unique = []
    for point in points:
        if not unique or unique[-1] != point:
            unique.append(point)
    if len(unique) > 1 and unique[0] == unique[-1]:
        unique.pop()
    return unique


def shoelace(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return total


# glyph outlines in whole pixels, 12 pixels high with the baseline at row 12
GLYPHS = {
    "A": [
        [(0, 12), (4, 0), (6, 0), (10, 12), (8, 12), (7, 9), (3, 9), (2, 12)],
        [(4, 7), (6, 7), (5, 3)],
    ],
    "H": [
        [(0, 0), (2, 0), (2, 5), (7, 5), (7, 0), (9, 0), (9, 12), (7, 12), (7, 7), (2, 7), (2, 12), (0, 12)],
    ],
    "O": [
        [(3, 0), (7, 0), (10, 3), (10, 9), (7, 12), (3, 12), (0, 9), (0, 3)],
        [(3, 2), (2, 4), (2, 8), (3, 10), (7, 10), (8, 8), (8, 4), (7, 2)],
    ],
    "V": [
        [(0, 0), (2, 0), (5, 9), (8, 0), (10, 0), (6, 12), (4, 12)],
    ],
    "X": [
        [(0, 0), (2, 0), (5, 4), (8, 0), (10, 0), (6, 6), (10, 12), (8, 12), (5, 8), (2, 12), (0, 12), (4, 6)],
    ],
    "4": [
        [(6, 0), (8, 0), (8, 7), (10, 7), (10, 9), (8, 9), (8, 12), (6, 12), (6, 9), (0, 9), (0, 7)],
        [(6, 3), (2, 7), (6, 7)],
    ],
}


def glyph(name, left, top, scale=1):
    contours = []
    for contour in GLYPHS[name]:
        contours.append([(left + x * scale * PIXEL, top + y * scale * PIXEL) for x, y in contour])
    return contours


def oriented(points, positive):
    return points if (shoelace(points) > 0) == positive else reverse(points)
