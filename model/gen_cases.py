#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import azc_model as azc  # noqa: E402

MAGIC = 0xA2C00001
HEADER_WORDS = 16
TABLE_BASE = 0x1000

AMPLITUDES = {"zero": 0, "tiny": 12, "small": 300, "mid": 4000, "full": 32767}


# TILE SPECIFICATIONS

# Each tile: name, B, V, LINES, first-line exponent, amplitude, and options:
#   table   "used" writes only the entries that the tile reads, "full" all 105 of every engine
#   max15   share of taps forced to offset 15 (needs V = 16)
#   spare   keep o + 2 <= V, so that the last bin of a line is never read
#   lengths line index -> length change against B + V
#   race    (engine, entry, half) of the table word whose second value gives variant 1
TILES = [
    dict(name="workload_0", width=448, overlap=16, lines=32, exponent=2, amplitude="full"),
    dict(name="workload_1", width=448, overlap=11, lines=32, exponent=9, amplitude="mixed"),
    dict(name="workload_2", width=64, overlap=8, lines=32, exponent=0, amplitude="mid"),

    dict(name="stalls_0", width=448, overlap=10, lines=31, exponent=1, amplitude="full"),
    dict(name="stalls_1", width=200, overlap=5, lines=31, exponent=0, amplitude="small"),

    dict(name="tableload_0", width=448, overlap=16, lines=38, exponent=3, amplitude="full"),
    dict(name="tableload_1", width=448, overlap=16, lines=30, exponent=0, amplitude="mid", table="full"),

    dict(name="registers_0", width=16, overlap=2, lines=30, exponent=0, amplitude="mid"),
    dict(name="registers_1", width=24, overlap=4, lines=30, exponent=5, amplitude="full", spare=True,
         lengths={3: -1, 7: 3}),
    dict(name="race_0", width=16, overlap=3, lines=30, exponent=1, amplitude="full", race=(0, 0, 0)),

    dict(name="widths_0", width=448, overlap=16, lines=31, exponent=4, amplitude="mixed", max15=0.3),
    dict(name="widths_1", width=120, overlap=9, lines=31, exponent=0, amplitude="full"),
    dict(name="widths_2", width=200, overlap=1, lines=30, exponent=6, amplitude="mid"),
    dict(name="widths_3", width=64, overlap=4, lines=31, exponent=0, amplitude="tiny"),
    dict(name="widths_4", width=1, overlap=2, lines=30, exponent=15, amplitude="full"),
    dict(name="widths_5", width=113, overlap=3, lines=30, exponent=2, amplitude="small"),

    dict(name="reset_0", width=4, overlap=1, lines=30, exponent=0, amplitude="full", race=(0, 0, 0)),
    dict(name="reset_1", width=1, overlap=1, lines=30, exponent=0, amplitude="mid"),
    dict(name="reset_2", width=200, overlap=6, lines=31, exponent=2, amplitude="full"),
    dict(name="reset_3", width=64, overlap=3, lines=30, exponent=1, amplitude="mid"),

    # The lines run commits this tile with fewer lines, which keeps a prefix
    # of its pixels, and with LINES of 32,798, which it ends by a reset.
    dict(name="lines_0", width=1, overlap=1, lines=164, exponent=3, amplitude="mixed"),
]


# RANDOM CONTENT

def random_half(rng, overlap, spare, max15):
    limit = overlap - 2 if spare else overlap - 1
    if max15 and rng.random() < max15:
        offset = 15
    else:
        offset = rng.randint(0, limit)
    return azc.make_half(offset, rng.randint(0, 255), rng.randint(0, 1023), rng.randint(0, 1023))


def used_entries(width, engine):
    pixels = min(azc.BINS_PER_ENGINE, width - azc.BINS_PER_ENGINE * engine)
    zones = (pixels + 15) // 16
    return range(azc.PAIRS * zones)


def active_engines(width):
    return [e for e in range(azc.ENGINES) if width > azc.BINS_PER_ENGINE * e]


def table_address(engine, entry, half):
    return TABLE_BASE + 0x800 * engine + 8 * entry + 4 * half


def make_tile(spec, rng):
    width = spec["width"]
    overlap = spec["overlap"]
    lines_in_tile = spec["lines"]
    spare = spec.get("spare", False)
    max15 = spec.get("max15", 0)

    tables = [[(0, 0)] * azc.PAGE_ENTRIES for _ in range(azc.ENGINES)]
    writes = []
    if spec.get("table", "used") == "full":
        engines = range(azc.ENGINES)
        entries = {e: range(azc.ZONES * azc.PAIRS) for e in engines}
    else:
        engines = active_engines(width)
        entries = {e: used_entries(width, e) for e in engines}
    for e in engines:
        for entry in entries[e]:
            tables[e][entry] = (random_half(rng, overlap, spare, max15), random_half(rng, overlap, spare, max15))
    longest = max(len(entries[e]) for e in engines)
    for entry in range(longest):
        for half in range(2):
            for e in engines:
                if entry < len(entries[e]):
                    writes.append((table_address(e, entry, half), tables[e][entry][half]))

    lines = []
    sent = []
    for n in range(lines_in_tile):
        if spec["amplitude"] == "mixed":
            amplitude = AMPLITUDES[rng.choice(["zero", "small", "mid", "full", "full"])]
        else:
            amplitude = AMPLITUDES[spec["amplitude"]]
        length = width + overlap + spec.get("lengths", {}).get(n, 0)
        line = [azc.join_sample(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                for _ in range(max(length, width + overlap))]
        lines.append(line)
        sent.append(line[:length])

    expected = [azc.run_tile(width, overlap, spec["exponent"], tables, lines)]

    race_address = 0
    race_data = 0
    if "race" in spec:
        engine, entry, half = spec["race"]
        old = tables[engine][entry][half]
        while True:
            new = random_half(rng, overlap, spare, 0)
            if azc.tap_fields(new) != azc.tap_fields(old):
                break
        changed = [list(page) for page in tables]
        pair = list(changed[engine][entry])
        pair[half] = new
        changed[engine][entry] = tuple(pair)
        expected.append(azc.run_tile(width, overlap, spec["exponent"], changed, lines))
        if expected[1] == expected[0]:
            raise SystemExit("%s: race variant gives the same pixels" % spec["name"])
        race_address = table_address(engine, entry, half)
        race_data = new

    return writes, sent, expected, race_address, race_data


# FILE

def tile_words(spec, writes, sent, expected, race_address, race_data):
    header = [MAGIC, spec["width"], spec["overlap"], spec["lines"], spec["exponent"], len(writes),
              len(expected[0]), race_address, race_data, sum(len(line) for line in sent), len(expected)]
    header += [0] * (HEADER_WORDS - len(header))
    sections = [("header", header)]
    sections.append(("table writes, address without page and data", [w for pair in writes for w in pair]))
    sections.append(("line lengths", [len(line) for line in sent]))
    sections.append(("samples", [word for line in sent for word in line]))
    for index, stream in enumerate(expected):
        words = []
        for word, last, exponent in stream:
            words += [word, (int(last) << 4) | exponent]
        sections.append(("expected pixels, variant %d, data and {last, exponent}" % index, words))
    return sections


def write_tile(path, sections):
    with open(path, "w") as f:
        f.write("// Generated by model/gen_cases.py from the reference model. Do not edit.\n")
        for title, words in sections:
            f.write("// %s\n" % title)
            for start in range(0, len(words), 8):
                f.write(" ".join("%08x" % (w & 0xFFFFFFFF) for w in words[start:start + 8]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for number, spec in enumerate(TILES):
        azc.check_tile(spec["width"], spec["overlap"], spec["lines"], spec["exponent"])
        rng = random.Random(0xA2C + 7919 * number)
        writes, sent, expected, race_address, race_data = make_tile(spec, rng)
        sections = tile_words(spec, writes, sent, expected, race_address, race_data)
        write_tile(os.path.join(args.out, spec["name"] + ".hex"), sections)


if __name__ == "__main__":
    main()
