#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import azc_model as azc  # noqa: E402


def flat_tile(width, lines_in_tile, first_exponent, phase_of):
    """Tile of constant lines, sample s = (1000, 0) for even s and (2000, 0) for odd s.

    Every tap has offset 0 and fraction 128, so x = (1500, 0), and the phase of
    (engine, entry, half) is phase_of(engine, entry, half).
    """
    overlap = 1
    line = [azc.join_sample(1000 * (s % 2 + 1), 0) for s in range(width + overlap)]
    tables = [[(azc.make_half(0, 128, phase_of(e, n, 0)), azc.make_half(0, 128, phase_of(e, n, 1)))
               for n in range(azc.PAGE_ENTRIES)] for e in range(azc.ENGINES)]
    return azc.run_tile(width, overlap, first_exponent, tables, [line] * lines_in_tile)


def cases():
    # Sine table S(i) = round(2047 sin(2 pi i / 1024)) and the quadrant rule
    yield "S(0)", azc.SINE[0], 0
    yield "S(1)", azc.SINE[1], 13
    yield "S(128)", azc.SINE[128], 1447
    yield "S(256)", azc.SINE[256], 2047
    yield "sin(300)", azc.sine(300), azc.SINE[212]
    yield "sin(600)", azc.sine(600), -azc.SINE[88]
    yield "cos(0)", azc.cosine(0), 2047
    yield "cos(512)", azc.cosine(512), -2047

    # Interpolation x0 + floor((x1 - x0) f / 256)
    yield "interpolate(100, 200, 128)", azc.interpolate(100, 200, 128), 150
    yield "interpolate(200, 100, 1)", azc.interpolate(200, 100, 1), 199
    yield "interpolate(-5, -4, 255)", azc.interpolate(-5, -4, 255), -5

    # Rotation floor((xI c - xQ s) / 2048), floor((xI s + xQ c) / 2048)
    yield "rotate(1000, 0, 0)", azc.rotate(1000, 0, 0), (999, 0)
    yield "rotate(1000, 0, 512)", azc.rotate(1000, 0, 512), (-1000, 0)
    yield "rotate(1500, 0, 256)", azc.rotate(1500, 0, 256), (0, 1499)

    # Rounding and saturation floor((A + h) / 2^E)
    yield "normalize(-3, 1)", azc.normalize(-3, 1), -1
    yield "normalize(3, 1)", azc.normalize(3, 1), 2
    yield "normalize(40000, 0)", azc.normalize(40000, 0), 32767
    yield "normalize(-40000, 0)", azc.normalize(-40000, 0), -32768
    yield "normalize(65535, 1)", azc.normalize(65535, 1), 32767

    # Block exponent max(0, bitlength(m) - 15)
    yield "exponent(32767)", azc.exponent_from([(32767, -5)]), 0
    yield "exponent(-32768)", azc.exponent_from([(3, -32768)]), 1
    yield "exponent(0)", azc.exponent_from([(0, 0)]), 0

    # Pixel order and pixel_last
    yield "order(448) head", azc.pixel_order(448)[:5], [0, 112, 224, 336, 1]
    yield "order(448) last", azc.pixel_order(448)[-1], 447
    yield "order(120) last", azc.pixel_order(120)[-1], 111
    yield "order(113) head", azc.pixel_order(113)[:3], [0, 112, 1]
    yield "order(64) length", len(azc.pixel_order(64)), 64

    # Whole tiles: 30 taps of 1499 (phase 0), saturated at first-line exponent 0, then E = 1
    tile = flat_tile(1, 31, 0, lambda e, n, h: 0)
    yield "flat tile line 29", tile[0], (32767 << 16, True, 0)
    yield "flat tile line 30", tile[1], (22485 << 16, True, 1)

    # Entry 15 half 1 (tap 1 of zone 1) at phase 512 gives -1500 for pixels 16 to 31 only
    tile = flat_tile(20, 30, 1, lambda e, n, h: 512 if (n, h) == (15, 1) else 0)
    yield "zone tile bin 0", tile[0], (22485 << 16, False, 1)
    yield "zone tile bin 17", tile[17], (20986 << 16, False, 1)
    yield "zone tile bin 19", tile[19], (20986 << 16, True, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong", action="store_true", help="offer one wrong expected value")
    args = parser.parse_args()
    failures = 0
    for number, (name, got, expected) in enumerate(cases()):
        if args.wrong and number == 2:
            expected = 1448
        if got != expected:
            print("MISMATCH %s: model %s, expected %s" % (name, got, expected))
            failures += 1
    if failures:
        print("model check FAILED (%d)" % failures)
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
