#!/usr/bin/env python3
"""Writes a small GDSII stream with one rectangle, for the bad-input tests of scripts/gds_digest.py.

Usage: small_gds.py OUT [--date Y M D h m s] [--x0 N] [--truncate]
The date goes into the BGNLIB and BGNSTR records; --x0 moves the rectangle's
left edge; --truncate cuts the stream inside its last record.
"""

import argparse
import struct


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def shorts(*values):
    return struct.pack(">%dh" % len(values), *values)


def ints(*values):
    return struct.pack(">%di" % len(values), *values)


def name(text):
    data = text.encode()
    return data + (b"\0" if len(data) % 2 else b"")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--date", nargs=6, type=int, default=[2026, 12, 26, 1, 2, 3])
    parser.add_argument("--x0", type=int, default=0)
    parser.add_argument("--truncate", action="store_true")
    arguments = parser.parse_args()
    date = shorts(*(arguments.date * 2))
    x0 = arguments.x0
    stream = b"".join([
        record(0x00, 0x02, shorts(600)),
        record(0x01, 0x02, date),
        record(0x02, 0x06, name("TEST")),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0" "3944b82fa09b5a54")),
        record(0x05, 0x02, date),
        record(0x06, 0x06, name("top")),
        record(0x08, 0x00),
        record(0x0D, 0x02, shorts(1)),
        record(0x0E, 0x02, shorts(0)),
        record(0x10, 0x03, ints(x0, 0, 1000, 0, 1000, 500, x0, 500, x0, 0)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])
    if arguments.truncate:
        stream = stream[:-6]
    with open(arguments.out, "wb") as handle:
        handle.write(stream)


if __name__ == "__main__":
    main()
