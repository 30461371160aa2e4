#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from their date stamps.

The library and structure headers (BGNLIB, BGNSTR) carry the time of writing, so two streams of
the same layout differ there alone. Each such record is compared by type and length only. Exit
status 0 when every other record is equal, 1 when the files differ, 2 on a file that cannot be read.
"""
import argparse
import struct
import sys

DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATE_RECORDS:
            record = record[:4]
        yield offset, kind, record
        offset += length
        if kind == 0x0400:  # ENDLIB
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    masked = 0
    count = 0
    try:
        pairs = zip(records(args.first), records(args.second), strict=True)
        for (offset, kind, first), (_, _, second) in pairs:
            count += 1
            if kind in DATE_RECORDS:
                masked += 1
            if first != second:
                print(f"GDS DIFFER at record {count} (byte {offset} of {args.first}, type 0x{kind:04x})")
                return 1
    except ValueError as error:
        if "zip()" in str(error):
            print(f"GDS DIFFER: the files hold different numbers of records")
            return 1
        print(f"GDS ERROR {error}")
        return 2
    except OSError as error:
        print(f"GDS ERROR {error}")
        return 2
    print(f"GDS EQUAL {count} records, {masked} date stamps left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
