#!/usr/bin/env python3
"""Two GDS files record for record, with the dates of the library and structure headers left out.

GDS II is a stream of records: a 2-byte length, a record type, a data type and the data. BGNLIB and BGNSTR carry
two dates (modification and access, six 2-byte values each); a rebuild writes new ones. Every other record, and
the order of all records, must be equal. Fails on any other difference, on a record that runs past the end of a
file, or on a file without ENDLIB.
"""

import argparse
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
         0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT",
         0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x16: "TEXTTYPE",
         0x19: "STRING", 0x1A: "STRANS", 0x1C: "ANGLE", 0x2E: "BOXTYPE", 0x2D: "BOX", 0x2A: "NODE"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header runs past the end at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {offset} runs past the end")
        yield offset, kind, data[offset + 2:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    count = dated = 0
    try:
        pairs = zip(records(args.first), records(args.second))
        for (offset_a, kind_a, body_a), (offset_b, kind_b, body_b) in pairs:
            count += 1
            if kind_a != kind_b:
                print(f"gds_same: FAIL record {count}: {NAMES.get(kind_a, hex(kind_a))} at byte {offset_a} against "
                      f"{NAMES.get(kind_b, hex(kind_b))} at byte {offset_b}")
                sys.exit(1)
            if kind_a in (BGNLIB, BGNSTR) and len(body_a) == len(body_b) == 26:
                if body_a[:2] != body_b[:2]:
                    print(f"gds_same: FAIL record {count}: {NAMES[kind_a]} data types differ")
                    sys.exit(1)
                dated += body_a[2:] != body_b[2:]
                continue
            if body_a != body_b:
                print(f"gds_same: FAIL record {count}: {NAMES.get(kind_a, hex(kind_a))} at byte {offset_a} differs")
                sys.exit(1)
        # zip stops at the shorter file: both must end on ENDLIB at the same record
        tail_a = sum(1 for _ in records(args.first)) - count
        tail_b = sum(1 for _ in records(args.second)) - count
        if tail_a or tail_b:
            print(f"gds_same: FAIL the files have {count + tail_a} and {count + tail_b} records")
            sys.exit(1)
    except (OSError, ValueError) as error:
        print(f"gds_same: FAIL {error}")
        sys.exit(1)
    print(f"gds_same: PASS {count} records equal; {dated} library and structure headers differ in their dates alone")


if __name__ == "__main__":
    main()
