#!/usr/bin/env python3
"""Hold slack at the fast corner on the ECO stage's extraction against the sign-off's, by endpoint class.

A negative difference (sign-off minus ECO) means that the sign-off reads the
endpoint worse.
"""

import argparse
import csv
import statistics
import sys
from collections import defaultdict

COLUMNS = ["endpoint", "master", "pin", "start", "hold_ps"]
WORSE_BY_PS = [2, 4, 6, 8]
SLACK_BINS_PS = [10, 20, 50]

# Input pins of the fakeram macros, as the platform's LEF names them
SRAM_WRITE_DATA = ("wd_in",)
SRAM_ADDRESS_ENABLE = ("addr_in", "ce_in", "we_in")

CLASSES = [
    "SRAM write data",
    "SRAM address and enable",
    "SRAM other input",
    "register D",
    "scan SI",
    "scan enable",
    "other register input",
    "clock gate enable",
    "clock gate scan enable",
    "output port",
    "scan output",
    "other",
]


def fail(message):
    print(f"MISS: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except csv.Error as error:
        fail(f"cannot parse {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [column for column in COLUMNS if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    table = {}
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[column] in (None, "") for column in COLUMNS):
            fail(f"{path} line {number} does not have the {len(COLUMNS)} columns {', '.join(COLUMNS)}")
        try:
            row["hold"] = float(row["hold_ps"])
        except ValueError:
            fail(f"{path} line {number} has a slack that is not a number: {row['hold_ps']}")
        name = plain(row["endpoint"])
        if name in table:
            fail(f"{path} lists {name} twice")
        table[name] = row
    return table


def read_signoff_report(path):
    """Hold slack of each endpoint in the sign-off's own table, in ps."""
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                try:
                    slacks[plain(fields[5])] = float(fields[4]) * 1000.0
                except (IndexError, ValueError):
                    fail(f"{path} line {number} is a slack row that cannot be read")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not slacks:
        fail(f"{path} has no hold slack rows")
    return slacks


def endpoint_class(row):
    master, pin = row["master"], row["pin"].split("[")[0]
    if master == "port":
        return "scan output" if pin.startswith("scan_out") else "output port"
    if master.startswith("fakeram"):
        if pin in SRAM_WRITE_DATA:
            return "SRAM write data"
        if pin in SRAM_ADDRESS_ENABLE:
            return "SRAM address and enable"
        return "SRAM other input"
    if master.startswith("ICG"):
        return {"ENA": "clock gate enable", "SE": "clock gate scan enable"}.get(pin, "other")
    if master.startswith(("DFF", "SDF")):
        return {"D": "register D", "SI": "scan SI", "SE": "scan enable"}.get(pin, "other register input")
    return "other"


def quantile(values, share):
    if len(values) == 1:
        return values[0]
    cuts = statistics.quantiles(values, n=100, method="inclusive")
    return cuts[round(share * 100) - 1]


def class_row(kind, members):
    gaps = sorted(row["gap"] for row in members)
    return ([kind, f"{len(members):,}", f"{gaps[0]:.1f}", f"{quantile(gaps, 0.05):.1f}",
             f"{statistics.median(gaps):.1f}", f"{gaps[-1]:.1f}"]
            + [f"{sum(1 for gap in gaps if gap < -limit):,}" for limit in WORSE_BY_PS]
            + [f"{min(row['eco'] for row in members):.1f}", f"{min(row['signoff'] for row in members):.1f}"])


def list_table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + str(row[0]))
        for cell in row[1:]:
            print("     - " + str(cell))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("eco", help="table on the ECO stage's own extraction")
    parser.add_argument("signoff", help="table on the sign-off's fast-corner extraction")
    parser.add_argument("--signoff-report", help="the sign-off's own timing table of the fast corner (sta.tsv)")
    parser.add_argument("--allowed-missing", type=int, default=5,
                        help="endpoints that may be in one table alone, each listed")
    parser.add_argument("--top", type=int, default=20, help="endpoints listed with the largest gap")
    parser.add_argument("--source", help="what the tables were measured on, for the comment at the top")
    arguments = parser.parse_args()

    eco = read_table(arguments.eco)
    signoff = read_table(arguments.signoff)
    report = read_signoff_report(arguments.signoff_report) if arguments.signoff_report else None

    # endpoints of one table alone
    alone = sorted((name, arguments.eco) for name in eco.keys() - signoff.keys())
    alone += sorted((name, arguments.signoff) for name in signoff.keys() - eco.keys())
    for name, path in alone[:20]:
        print(f"only in {path}: {name}", file=sys.stderr)
    if len(alone) > arguments.allowed_missing:
        fail(f"{len(alone)} endpoints are in one table alone, more than the {arguments.allowed_missing} allowed")
    if report is not None:
        unmatched = sorted(report.keys() - signoff.keys())
        for name in unmatched[:20]:
            print(f"only in {arguments.signoff_report}: {name}", file=sys.stderr)
        if len(unmatched) > arguments.allowed_missing:
            fail(f"{len(unmatched)} endpoints of the sign-off's own table are not in {arguments.signoff}")

    rows = []
    for name in sorted(eco.keys() & signoff.keys()):
        kind = endpoint_class(eco[name])
        rows.append({"name": name, "class": kind, "eco": eco[name]["hold"], "signoff": signoff[name]["hold"],
                     "gap": signoff[name]["hold"] - eco[name]["hold"],
                     "report": report.get(name) if report else None})
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)

    if arguments.source:
        print(f".. Generated by scripts/hold_gap.py (make hold-gap) from {arguments.source}.")
        print()

    # gap by class
    groups = [(kind, by_class[kind]) for kind in CLASSES if by_class.get(kind)] + [("All endpoints", rows)]
    table = [class_row(kind, members) for kind, members in groups]
    list_table("Hold slack at the fast corner, sign-off extraction minus the ECO stage's (ps)",
               ["Class", "Endpoints", "Min", "5th pct.", "Median", "Max"]
               + [f"Worse by > {limit}" for limit in WORSE_BY_PS] + ["Worst ECO", "Worst sign-off"],
               table)

    # gap against the ECO stage's slack
    bounds = [None] + SLACK_BINS_PS + [None]
    table = []
    for group, kinds in (("SRAM inputs", ("SRAM write data", "SRAM address and enable", "SRAM other input")),
                         ("registers", ("register D", "scan SI"))):
        for low, high in zip(bounds, bounds[1:]):
            members = [row for row in rows if row["class"] in kinds
                       and (low is None or row["eco"] >= low) and (high is None or row["eco"] < high)]
            if not members:
                continue
            span = f"under {high}" if low is None else f"{low} and more" if high is None else f"{low} to {high}"
            gaps = sorted(row["gap"] for row in members)
            table.append([group, span, f"{len(members):,}", f"{gaps[0]:.1f}", f"{quantile(gaps, 0.05):.1f}",
                          f"{statistics.median(gaps):.1f}"])
    list_table("The difference by the ECO stage's own slack (ps)",
               ["Endpoints", "ECO slack", "Count", "Min", "5th pct.", "Median"], table)

    # largest gaps
    largest = sorted(rows, key=lambda row: row["gap"])[:arguments.top]
    list_table(f"The {len(largest)} endpoints that the sign-off's extraction reads worst against the ECO stage's",
               ["Endpoint", "Class", "ECO (ps)", "Sign-off (ps)", "Gap (ps)"],
               [[f"``{row['name']}``", row["class"], f"{row['eco']:.1f}", f"{row['signoff']:.1f}",
                 f"{row['gap']:.1f}"] for row in largest])

    # worst sign-off slacks
    worst = sorted(rows, key=lambda row: row["signoff"])[:10]
    header = ["Endpoint", "Class", "ECO (ps)", "Sign-off (ps)", "Gap (ps)"]
    if report is not None:
        header.append("Sign-off's own (ps)")
    list_table("The ten worst hold slacks on the sign-off's extraction",
               header,
               [[f"``{row['name']}``", row["class"], f"{row['eco']:.1f}", f"{row['signoff']:.1f}", f"{row['gap']:.1f}"]
                + ([f"{row['report']:.1f}" if row["report"] is not None else "-"] if report is not None else [])
                for row in worst])

    # the sign-off's own timer on the same extraction
    if report is not None:
        residual = sorted(report[name] - signoff[name]["hold"] for name in report.keys() & signoff.keys())
        print(f"On {len(residual):,} endpoints of the sign-off's own table, its slack minus the router's on the same "
              f"extraction runs from {residual[0]:.1f} to {residual[-1]:.1f} ps, median {statistics.median(residual):.1f}, "
              f"5th percentile {quantile(residual, 0.05):.1f} ps.")
        print()

    worst_gap = largest[0]
    print(f"hold_gap: {len(rows)} endpoints, gap {worst_gap['gap']:.1f} ps at worst ({worst_gap['class']}), "
          f"worst sign-off hold {worst[0]['signoff']:.1f} ps", file=sys.stderr)


if __name__ == "__main__":
    main()
