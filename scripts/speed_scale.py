#!/usr/bin/env python3
"""Tables of a speed-scale study by class and unit, with the slack histogram, the lookup banks and the repair."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vt_share import CELL, FLAVOURS, PHYSICAL, def_masters  # noqa: E402

COLUMNS = ["slack_ps", "class", "unit", "startpoint", "endpoint"]
SUMMARY = re.compile(r"^speed_scale: (\w+) endpoints (\d+), failing (\d+), worst (-?[\d.]+) ps, total (-?[\d.]+) ps$")
BANK = re.compile(r"^lookup: bank (\d) at ([\d.]+) ([\d.]+) um, request slack (-?[\d.]+) ps, return slack (-?[\d.]+) ps$")
REPAIR_TIME = re.compile(r"^speed_scale: repair took (\d+) s$")
LEGAL = re.compile(r"^speed_scale: repaired placement (legal|not legal: .*)$")
AREA = re.compile(r"^speed_scale: (\w+) standard-cell area ([\d.]+) um2$")


class Miss(Exception):
    pass


def read_endpoints(path):
    if not os.path.isfile(path):
        raise Miss(f"cannot read {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Miss(f"{path} has the columns {header}, not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Miss(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                slack = float(fields[0])
            except ValueError:
                raise Miss(f"{path} line {number}: slack is not a number ({fields[0]!r})")
            rows.append((slack, *fields[1:]))
    if not rows:
        raise Miss(f"{path} has no endpoints")
    return rows


def read_log(path):
    if not os.path.isfile(path):
        raise Miss(f"cannot read {path}")
    summaries, banks, areas, repair_seconds, legal, done = {}, {}, {}, None, None, False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := SUMMARY.match(line):
                tag, count, failing, worst, total = match.groups()
                summaries[tag] = (int(count), int(failing), float(worst), float(total))
            elif match := BANK.match(line):
                bank, x, y, request, back = match.groups()
                banks[int(bank)] = (float(x), float(y), float(request), float(back))
            elif match := LEGAL.match(line):
                legal = match.group(1)
            elif match := AREA.match(line):
                areas[match.group(1)] = float(match.group(2))
            elif match := REPAIR_TIME.match(line):
                repair_seconds = int(match.group(1))
            elif line.startswith("FAIL "):
                raise Miss(f"{path}: {line}")
            elif line == "speed_scale: done":
                done = True
    if not done:
        raise Miss(f"{path} does not end with 'speed_scale: done'")
    if sorted(banks) != list(range(8)):
        raise Miss(f"{path} reports the lookup banks {sorted(banks)}, not 0 to 7")
    return summaries, banks, areas, repair_seconds, legal


def check_summary(tag, rows, summaries, areas):
    if tag not in summaries or tag not in areas:
        raise Miss(f"the log has no endpoint summary or no area of the {tag} database")
    count, failing, worst, _ = summaries[tag]
    table_failing = sum(1 for row in rows if row[0] < 0)
    if count != len(rows) or failing != table_failing:
        raise Miss(f"the {tag} table has {len(rows)} endpoints and {table_failing} failing, "
                   f"the log {count} and {failing}")
    if abs(min(row[0] for row in rows) - worst) > 0.011:
        raise Miss(f"the {tag} table's worst slack is not the log's {worst} ps")


def vt_counts(path):
    if not os.path.isfile(path):
        raise Miss(f"cannot read {path}")
    counts = Counter()
    for master in def_masters(path):
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(2)] += 1
    if not counts:
        raise Miss(f"no standard cells found in {path}")
    return counts


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def by_group(rows, column, near):
    groups = defaultdict(lambda: [0, 0, None])
    for row in rows:
        slack, group = row[0], row[column]
        entry = groups[group]
        if slack < 0:
            entry[0] += 1
        elif slack < near:
            entry[1] += 1
        if entry[2] is None or slack < entry[2][0]:
            entry[2] = row
    return groups


def group_table(title, name, rows, column, near, repaired=None):
    groups = by_group(rows, column, near)
    after = by_group(repaired, column, near) if repaired else {}
    chosen = sorted(groups, key=lambda group: groups[group][2][0])
    header = [name, "Failing", f"0 to +{near:g} ps", "Worst (ps)"]
    if repaired:
        header.append("Failing after repair")
    body = []
    for group in chosen:
        failing, close, worst = groups[group]
        line = [group, f"{failing:,}", f"{close:,}", f"{worst[0]:+.1f}"]
        if repaired:
            line.append(f"{after[group][0]:,}" if group in after else "0")
        body.append(line)
    total = [sum(groups[group][0] for group in groups), sum(groups[group][1] for group in groups)]
    line = ["all", f"{total[0]:,}", f"{total[1]:,}", f"{min(row[0] for row in rows):+.1f}"]
    if repaired:
        line.append(f"{sum(1 for row in repaired if row[0] < 0):,}")
    body.append(line)
    return table(title, header, body)


def pair_table(rows, repaired):
    failing = Counter((row[1], row[2]) for row in rows if row[0] < 0)
    after = Counter((row[1], row[2]) for row in repaired if row[0] < 0) if repaired else Counter()
    header = ["Class", "Unit", "Failing"] + (["After repair"] if repaired else [])
    body = []
    for (group, unit), count in sorted((failing + after).items(), key=lambda item: (-failing[item[0]], item[0])):
        line = [group, unit, f"{failing[(group, unit)]:,}"]
        if repaired:
            line.append(f"{after[(group, unit)]:,}")
        body.append(line)
    return table("Failing endpoints by class and unit", header, body)


def worst_table(rows, near):
    groups = by_group(rows, 1, near)
    body = []
    for group in sorted(groups, key=lambda group: groups[group][2][0]):
        slack, _, unit, start, end = groups[group][2]
        body.append([group, f"{slack:+.1f}", f"``{start}``", f"``{end}``"])
    return table("Worst path of each class", ["Class", "Slack (ps)", "Startpoint", "Endpoint"], body)


def histogram(rows, near, width):
    low = math.floor(min(row[0] for row in rows) / width) * width
    bins = Counter(math.floor(row[0] / width) for row in rows if row[0] < near)
    body = []
    edge = low
    while edge < near:
        body.append([f"{edge:+g} to {edge + width:+g}", f"{bins[math.floor(edge / width)]:,}"])
        edge += width
    return table(f"Endpoints by setup slack, {width:g} ps bins", ["Slack (ps)", "Endpoints"], body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the study's folder, with endpoints_placed.tsv")
    parser.add_argument("--log", required=True, help="the router's log of the study")
    parser.add_argument("--period", required=True, type=float, help="clock period in ps")
    parser.add_argument("--source", default="", help="what was timed, for the titles")
    parser.add_argument("--near", type=float, default=100.0, help="upper edge of near-failing slack, ps")
    parser.add_argument("--bin", type=float, default=20.0, help="histogram bin width, ps")
    parser.add_argument("--repair", action="store_true", help="the study also ran the plain repair")
    args = parser.parse_args()

    try:
        summaries, banks, areas, repair_seconds, legal = read_log(args.log)
        placed = read_endpoints(os.path.join(args.folder, "endpoints_placed.tsv"))
        check_summary("placed", placed, summaries, areas)
        repaired = None
        if args.repair:
            repaired = read_endpoints(os.path.join(args.folder, "endpoints_repaired.tsv"))
            check_summary("repaired", repaired, summaries, areas)
            if legal is None:
                raise Miss(f"{args.log} does not say whether the repaired placement is legal")
            before = vt_counts(os.path.join(args.folder, "placed.def"))
            after = vt_counts(os.path.join(args.folder, "repaired.def"))
    except Miss as miss:
        print(f"MISS: {miss}")
        return 1

    source = f" ({args.source})" if args.source else ""
    count, failing, worst, total = summaries["placed"]
    print(f"Setup at {args.period:g} ps{source}")
    print()
    print(f"{count:,} endpoints, {failing:,} failing, worst slack {worst:+.1f} ps, total negative slack {total:,.1f} ps, "
          f"standard-cell area {areas['placed']:,.1f} um2.")
    print()
    print(group_table("Endpoints by class", "Class", placed, 1, args.near, repaired))
    print(group_table("Endpoints by unit", "Unit", placed, 2, args.near, repaired))
    print(pair_table(placed, repaired))
    print(worst_table(placed, args.near))
    print(histogram(placed, args.near, args.bin))
    macro_inputs = {}
    for row in placed:
        match = re.search(r"u_lookup\.g_bank\[(\d)\]\.", row[4])
        if row[1] == "SRAM inputs" and match:
            bank = int(match.group(1))
            macro_inputs[bank] = min(macro_inputs.get(bank, row[0]), row[0])
    body = [[f"{bank}", f"{x:.1f}, {y:.1f}", f"{request:+.1f}",
             f"{macro_inputs[bank]:+.1f}" if bank in macro_inputs else "none", f"{back:+.1f}"]
            for bank, (x, y, request, back) in sorted(banks.items())]
    print(table("Lookup stages by bank", ["Bank", "Macro at (um)", "Request t+2 (ps)", "Macro inputs (ps)",
                                          "Return t+6 (ps)"], body))
    if repaired:
        count, failing, worst, total = summaries["repaired"]
        print(f"After the plain setup repair ({repair_seconds} s): {failing:,} failing, worst slack {worst:+.1f} ps, "
              f"total negative slack {total:,.1f} ps, standard-cell area {areas['repaired']:,.1f} um2, "
              f"placement {legal}.")
        print()
        body = []
        for suffix, flavour in FLAVOURS.items():
            body.append([flavour, f"{before[suffix]:,}", f"{100.0 * before[suffix] / sum(before.values()):.2f}%",
                         f"{after[suffix]:,}", f"{100.0 * after[suffix] / sum(after.values()):.2f}%"])
        body.append(["all", f"{sum(before.values()):,}", "", f"{sum(after.values()):,}", ""])
        print(table("Standard cells by threshold voltage, taps, fill and decaps aside",
                    ["Flavour", "Placed", "Share", "Repaired", "Share"], body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
