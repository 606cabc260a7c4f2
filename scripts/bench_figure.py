#!/usr/bin/env python3
"""Checks that a bench run passed and that one of its figures is within a bound."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--figure", required=True)
    parser.add_argument("--max", type=float, required=True)
    parser.add_argument("--show", default="", help="also print the lines that start with this")
    args = parser.parse_args()

    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()

    if args.show:
        for line in lines:
            if line.startswith(args.show):
                print(line)

    misses = []
    values = [float(match.group(1)) for line in lines
              if (match := re.match(r"^FIGURE %s (-?[0-9.]+)\s*$" % re.escape(args.figure), line))]
    if not values:
        misses.append(f"the run printed no FIGURE {args.figure}")
    elif len(values) > 1:
        misses.append(f"the run printed FIGURE {args.figure} {len(values)} times")
    else:
        value = values[0]
        print(f"{args.figure} = {value:g} (bound {args.max:g})")
        if value > args.max:
            misses.append(f"{args.figure} is {value:g}, above {args.max:g}")

    if "BENCH PASS" not in lines:
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), "no verdict line")
        misses.append(f"the run did not end in BENCH PASS ({verdict})")

    for miss in misses:
        print(f"MISS: {miss} in {args.log}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
