#!/usr/bin/env python3
"""Where the lookup unit's hash, request and return registers stand against the station banks."""

import argparse
import re
import sys

GROUPS = {
    "hash": r"u_front\.u_lookup\.(g_pipe\[(?P<pipe>\d)\]\.(bank_a|row_a|bank_b|row_b|hash_mac)|hash_valid\[(?P<pipe2>\d)\])",
    "request": r"u_front\.u_lookup\.g_bank\[(?P<bank>\d)\]\.u_bank\.(input_valid|input_row)",
    "return": r"u_front\.u_lookup\.g_pipe\[(?P<pipe>\d)\]\.return_(entry_a|entry_b|mac|valid)",
}
BANK = r"u_front\.u_lookup\.g_bank\[(?P<bank>\d)\]\.u_bank\.u_sram\.u_macro"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for line in text.splitlines():
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            yield name, match.group(2), int(match.group(3)) / units, int(match.group(4)) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="", help="hierarchy above hce, such as u_hce.")
    args = parser.parse_args()

    prefix = re.escape(args.prefix)
    groups = {name: [] for name in GROUPS}
    banks = {}
    for name, master, x, y in read_def(args.def_file):
        bank = re.match(prefix + BANK + "$", name)
        if bank:
            banks[int(bank.group("bank"))] = (x, y)
            continue
        for group, pattern in GROUPS.items():
            if re.match(prefix + pattern, name):
                groups[group].append((name, x, y))
                break

    misses = []
    if len(banks) != 8:
        misses.append("%d station banks found, not 8" % len(banks))
    for group, cells in groups.items():
        if not cells:
            misses.append("no %s registers found" % group)
    if misses:
        for miss in misses:
            print("MISS: " + miss)
        sys.exit(1)

    row_bottom = min(y for x, y in banks.values())
    print("station banks: row bottom at y %.1f um, banks west to east %s" % (
        row_bottom, " ".join("%d" % k for k, _ in sorted(banks.items(), key=lambda item: item[1][0]))))
    for group, cells in groups.items():
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        farthest = max(banks, key=lambda k: abs(banks[k][0] - centre[0]) + abs(banks[k][1] - centre[1]))
        reach = abs(banks[farthest][0] - centre[0]) + abs(banks[farthest][1] - centre[1])
        below = row_bottom - centre[1]
        print("%-8s %4d registers, centre %.1f %.1f um, %.1f um below the row (y %.1f to %.1f), "
              "farthest bank %d at %.1f um" % (group, len(cells), centre[0], centre[1], below, min(ys), max(ys),
                                              farthest, reach))


if __name__ == "__main__":
    main()
