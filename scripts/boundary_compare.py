#!/usr/bin/env python3
"""Boundary slack of the Liberty views at a top level against the flat block.

The top-level read (make handoff-top-read) writes the worst slack at the top's
ports per interface and corner. The sign-off run's timing tables hold the
worst slack at each endpoint with its start point. This script takes, per
interface, the worst setup slack at SS and hold slack at FF on both sides, for
paths that start at an input of the interface and for paths that end at one
of its outputs, and prints them as a list table with the difference. It fails
on a missing file or an interface that one side lacks.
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
    arguments = parser.parse_args()

    flat_setup = flat_slacks(arguments.flat_ss, "setup")
    flat_hold = flat_slacks(arguments.flat_ff, "hold")
    view_setup = view_slacks(arguments.view_slow)
    view_hold = view_slacks(arguments.view_fast)

    rows = []
    for interface, _ in INTERFACES:
        for side, label in (("in", "inputs"), ("out", "outputs")):
            row = [interface, label]
            for view, flat, check in ((view_setup, flat_setup, "setup"), (view_hold, flat_hold, "hold")):
                view_value = view.get((interface, f"{side}_{check}"))
                flat_value = flat.get((interface, side))
                if view_value is None or flat_value is None:
                    fail(f"no {check} slack for the {label} of {interface} "
                         f"({'view' if view_value is None else 'flat block'})")
                row += [f"{view_value:+.1f}", f"{flat_value:+.1f}", f"{view_value - flat_value:+.1f}"]
            rows.append(row)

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


if __name__ == "__main__":
    main()
