#!/usr/bin/env python3
"""Cells of the layout's barred list (DONT_USE_CELLS) in a netlist or DEF, by master."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

# Barred cells that the flow places on purpose, each by one step of its own.
# The platform bars them from synthesis and from the resizer's free choice.
ALLOWED = [
    ("scan flop", ["SDF*"], "the scan swap after the floorplan"),
    ("clock gate", ["ICG*"], "the RTL's clock gate wrapper and the gate split before the tree"),
]

# Taps, fill and decaps carry no logic.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+|export\s+)*(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2)
    return settings


def netlist_masters(path):
    masters = []
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+\w+", text, flags=re.M):
        return None
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, flags=re.M):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters.append(match.group(1))
    return masters


def def_masters(path):
    masters = []
    inside = False
    seen_section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                seen_section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    return masters if seen_section else None


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="Verilog netlists or DEFs")
    parser.add_argument("--config", required=True, help="the layout settings with DONT_USE_CELLS and HCE_HOLD_CELLS")
    args = parser.parse_args()

    settings = read_config(args.config)
    barred = settings.get("DONT_USE_CELLS", "").split()
    hold_cells = settings.get("HCE_HOLD_CELLS", "").split()
    if not barred or not hold_cells:
        print(f"MISS: no DONT_USE_CELLS or HCE_HOLD_CELLS in {args.config}")
        return 1
    allowed = ALLOWED + [("hold cell", hold_cells, "the hold repair, which frees these delay cells")]
    print(f"barred list: {' '.join(barred)}")

    failed = False
    for design in args.designs:
        masters = def_masters(design) if design.endswith(".def") else netlist_masters(design)
        if not masters:
            print(f"MISS: no cells read from {design}")
            failed = True
            continue

        counts = Counter(masters)
        found = Counter()
        kept = Counter()
        physical = 0
        for master, count in counts.items():
            if PHYSICAL.match(master):
                physical += count
                continue
            if not matches(master, barred):
                continue
            for kind, patterns, _ in allowed:
                if matches(master, patterns):
                    kept[(kind, master)] += count
                    break
            else:
                found[master] += count

        print(f"{design}: {len(masters)} cells, {physical} taps, fill and decaps")
        for kind, patterns, source in allowed:
            total = sum(count for (name, _), count in kept.items() if name == kind)
            print(f"  placed on purpose, {kind} ({source}): {total}")
        for (kind, master), count in sorted(kept.items()):
            print(f"    {kind:10s} {master:28s} {count:6d}")
        for master, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
            print(f"  barred {master:28s} {count:6d}")
        if found:
            print(f"MISS: {sum(found.values())} barred cells of {len(found)} masters in {design}")
            failed = True
        else:
            print(f"  no barred cell")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
