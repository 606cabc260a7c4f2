#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of an ASAP7 netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Taps, fill and decaps carry no logic, so they count in no flavour.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\\?\S+\s*\(", text, flags=re.M)


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    masters = def_masters(args.design) if args.design.endswith(".def") else netlist_masters(args.design)
    counts = Counter()
    physical = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"MISS: no standard cells found in {args.design}")
        return 1

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for suffix, flavour in FLAVOURS.items():
        print(f"{flavour:<8} {counts[suffix]:>8} {100.0 * counts[suffix] / total:>6.2f}%")
    print(f"{'total':<8} {total:>8}   ({physical} taps, fill and decaps left out)")

    share = 100.0 * counts["SL"] / total
    if share > args.max_slvt_pct:
        print(f"MISS: SLVT share {share:.2f}% is above {args.max_slvt_pct:g}% in {args.design}")
        return 1
    print(f"SLVT share {share:.2f}% is within {args.max_slvt_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
