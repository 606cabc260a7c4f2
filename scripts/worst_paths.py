#!/usr/bin/env python3
"""Short excerpts of the worst register paths in the sign-off timing reports.

For each report named on the command line it takes the path of the clock's
group with the least slack and prints its start and end, the units that they
belong to, the clock arrivals at both ends, the data delay, the cells on the
way and the slack. It fails on a missing report, a report without a path of the
clock's group, or a path whose slack or times it can't read.
"""

import argparse
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
TIME = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+){1,4}(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def fail(message):
    print(f"MISS: {message}")
    sys.exit(1)


def unit_of(name):
    parts = name.split("/")[0].split(".")
    if len(parts) < 2:
        return "port" if "/" not in name else "top"
    unit = [parts[0]]
    for part in parts[1:-1]:
        unit.append(part)
        if part.startswith("u_"):
            break
    return ".".join(unit)


def paths_of(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start = lines[0].split(":", 1)[1].split("(")[0].strip()
        end = next((line.split(":", 1)[1].split("(")[0].strip() for line in lines if line.startswith("Endpoint:")), None)
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), None)
        slack = next((float(m.group(1)) for m in map(SLACK.match, lines) if m), None)
        yield {"start": start, "end": end, "group": group, "slack": slack, "lines": lines}


def describe(path, clock):
    lines = path["lines"]
    times = [(float(m.group(1)), m.group(3), m.group(4)) for m in map(TIME.match, lines) if m]
    arrival_index = next((i for i, line in enumerate(lines) if "data arrival time" in line), None)
    if arrival_index is None or not times:
        fail(f"path from {path['start']} to {path['end']} has no arrival time")
    launch = [t for t in times if t[1].endswith(("/CLK", "/clk"))]
    start_clock = next((t[0] for t in launch if t[1].startswith(path["start"] + "/")), None)
    launch_index = next((i for i, line in enumerate(lines[:arrival_index])
                         if f"{path['start']}/CLK" in line or f"{path['start']} (in)" in line), None)
    if launch_index is None:
        fail(f"path from {path['start']} to {path['end']} has no launch line")
    data_lines = [line for line in lines[launch_index + 1:arrival_index]
                  if re.search(r"/\w+ \(\w+\)$", line) and not line.rstrip().startswith(path["end"])]
    cells = len([line for line in data_lines if path["start"] + "/" not in line])
    hold_cells = sum(1 for line in data_lines if re.search(r"\shold\d+/", line))
    arrival = float(re.search(r"(-?\d+\.\d+)\s+data arrival time", lines[arrival_index]).group(1))
    return {"start_clock": start_clock, "arrival": arrival, "cells": cells, "hold_cells": hold_cells}


def congestion(log):
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    starts = [i for i, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        fail(f"{log} has no final congestion table")
    rows = []
    for line in lines[starts[-1] + 1:]:
        fields = line.split()
        if fields and fields[0] == "Total":
            break
        if len(fields) >= 8 and re.fullmatch(r"M\d+", fields[0]):
            rows.append((fields[0], fields[3], fields[4], fields[6], fields[8] if len(fields) > 8 else fields[-1]))
    if not rows:
        fail(f"{log} has an empty congestion table")
    print("global route, last congestion table: layer, usage, largest overflow horizontal and vertical, total overflow")
    for layer, usage, horizontal, vertical, total in rows:
        print(f"  {layer} {usage} {horizontal} {vertical} {total}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT, e.g. func-SS-setup=timing/func/SS/setup.rpt")
    parser.add_argument("--group", default="clk", help="path group of the register paths")
    parser.add_argument("--route-log", help="global route log, for the usage of each layer at its end")
    arguments = parser.parse_args()
    if arguments.route_log:
        congestion(arguments.route_log)
    for item in arguments.reports:
        label, _, report = item.partition("=")
        try:
            text = open(report).read()
        except OSError as error:
            fail(f"cannot read {report}: {error.strerror}")
        paths = [p for p in paths_of(text) if p["group"] == arguments.group]
        if not paths:
            fail(f"{report} has no path of group {arguments.group}")
        if any(p["slack"] is None or p["end"] is None for p in paths):
            fail(f"{report} has a path without slack or endpoint")
        worst = min(paths, key=lambda p: p["slack"])
        facts = describe(worst, arguments.group)
        print(f"{label}: slack {1000 * worst['slack']:+.1f} ps")
        print(f"  from {worst['start']} ({unit_of(worst['start'])})")
        print(f"  to   {worst['end']} ({unit_of(worst['end'])})")
        clock = f"launch clock {1000 * facts['start_clock']:.1f} ps, " if facts["start_clock"] is not None else ""
        print(f"  {clock}data arrival {1000 * facts['arrival']:.1f} ps, "
              f"{facts['cells']} cells on the way, {facts['hold_cells']} of them hold cells")


if __name__ == "__main__":
    main()
