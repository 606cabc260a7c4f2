#!/usr/bin/env python3
"""Writes a product's constraints at another clock period from hce's own.

The speed grade runs hce's design at a shorter period. Its constraints are
hce's, line for line, but for three things: the clock's period, the scan
ports' budgets, which are 20% of the period, and the first line, which names
the product and its source. The interface budgets stay in picoseconds, since
they model the delays outside the block, and so does the reset's bound. The
first line is replaced rather than added to, so that every other line keeps
its number. Each change must match the expected number of lines, so a source
that has moved fails instead of giving a file that is half converted.
"""

import argparse
import re
import sys

CLOCK = re.compile(r"^(create_clock -name clk -period )(\d+(?:\.\d+)?)( \[get_ports clk\])$")
SCAN = re.compile(r"^(set_(?:input|output)_delay \{\*\}\$outside -max )(\d+(?:\.\d+)?)"
                  r"( \[get_ports (?:\{scan_en scan_in\*\}|scan_out\*)\])$")
SCAN_SHARE = 0.2


def number(value):
    text = ("%.3f" % value).rstrip("0").rstrip(".")
    return text


def convert(lines, period, header, scan_lines):
    misses = []
    out = []
    clocks = 0
    scans = 0
    source_period = None
    for index, line in enumerate(lines):
        text = line.rstrip("\n")
        if index == 0:
            if not text.startswith("#"):
                misses.append("line 1 is not a comment: %r" % text)
            out.append(header)
            continue
        match = CLOCK.match(text)
        if match:
            clocks += 1
            source_period = float(match.group(2))
            out.append(match.group(1) + number(period) + match.group(3))
            continue
        match = SCAN.match(text)
        if match:
            scans += 1
            budget = float(match.group(2))
            if source_period is None or abs(budget - SCAN_SHARE * source_period) > 1e-6:
                misses.append("line %d: scan budget %s is not %d%% of the source's period %s"
                              % (index + 1, match.group(2), 100 * SCAN_SHARE, source_period))
            out.append(match.group(1) + number(SCAN_SHARE * period) + match.group(3))
            continue
        if re.search(r"-period\b", text):
            misses.append("line %d sets a period in a form this script does not convert: %r" % (index + 1, text))
        out.append(text)
    if clocks != 1:
        misses.append("%d create_clock lines for clk, expected 1" % clocks)
    if scans != scan_lines:
        misses.append("%d scan budget lines, expected %d" % (scans, scan_lines))
    return out, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="hce's constraints")
    parser.add_argument("out", help="the product's constraints")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--product", required=True, help="product named in the first line")
    parser.add_argument("--scan-lines", type=int, default=2,
                        help="scan budget lines expected (0 for views, which carry no budgets)")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    first = lines[0].rstrip("\n") if lines else ""
    header = "%s (%s at %s ps, generated from %s by scripts/period_sdc.py; do not edit)" % (
        first, arguments.product, number(arguments.period), arguments.source)
    out, misses = convert(lines, arguments.period, header, arguments.scan_lines)
    if misses:
        for miss in misses:
            print("MISS: %s: %s" % (arguments.source, miss))
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("period_sdc: %s from %s, clock %s ps, scan budgets %s" % (
        arguments.out, arguments.source, number(arguments.period),
        number(SCAN_SHARE * arguments.period) + " ps" if arguments.scan_lines else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
