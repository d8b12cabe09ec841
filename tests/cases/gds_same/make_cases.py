#!/usr/bin/env python3
"""Writes the GDS cases of 'make gds-same-cases': a reference, a copy with other dates, and a copy with one point
moved by one database unit. Generated into the folder given; nothing here is committed but this script."""

import struct
import sys
from pathlib import Path


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def library(date, x):
    stamp = struct.pack(">12h", *date)
    out = record(0x00, 0x02, struct.pack(">h", 600))
    out += record(0x01, 0x02, stamp)
    out += record(0x02, 0x06, b"CASES\0")
    out += record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0" "3944b82fa09b5a50"))
    out += record(0x05, 0x02, stamp)
    out += record(0x06, 0x06, b"TOP\0")
    out += record(0x08, 0x00)
    out += record(0x0D, 0x02, struct.pack(">h", 8))
    out += record(0x0E, 0x02, struct.pack(">h", 0))
    out += record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, 1000, 0, 1000, 0, 0))
    out += record(0x11, 0x00)
    out += record(0x07, 0x00)
    out += record(0x04, 0x00)
    return out


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "reference.gds").write_bytes(library((2026, 12, 24, 10, 0, 0) * 2, 1000))
(folder / "dated.gds").write_bytes(library((2026, 12, 25, 11, 30, 5) * 2, 1000))
(folder / "moved.gds").write_bytes(library((2026, 12, 25, 11, 30, 5) * 2, 1001))
