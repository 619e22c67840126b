#!/usr/bin/env python3
"""Digest of a GDSII stream without its dates.

A GDS library and each of its structures carry the date and time at which they
were written (the BGNLIB and BGNSTR records), so two runs that draw the same
layout give different bytes. This digest is the SHA-256 of the stream with
those dates set to zero: every other record, shapes, names, units and order,
counts byte for byte.

    gds_digest.py FILE...            print each file's digest and name
    gds_digest.py --check LIST       LIST holds lines 'DIGEST  FILE' as printed;
                                     exits 1 unless every file is there and equal

A file that ends inside a record, or holds a record shorter than its header,
is an error, never a digest.
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
DATE_BYTES = 24  # two dates of six 2-byte fields


def digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    records = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"{path}: stream ends inside a record header at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length == 0 and ended:
            break  # padding after ENDLIB
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit the stream")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
        if record == 0x04:  # ENDLIB
            ended = True
        records += 1
        offset += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data)).hexdigest(), records


def main(argv):
    if len(argv) == 3 and argv[1] == "--check":
        failures = 0
        with open(argv[2]) as listing:
            lines = [line.split() for line in listing if line.strip() and not line.startswith("#")]
        if not lines:
            print(f"{argv[2]}: no files listed")
            return 1
        for fields in lines:
            if len(fields) != 2:
                print(f"{argv[2]}: unparsed line {' '.join(fields)}")
                return 1
            expected, path = fields
            try:
                found, records = digest(path)
            except (OSError, ValueError) as error:
                print(f"{path}: FAILED ({error})")
                failures += 1
                continue
            if found == expected:
                print(f"{path}: OK, {records} records equal but for their dates")
            else:
                print(f"{path}: FAILED, digest {found} against {expected}")
                failures += 1
        return 1 if failures else 0
    if len(argv) < 2 or argv[1].startswith("-"):
        print(__doc__.strip())
        return 2
    status = 0
    for path in argv[1:]:
        try:
            print(f"{digest(path)[0]}  {path}")
        except (OSError, ValueError) as error:
            print(f"{path}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
