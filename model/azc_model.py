import math

ENGINES = 4
BINS_PER_ENGINE = 112
WINDOW_BINS = 128
TAPS = 30
FILL_LINES = 29
ZONES = 7
PAIRS = 15
PAGE_ENTRIES = 128


# SINE TABLE

SINE = [int(math.floor(2047 * math.sin(2 * math.pi * i / 1024) + 0.5)) for i in range(257)]


def sine(phase):
    phase &= 0x3FF
    quadrant = phase >> 8
    r = phase & 0xFF
    if quadrant == 0:
        return SINE[r]
    if quadrant == 1:
        return SINE[256 - r]
    if quadrant == 2:
        return -SINE[r]
    return -SINE[256 - r]


def cosine(phase):
    return sine((phase + 256) & 0x3FF)


# FIELDS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_sample(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def join_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def tap_fields(half):
    return half & 0xF, (half >> 4) & 0xFF, (half >> 12) & 0x3FF


def make_half(offset, fraction, phase, ignored=0):
    return (offset & 0xF) | ((fraction & 0xFF) << 4) | ((phase & 0x3FF) << 12) | ((ignored & 0x3FF) << 22)


# TAP ARITHMETIC

def interpolate(x0, x1, fraction):
    return x0 + ((x1 - x0) * fraction) // 256


def rotate(x_i, x_q, phase):
    c = cosine(phase)
    s = sine(phase)
    return (x_i * c - x_q * s) // 2048, (x_i * s + x_q * c) // 2048


def tap(line, first_bin, half):
    offset, fraction, phase = tap_fields(half)
    i0, q0 = split_sample(line[first_bin + offset])
    i1, q1 = split_sample(line[first_bin + offset + 1])
    return rotate(interpolate(i0, i1, fraction), interpolate(q0, q1, fraction), phase)


def accumulate(lines, n, engine, k, page):
    """Sums of the 30 taps of local pixel k of engine on output line n.

    page is the engine's table page as a list of 128 entries, each a pair
    (low half, high half).
    """
    zone = k // 16
    total_i = 0
    total_q = 0
    for t in range(TAPS):
        entry = page[PAIRS * zone + t // 2]
        half = entry[t % 2]
        r_i, r_q = tap(lines[n - FILL_LINES + t], BINS_PER_ENGINE * engine + k, half)
        total_i += r_i
        total_q += r_q
    return total_i, total_q


# BLOCK EXPONENT

def bit_length(m):
    return m.bit_length()


def exponent_from(accumulators):
    m = 0
    for a_i, a_q in accumulators:
        m = max(m, abs(a_i), abs(a_q))
    return max(0, bit_length(m) - 15)


def normalize(a, e):
    h = (1 << (e - 1)) if e > 0 else 0
    y = (a + h) >> e
    return min(32767, max(-32768, y))


# PIXEL ORDER

def pixel_order(width):
    order = []
    for k in range(min(width, BINS_PER_ENGINE)):
        for engine in range(ENGINES):
            b = BINS_PER_ENGINE * engine + k
            if b < width:
                order.append(b)
    return order


# TILE

def check_tile(width, overlap, lines_in_tile, first_exponent):
    if not 1 <= width <= 448:
        raise ValueError("B out of range")
    if not 1 <= overlap <= 16:
        raise ValueError("V out of range")
    if not 30 <= lines_in_tile <= 65535:
        raise ValueError("LINES out of range")
    if not 0 <= first_exponent <= 15:
        raise ValueError("first-line exponent out of range")


def run_tile(width, overlap, first_exponent, tables, lines):
    """Expected pixel stream of one tile.

    tables[e] is the page of engine e that the tile runs on, lines[n] the
    B + V samples of line n as 32-bit words. Returns a list of
    (pixel word, pixel_last, exponent), in port order.
    """
    lines_in_tile = len(lines)
    check_tile(width, overlap, lines_in_tile, first_exponent)
    for n, line in enumerate(lines):
        if len(line) < width + overlap:
            raise ValueError("line %d shorter than B + V" % n)
    order = pixel_order(width)
    out = []
    e = first_exponent
    for n in range(FILL_LINES, lines_in_tile):
        sums = {}
        for b in order:
            engine = b // BINS_PER_ENGINE
            k = b - BINS_PER_ENGINE * engine
            for t in range(TAPS):
                half = tables[engine][PAIRS * (k // 16) + t // 2][t % 2]
                if tap_fields(half)[0] + 1 > overlap:
                    raise ValueError("table offset + 1 above V")
            sums[b] = accumulate(lines, n, engine, k, tables[engine])
        for index, b in enumerate(order):
            a_i, a_q = sums[b]
            word = join_sample(normalize(a_i, e), normalize(a_q, e))
            out.append((word, index == len(order) - 1, e))
        e = exponent_from(sums.values())
    return out
