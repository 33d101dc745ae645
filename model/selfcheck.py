import random
import sys
from fractions import Fraction

from . import vge
from .shapes import closed, glyph, oriented, rectangle, reverse, shoelace, star

PIXEL = 256


def render(contours, width, fill=vge.NONZERO, row=0):
    strip = vge.Strip(row, width, fill)
    for points in contours:
        for x0, y0, x1, y1 in closed(points):
            strip.add(vge.bin_segment(x0, y0 + vge.TILE * row, x1, y1 + vge.TILE * row, False, row, width))
    return strip


def pixel_values(strip):
    tiles, _ = vge.cover_strip(strip.records, strip.width)
    return {(4 * column + c, r): tiles[column][r][c]
            for column in range(strip.width) for r in range(4) for c in range(4)}


def alpha_map(beats, width):
    image = {(x, r): 0 for x in range(4 * width) for r in range(4)}
    for word in beats:
        fields = vge.beat_fields(word)
        length = fields["length"] if fields["kind"] == vge.SPAN_BEAT else 1
        for column in range(fields["column"], fields["column"] + length):
            for r in range(4):
                for c in range(4):
                    image[(4 * column + c, r)] = fields["alpha"][4 * r + c]
    return image


def rounding_bound(strip, contours):
    """Largest error that rounding the crossing points can leave in the summed coverage."""
    bound = 0
    for record in strip.records:
        _, _, start, end = record
        for line in (256, 512, 768):
            if min(start[1], end[1]) < line < max(start[1], end[1]):
                bound += 512
    for points in contours:
        for x0, y0, x1, y1 in closed(points):
            if x0 // vge.TILE != x1 // vge.TILE and y0 != y1:
                bound += 2 * abs(x1 - x0)
            bound += 1024 * ((not 0 <= y0 <= vge.TILE) + (not 0 <= y1 <= vge.TILE))
    return bound


def random_contours(rng, width, count):
    contours = []
    for _ in range(count):
        radius_x = rng.randint(200, min(3000, 512 * width - 20))
        radius_y = rng.randint(100, 511)
        centre_x = rng.randint(radius_x + 1, vge.TILE * width - radius_x - 1)
        centre_y = rng.randint(radius_y + 1, vge.TILE - radius_y - 1)
        snap = rng.choice([1, 1, 16, 256])
        points = star(rng, centre_x, centre_y, radius_x, radius_y, rng.randint(3, 12), snap)
        if len(points) >= 3:
            contours.append(points if rng.random() < 0.5 else reverse(points))
    return contours


def edge_contours(rng, width):
    xs = [vge.TILE * k for k in range(width + 1)]
    ys = [0, 256, 512, 768, 1024]
    result = []
    for _ in range(rng.randint(1, 3)):
        points = []
        for _ in range(rng.randint(3, 7)):
            x = rng.choice(xs) if rng.random() < 0.7 else rng.randrange(0, vge.TILE * width + 1, 256)
            y = rng.choice(ys) if rng.random() < 0.7 else rng.randrange(0, 1025)
            points.append((x, y))
        result.append(points)
    return result


def crossing_contours(rng, width):
    result = []
    for _ in range(rng.randint(1, 2)):
        points = []
        for _ in range(rng.randint(3, 9)):
            points.append((rng.randint(-3000, vge.TILE * width + 3000), rng.randint(-2000, 3000)))
        result.append(points)
    return result


def octilinear(rng, width):
    """A closed walk of axis-parallel and 45 degree steps, whose crossing points are all exact."""
    start = (rng.randint(-500, vge.TILE * width + 500), rng.randint(-300, vge.TILE + 300))
    points = [start]
    for _ in range(rng.randint(2, 10)):
        step_x, step_y = rng.choice([(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)])
        length = rng.randint(1, 2500)
        x, y = points[-1]
        points.append((x + step_x * length, y + step_y * length))
    x, y = points[-1]
    dx, dy = start[0] - x, start[1] - y
    diagonal = min(abs(dx), abs(dy))
    points.append((x + diagonal * ((dx > 0) - (dx < 0)), y + diagonal * ((dy > 0) - (dy < 0))))
    return [point for index, point in enumerate(points) if point != points[index - 1]]


def check_area(rng):
    failures = []
    cases = 0
    for trial in range(500):
        width = rng.randint(1, 12)
        kind = trial % 5
        if kind == 0:
            contours = edge_contours(rng, width)
        elif kind == 1:
            contours = random_contours(rng, width, rng.randint(1, 3))
        elif kind == 2:
            scale = rng.choice([1, 2])
            left = rng.randrange(0, max(1, 4 * width - 10 * scale)) * PIXEL
            contours = glyph(rng.choice("AHOVX4"), left, -rng.randint(0, 8) * PIXEL, scale)
        elif kind == 3:
            contours = crossing_contours(rng, width)
        else:
            contours = [octilinear(rng, width) for _ in range(rng.randint(1, 3))]
        strip = render(contours, width)
        total = sum(pixel_values(strip).values())
        exact = clipped_area(contours, 0, 0, vge.TILE * width, vge.TILE)
        bound = 0 if kind == 4 else rounding_bound(strip, contours)
        cases += 1
        if abs(total - exact) > bound:
            failures.append(f"width {width}: sum {total}, area {float(exact):.0f}, bound {bound}, {contours}")
    return cases, failures


def clipped_area(contours, left, top, right, bottom):
    """Twice the signed area of the contours inside a rectangle, exact, in coverage units."""
    left, top, right, bottom = (Fraction(value) for value in (left, top, right, bottom))
    total = Fraction(0)
    for points in contours:
        polygon = [(Fraction(px), Fraction(py)) for px, py in points]
        for inside, cut in (
            (lambda p: p[0] >= left, lambda p, q: (left, p[1] + (q[1] - p[1]) * (left - p[0]) / (q[0] - p[0]))),
            (lambda p: p[0] <= right, lambda p, q: (right, p[1] + (q[1] - p[1]) * (right - p[0]) / (q[0] - p[0]))),
            (lambda p: p[1] >= top, lambda p, q: (p[0] + (q[0] - p[0]) * (top - p[1]) / (q[1] - p[1]), top)),
            (lambda p: p[1] <= bottom, lambda p, q: (p[0] + (q[0] - p[0]) * (bottom - p[1]) / (q[1] - p[1]), bottom)),
        ):
            clipped = []
            for index, current in enumerate(polygon):
                previous = polygon[index - 1]
                if inside(current):
                    if not inside(previous):
                        clipped.append(cut(previous, current))
                    clipped.append(current)
                elif inside(previous):
                    clipped.append(cut(previous, current))
            polygon = clipped
            if not polygon:
                break
        if polygon:
            total += sum(p[0] * q[1] - q[0] * p[1] for p, q in zip(polygon, polygon[1:] + polygon[:1]))
    return -total


def exact_pixel_area(contours, x, r):
    return clipped_area(contours, x * PIXEL, r * PIXEL, (x + 1) * PIXEL, (r + 1) * PIXEL)


def check_pixels(rng):
    failures = []
    cases = 0
    for trial in range(60):
        width = rng.randint(1, 4)
        contours = edge_contours(rng, width) if trial % 2 else random_contours(rng, width, rng.randint(1, 2))
        strip = render(contours, width)
        values = pixel_values(strip)
        touched = {}
        for column, _, start, end in strip.records:
            for r in range(4):
                if vge.row_piece(start, end, r) is not None or start[0] == 0 or end[0] == 0:
                    for c in range(4):
                        touched[(4 * column + c, r)] = touched.get((4 * column + c, r), 0) + 1
        cases += 1
        for (x, r), value in values.items():
            exact = exact_pixel_area(contours, x, r)
            bound = 1536 * touched.get((x, r), 0)
            if abs(value - exact) > bound:
                failures.append(f"width {width} pixel ({x},{r}): {value} against {float(exact):.0f}, {contours}")
                break
    return cases, failures


def check_shift(rng):
    failures = []
    cases = 0
    for _ in range(200):
        width = rng.randint(3, 40)
        shift = rng.randint(1, width - 2)
        segments = []
        for _ in range(rng.randint(1, 20)):
            x0 = rng.randint(0, vge.TILE * (width - shift))
            x1 = rng.randint(0, vge.TILE * (width - shift))
            y0 = rng.randint(-600, 1600)
            y1 = rng.randint(-600, 1600)
            segments.append((x0, y0, x1, y1, rng.random() < 0.3))
        fill = rng.choice([vge.NONZERO, vge.EVEN_ODD])
        row = rng.randint(0, 511)
        strips = []
        for offset in (0, shift * vge.TILE):
            strip = vge.Strip(row, width, fill)
            for x0, y0, x1, y1, negate in segments:
                strip.add(vge.bin_segment(x0 + offset, y0 + vge.TILE * row, x1 + offset,
                                          y1 + vge.TILE * row, negate, row, width))
            strips.append(strip)
        cases += 1
        moved = [(record[0] + shift,) + record[1:] for record in strips[0].records]
        if moved != strips[1].records:
            failures.append(f"records differ, width {width} shift {shift}: {segments}")
            continue
        before = alpha_map(strips[0].beats(), width)
        after = alpha_map(strips[1].beats(), width)
        for x in range(4 * (width - shift)):
            if any(before[(x, r)] != after[(x + 4 * shift, r)] for r in range(4)):
                failures.append(f"alpha differs at pixel {x}, width {width} shift {shift}: {segments}")
                break
        tiles_before = [vge.beat_fields(word) for word in strips[0].beats() if word >> 158 == vge.TILE_BEAT]
        tiles_after = [vge.beat_fields(word) for word in strips[1].beats() if word >> 158 == vge.TILE_BEAT]
        if [(f["column"] + shift, f["alpha"]) for f in tiles_before] != [(f["column"], f["alpha"]) for f in tiles_after]:
            failures.append(f"tile beats differ, width {width} shift {shift}: {segments}")
    return cases, failures


def check_rectangle(rng):
    failures = []
    cases = 0
    for trial in range(300):
        width = rng.randint(1, 64)
        left = rng.randint(0, vge.TILE * width - 2)
        right = rng.randint(left + 1, vge.TILE * width)
        if trial % 4 == 0:
            top, bottom = 0, 1024
        else:
            top = rng.randint(0, 1023)
            bottom = rng.randint(top + 1, 1024)
        if trial % 5 == 0:
            left, right = (left // PIXEL) * PIXEL, max((right // PIXEL) * PIXEL, (left // PIXEL + 1) * PIXEL)
        points = rectangle(left, top, right, bottom)
        if rng.random() < 0.5:
            points = reverse(points)
        fill = rng.choice([vge.NONZERO, vge.EVEN_ODD])
        strip = render([points], width, fill)
        image = alpha_map(strip.beats(), width)
        cases += 1
        for (x, r), alpha in image.items():
            overlap_x = max(0, min(right, (x + 1) * PIXEL) - max(left, x * PIXEL))
            overlap_y = max(0, min(bottom, (r + 1) * PIXEL) - max(top, r * PIXEL))
            value = 2 * overlap_x * overlap_y
            expected = (255 * value + 65536) // vge.ONE
            inside = overlap_x == PIXEL and overlap_y == PIXEL
            if alpha != expected or (inside and alpha != 255):
                failures.append(f"pixel ({x},{r}) alpha {alpha}, expected {expected}, "
                                f"rectangle {left},{top},{right},{bottom} width {width}")
                break
    return cases, failures


def check_windings(rng):
    failures = []
    cases = 0
    for _ in range(200):
        width = rng.randint(2, 16)
        squares = []
        for _ in range(2):
            size = rng.randint(1, 4)
            x = rng.randint(0, 4 * width - size)
            y = rng.randint(0, 4 - size)
            squares.append((x, y, size))
        same = rng.random() < 0.5
        contours = []
        for index, (x, y, size) in enumerate(squares):
            points = rectangle(x * PIXEL, y * PIXEL, (x + size) * PIXEL, (y + size) * PIXEL)
            contours.append(oriented(points, same or index == 0))
        for fill in (vge.NONZERO, vge.EVEN_ODD):
            strip = render(contours, width, fill)
            image = alpha_map(strip.beats(), width)
            cases += 1
            for (px, r), alpha in image.items():
                inside = [x <= px < x + size and y <= r < y + size for x, y, size in squares]
                if all(inside):
                    expected = 255 if (same and fill == vge.NONZERO) else 0
                else:
                    expected = 255 if any(inside) else 0
                if alpha != expected:
                    failures.append(f"pixel ({px},{r}) alpha {alpha}, expected {expected}, "
                                    f"squares {squares}, same sense {same}, fill {fill}")
                    break
    return cases, failures


CHECKS = [
    ("area", check_area),
    ("pixels", check_pixels),
    ("shift", check_shift),
    ("rectangle", check_rectangle),
    ("windings", check_windings),
]


def main():
    failed = 0
    for name, check in CHECKS:
        cases, failures = check(random.Random(name))
        if failures:
            failed += 1
            print(f"{name}: FAIL, {len(failures)} of {cases} cases")
            for line in failures[:3]:
                print(f"  {line[:400]}")
        else:
            print(f"{name}: pass, {cases} cases")
    print("selfcheck " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
