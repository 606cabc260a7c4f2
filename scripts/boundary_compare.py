#!/usr/bin/env python3
"""Boundary slack of the Liberty views at a top level against the flat block.

The top-level read (make handoff-top-read) writes the worst slack at the top's
ports per interface and corner. The sign-off run's timing tables hold the
worst slack at each endpoint with its start point. This script takes, per
interface, the worst setup slack at SS and hold slack at FF on both sides, for
paths that start at an input of the interface and for paths that end at one
of its outputs, and the reset's setup slack at SS, and prints them as a list
table with the difference, view less flat. It fails on a missing file, an
interface that one side lacks, and on a view that reads better than the flat
block by more than the tolerance, after printing the table.
"""

import argparse
import fnmatch
import sys

INTERFACES = [
    ("ingress 0", ["ig0_*"]),
    ("ingress 1", ["ig1_*"]),
    ("egress 0", ["eg0_*"]),
    ("egress 1", ["eg1_*"]),
    ("descriptor", ["desc_*"]),
    ("scan", ["scan_in*", "scan_out*"]),
]


def fail(message):
    print(f"MISS: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def port_of(name, patterns):
    base = name.split("[")[0] if "/" not in name else None
    return base is not None and any(fnmatch.fnmatch(name, p) for p in patterns)


def flat_slacks(table, kind):
    """Worst slack in ps per interface, for inputs and for outputs."""
    worst = {}
    for line in read_lines(table):
        fields = line.split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[2] not in (kind, f"output {kind}"):
            continue
        slack = 1000.0 * float(fields[4])
        end, start = fields[5], fields[6]
        for interface, patterns in INTERFACES:
            for side, name in (("in", start), ("out", end)):
                if port_of(name, patterns):
                    key = (interface, side)
                    worst[key] = min(worst.get(key, slack), slack)
    return worst


def reset_slack(table, reset):
    """Worst setup slack in ps of the paths that start at the reset port."""
    worst = None
    for line in read_lines(table):
        fields = line.split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        if fields[6] == reset:
            slack = 1000.0 * float(fields[4])
            worst = slack if worst is None else min(worst, slack)
    return worst


def view_slacks(report):
    worst = {}
    for line in read_lines(report):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "interface":
            continue
        interface = fields[0].replace("_", " ")
        values = dict(zip(["in_setup", "in_hold", "out_setup", "out_hold"], fields[2:6]))
        for key, value in values.items():
            if value != "-":
                worst[(interface, key)] = float(value)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat-ss", required=True, help="sign-off timing table of func at SS (sta.tsv)")
    parser.add_argument("--flat-ff", required=True, help="sign-off timing table of func at FF (sta.tsv)")
    parser.add_argument("--view-slow", required=True, help="top-level slack report at the slow corner")
    parser.add_argument("--view-fast", required=True, help="top-level slack report at the fast corner")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps by which a view may read better than the flat block")
    parser.add_argument("--reset", required=True, help="the reset port, bounded by set_max_delay")
    parser.add_argument("--source", help="what the tables were read from, for a comment above the table")
    arguments = parser.parse_args()

    flat_setup = flat_slacks(arguments.flat_ss, "setup")
    flat_hold = flat_slacks(arguments.flat_ff, "hold")
    view_setup = view_slacks(arguments.view_slow)
    view_hold = view_slacks(arguments.view_fast)

    rows = []
    misses = []

    def judge(name, check, view_value, flat_value):
        difference = view_value - flat_value
        if difference > arguments.tolerance:
            misses.append(f"{name}: {check} reads {difference:+.1f} ps better than the flat block "
                          f"(view {view_value:+.1f}, flat {flat_value:+.1f}, tolerance {arguments.tolerance:.1f})")
        return [f"{view_value:+.1f}", f"{flat_value:+.1f}", f"{difference:+.1f}"]

    for interface, _ in INTERFACES:
        for side, label in (("in", "inputs"), ("out", "outputs")):
            row = [interface, label]
            for view, flat, check in ((view_setup, flat_setup, "setup"), (view_hold, flat_hold, "hold")):
                view_value = view.get((interface, f"{side}_{check}"))
                flat_value = flat.get((interface, side))
                if view_value is None or flat_value is None:
                    fail(f"no {check} slack for the {label} of {interface} "
                         f"({'view' if view_value is None else 'flat block'})")
                corner = "SS" if check == "setup" else "FF"
                row += judge(f"{interface} {label}", f"{check} at {corner}", view_value, flat_value)
            rows.append(row)

    # The reset has a bound and no hold check, in both tables.
    view_value = view_setup.get(("reset", "in_setup"))
    flat_value = reset_slack(arguments.flat_ss, arguments.reset)
    if view_value is None or flat_value is None:
        fail(f"no setup slack for the reset {arguments.reset} ({'view' if view_value is None else 'flat block'})")
    rows.append(["reset", arguments.reset] + judge("reset", "setup at SS", view_value, flat_value)
                + ["-", "-", "-"])

    if arguments.source:
        print(f".. Generated by scripts/boundary_compare.py (make handoff-compare) from {arguments.source}.")
        print()
    print(".. list-table:: Boundary slack in ps, Liberty view at the top against the flat block")
    print("   :header-rows: 1")
    print()
    header = ["Interface", "Paths", "Setup SS, view", "Setup SS, flat", "Difference",
              "Hold FF, view", "Hold FF, flat", "Difference"]
    for row in [header] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    print()
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
