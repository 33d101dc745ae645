TILE = 1024
ROW = 256
ONE = 131072
MAX_RECORDS = 1024
DEFAULT_WIDTH = 512

SEGMENT = 1
STRIP_BEGIN = 2
STRIP_END = 3
CONFIG = 4
BIST = 5

TILE_BEAT = 0
SPAN_BEAT = 1
STATUS_BEAT = 2

NONZERO = 0
EVEN_ODD = 1


def sign(value):
    return (value > 0) - (value < 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cross_x(p, q, y):
    top, bottom = (p, q) if p[1] < q[1] else (q, p)
    dx = bottom[0] - top[0]
    return top[0] + sign(dx) * ((y - top[1]) * abs(dx) // (bottom[1] - top[1]))


def cross_y(p, q, x):
    low, high = (p, q) if p[0] < q[0] else (q, p)
    dy = high[1] - low[1]
    return low[1] + sign(dy) * ((x - low[0]) * abs(dy) // (high[0] - low[0]))


# packets

def segment_packet(x0, y0, x1, y1, negate=False, junk=0):
    mask = (1 << 24) - 1
    word = SEGMENT << 125
    word |= int(bool(negate)) << 96
    word |= (x0 & mask) << 72 | (y0 & mask) << 48 | (x1 & mask) << 24 | (y1 & mask)
    return word | (junk & ((1 << 125) - (1 << 97)))


def begin_packet(row, junk=0):
    return STRIP_BEGIN << 125 | (row & 0x1ff) | (junk & ((1 << 125) - (1 << 9)))


def end_packet(junk=0):
    return STRIP_END << 125 | (junk & ((1 << 125) - 1))


def config_packet(width, fill, junk=0):
    word = CONFIG << 125 | (width & 0x3ff) | (fill & 1) << 16
    return word | (junk & ((1 << 125) - 1) & ~0x103ff)


def bist_packet(junk=0):
    return BIST << 125 | (junk & ((1 << 125) - 1))


def raw_packet(kind, payload=0):
    return (kind & 7) << 125 | (payload & ((1 << 125) - 1))


def packet_kind(word):
    return word >> 125


def decode_segment(word):
    fields = [to_signed(word >> shift, 24) for shift in (72, 48, 24, 0)]
    return fields, bool(word >> 96 & 1)


# beats

def beat(kind, row=0, column=0, length=0, alpha=b"\0" * 16, last=False, error=False, payload=None):
    word = kind << 158 | int(last) << 157 | int(error) << 156
    word |= (row & 0x1ff) << 147 | (column & 0x1ff) << 138 | (length & 0x3ff) << 128
    if payload is None:
        payload = int.from_bytes(bytes(alpha), "little")
    return word | payload


def beat_fields(word):
    return {
        "kind": word >> 158,
        "last": word >> 157 & 1,
        "error": word >> 156 & 1,
        "row": word >> 147 & 0x1ff,
        "column": word >> 138 & 0x1ff,
        "length": word >> 128 & 0x3ff,
        "alpha": (word & ((1 << 128) - 1)).to_bytes(16, "little"),
    }


def status_beat(discarded, width, fill, aborted=0, failure=None):
    payload = (aborted & 0x3ff) << 32 | (discarded & 0xffff) << 64
    payload |= (width & 0x3ff) << 96 | (fill & 1) << 106
    failed = failure is not None
    if failed:
        macro, address, element = failure
        payload |= 1 | (macro & 0x1f) << 1 | (address & 0xff) << 6 | (element & 7) << 14
    return beat(STATUS_BEAT, error=failed, payload=payload)


# binning

def bin_segment(x0, y0, x1, y1, negate, row, width):
    y0 -= TILE * row
    y1 -= TILE * row
    if max(y0, y1) <= 0 or min(y0, y1) >= TILE:
        return []

    original = ((x0, y0), (x1, y1))

    def clip(point):
        if point[1] < 0:
            return (cross_x(*original, 0), 0)
        if point[1] > TILE:
            return (cross_x(*original, TILE), TILE)
        return point

    start = clip(original[0])
    end = clip(original[1])

    # cut at tile edges, in the direction of travel
    low, high = sorted((start[0], end[0]))
    cuts = [TILE * k for k in range(width + 1) if low < TILE * k < high]
    if start[0] > end[0]:
        cuts.reverse()
    points = [start] + [(x, cross_y(start, end, x)) for x in cuts] + [end]

    pieces = []
    for a, b in zip(points, points[1:]):
        piece_low = min(a[0], b[0])
        piece_high = max(a[0], b[0])
        if piece_low >= TILE * width:
            continue
        if piece_high <= 0:
            column = 0
            left = True
            a = (0, a[1])
            b = (0, b[1])
        else:
            column = piece_low // TILE
            left = False
            a = (a[0] - TILE * column, a[1])
            b = (b[0] - TILE * column, b[1])
        if a == b:
            continue
        pieces.append((column, not left, (column, bool(negate), a, b)))

    pieces.sort(key=lambda piece: (piece[0], piece[1]))
    return [piece[2] for piece in pieces]


def record_word(record):
    column, negate, (xs, ys), (xe, ye) = record
    return column << 55 | int(negate) << 54 | xs << 43 | ys << 32 | xe << 21 | ye << 10


def record_from_word(word):
    field = lambda shift: word >> shift & 0x7ff
    return (word >> 55 & 0x1ff, bool(word >> 54 & 1), (field(43), field(32)), (field(21), field(10)))


# coverage

def row_piece(start, end, r):
    top = ROW * r
    bottom = ROW * (r + 1)
    ys = start[1]
    ye = end[1]
    if ys == ye or max(ys, ye) <= top or min(ys, ye) >= bottom:
        return None

    def clamp(point, other):
        if point[1] < top:
            return (cross_x(start, end, top), top)
        if point[1] > bottom:
            return (cross_x(start, end, bottom), bottom)
        return point

    return clamp(start, end), clamp(end, start)


def area_left(start, end, piece, u):
    if u == 0 or piece is None:
        return 0
    (xa, ya), (xb, yb) = piece
    dy = yb - ya
    if u >= max(xa, xb):
        return (2 * u - xa - xb) * dy
    if u <= min(xa, xb):
        return 0
    yu = cross_y(start, end, u)
    yu = min(max(yu, min(ya, yb)), max(ya, yb))
    if xa < xb:
        return (u - xa) * (yu - ya)
    return (u - xb) * (yb - yu)


def left_edge(start, end, r):
    top = ROW * r
    bottom = ROW * (r + 1)
    term = 0
    if start[0] == 0 and top < start[1] < bottom:
        term -= 512 * (bottom - start[1])
    if end[0] == 0 and top < end[1] < bottom:
        term += 512 * (bottom - end[1])
    return term


def record_cross(record, r):
    _, negate, start, end = record
    s = -1 if negate else 1
    line = ROW * r
    if start[1] <= line < end[1]:
        return s
    if end[1] <= line < start[1]:
        return -s
    return 0


def record_contribution(record):
    _, negate, start, end = record
    s = -1 if negate else 1
    result = []
    for r in range(4):
        piece = row_piece(start, end, r)
        edge = left_edge(start, end, r)
        areas = [area_left(start, end, piece, ROW * c) for c in range(5)]
        result.append([s * (areas[c + 1] - areas[c] + edge) for c in range(4)])
    return result


def alpha_of(accumulated, fill):
    a = to_signed(accumulated, 25)
    magnitude = abs(a)
    if fill == NONZERO:
        value = min(magnitude, ONE)
    else:
        folded = magnitude % (2 * ONE)
        value = folded if folded <= ONE else 2 * ONE - folded
    return (255 * value + 65536) // ONE


def sort_records(records):
    return sorted(records, key=lambda record: record[0])


def cover_strip(records, width):
    """Accumulated coverage per pixel of every tile, 0 to width - 1, before alpha."""
    by_column = {}
    for record in sort_records(records):
        by_column.setdefault(record[0], []).append(record)
    backdrop = [0] * 4
    tiles = []
    for column in range(width):
        pixels = [[ONE * backdrop[r]] * 4 for r in range(4)]
        for record in by_column.get(column, []):
            contribution = record_contribution(record)
            for r in range(4):
                for c in range(4):
                    pixels[r][c] += contribution[r][c]
                backdrop[r] = to_signed(backdrop[r] + record_cross(record, r), 8)
        tiles.append(pixels)
    return tiles, set(by_column)


def tile_alpha(pixels, fill):
    return bytes(alpha_of(pixels[r][c], fill) for r in range(4) for c in range(4))


def strip_beats(strip):
    tiles, occupied = cover_strip(strip.records, strip.width)
    beats = []
    gap_start = None
    previous = None
    for column in range(strip.width):
        alpha = tile_alpha(tiles[column], strip.fill)
        if column in occupied:
            if gap_start is not None:
                beats.append((SPAN_BEAT, gap_start, column - gap_start, previous))
            gap_start = None
            beats.append((TILE_BEAT, column, 1, alpha))
        elif gap_start is None and any(alpha):
            gap_start = column
            previous = alpha
    if gap_start is not None:
        beats.append((SPAN_BEAT, gap_start, strip.width - gap_start, previous))

    if not beats:
        beats.append((SPAN_BEAT, 0, 0, bytes(16)))
    words = []
    for index, (kind, column, length, alpha) in enumerate(beats):
        last = index == len(beats) - 1
        words.append(beat(kind, strip.row, column, length, alpha, last, last and strip.error))
    return words


class Strip:
    def __init__(self, row, width, fill):
        self.row = row
        self.width = width
        self.fill = fill
        self.records = []
        self.binned = 0
        self.overflow = False
        self.ended_by_begin = False

    @property
    def error(self):
        return self.overflow or self.ended_by_begin

    def add(self, records):
        for record in records:
            self.binned += 1
            if len(self.records) < MAX_RECORDS:
                self.records.append(record)
            else:
                self.overflow = True

    def sorted_records(self):
        return sort_records(self.records)

    def beats(self):
        return strip_beats(self)


class Block:

    def __init__(self, width=DEFAULT_WIDTH, fill=NONZERO):
        self.width = width
        self.fill = fill
        self.discarded = 0
        self.open = None
        self.strips = []
        self.output = []
        self.events = []

    def discard(self):
        self.discarded = min(self.discarded + 1, 65535)

    def close(self, ended_by_begin):
        strip = self.open
        strip.ended_by_begin = ended_by_begin
        self.strips.append(strip)
        self.output.extend(strip.beats())
        self.open = None

    def packet(self, word):
        kind = packet_kind(word)
        if kind == SEGMENT:
            if self.open is None:
                self.discard()
                return
            (x0, y0, x1, y1), negate = decode_segment(word)
            self.open.add(bin_segment(x0, y0, x1, y1, negate, self.open.row, self.open.width))
        elif kind == STRIP_BEGIN:
            if self.open is not None:
                self.close(True)
            self.open = Strip(word & 0x1ff, self.width, self.fill)
        elif kind == STRIP_END:
            if self.open is None:
                self.discard()
                return
            self.close(False)
        elif kind == CONFIG:
            width = word & 0x3ff
            if width == 0 or width > 512:
                self.discard()
                return
            self.width = width
            self.fill = word >> 16 & 1
        elif kind == BIST:
            self.output.append(self.bist())
        else:
            self.discard()

    def bist(self, failure=None):
        # the aborted count depends on timing at the port, so it is left 0 here
        word = status_beat(self.discarded, self.width, self.fill, 0, failure)
        self.discarded = 0
        self.open = None
        return word

    def run(self, words):
        for word in words:
            self.packet(word)
        return self.output


def dump(path):
    block = Block()
    shown = 0
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "Z":
            block = Block()
            shown = 0
        if not fields or fields[0] != "P":
            continue
        word = int(fields[2], 16)
        block.packet(word)
        if packet_kind(word) == BIST:
            print(f"status {block.output[-1]:040x}")
        for strip in block.strips[shown:]:
            print(f"strip row {strip.row} width {strip.width} fill {strip.fill} "
                  f"records {len(strip.records)} binned {strip.binned} error {int(strip.error)}")
            for index, record in enumerate(strip.records):
                print(f"binned {index} {record_word(record):016x}")
            for index, record in enumerate(strip.sorted_records()):
                print(f"sorted {index} {record_word(record):016x}")
            for word in strip.beats():
                print(f"beat {word:040x}")
        shown = len(block.strips)


if __name__ == "__main__":
    import sys
    dump(sys.argv[1])
