#!/usr/bin/env python3
"""SHA-256 of a GDSII stream without its time stamps.

The library and every structure carry the time they were written (the BGNLIB
and BGNSTR records, twelve 2-byte numbers each), so two GDS files of the same
layout written at different times differ in those bytes alone. This script
hashes every record as it stands, with those dates set to zero, and prints the
digest, the number of records and the number of dates it set aside. It fails
on a stream that ends inside a record or has no ENDLIB record.
"""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha256()
    records = 0
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    ended = False
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: the stream ends inside a record header at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record at byte {at} has length {length}, beyond the stream")
        record = data[at:at + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record at byte {at} has length {length}, not 28")
            record = record[:4] + bytes(24)
            dated += 1
        sha.update(record)
        records += 1
        at += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records, dated


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    failed = False
    for path in sys.argv[1:]:
        try:
            value, records, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"MISS: {error}")
            failed = True
            continue
        print(f"{value}  {path}  ({records} records, {dated} dates set to zero)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
