#!/usr/bin/env python3
"""Writes the GDS digest check's cases into the folder given: base.gds, the same
layout written at another date (redated.gds), the layout with one corner of its
box moved by one unit (moved.gds) and the base cut short inside a record
(truncated.gds)."""
import struct
import sys


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def shorts(*values):
    return struct.pack(f">{len(values)}h", *values)


def library(date, corner):
    dates = shorts(*date, *date)
    xy = struct.pack(">10i", 0, 0, corner, 0, corner, 1000, 0, 1000, 0, 0)
    return b"".join([
        record(0x00, 0x02, shorts(600)),             # HEADER
        record(0x01, 0x02, dates),                   # BGNLIB
        record(0x02, 0x06, b"case"),                 # LIBNAME
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54")),  # UNITS
        record(0x05, 0x02, dates),                   # BGNSTR
        record(0x06, 0x06, b"TOP_"),                 # STRNAME
        record(0x08, 0x00),                          # BOUNDARY
        record(0x0D, 0x02, shorts(1)),               # LAYER
        record(0x0E, 0x02, shorts(0)),               # DATATYPE
        record(0x10, 0x03, xy),                      # XY
        record(0x11, 0x00),                          # ENDEL
        record(0x07, 0x00),                          # ENDSTR
        record(0x04, 0x00),                          # ENDLIB
    ])


folder = sys.argv[1]
base = library((2026, 12, 24, 2, 46, 0), 1000)
cases = {
    "base.gds": base,
    "redated.gds": library((2026, 12, 25, 9, 16, 30), 1000),
    "moved.gds": library((2026, 12, 24, 2, 46, 0), 1001),
    "truncated.gds": base[:-6],
}
for name, data in cases.items():
    with open(f"{folder}/{name}", "wb") as handle:
        handle.write(data)
