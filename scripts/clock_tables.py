#!/usr/bin/env python3
"""Tables of register clock arrivals by branch and of hold cells by path class.

Reads clock_sinks.tsv and hold_cells.tsv as flow/clock_report.tcl writes them
and prints reStructuredText list tables. It fails on a missing or empty table,
a row it can't read, or hold cells that it can't place in a class.
"""

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict

MACRO_ROW_BOTTOM_UM = 104.0


def fail(message):
    print(f"MISS: {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def unit_of(name):
    """u_front.u_lookup.g_bank[3].u_bank.x gives u_front.u_lookup."""
    parts = name.replace("\\", "").split("/")[0].split(".")
    if len(parts) < 2:
        return "top"
    unit = [parts[0]]
    for part in parts[1:-1]:
        unit.append(part)
        if part.startswith("u_"):
            break
    return ".".join(unit)


def list_table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + str(row[0]))
        for cell in row[1:]:
            print("     - " + str(cell))
    print()


def arrival_row(label, values):
    cuts = statistics.quantiles(values, n=20, method="inclusive") if len(values) > 1 else values * 19
    return [label, f"{len(values):,}", f"{min(values):.1f}", f"{max(values):.1f}",
            f"{max(values) - min(values):.1f}", f"{cuts[0]:.1f}", f"{cuts[-1]:.1f}"]


def clock_tables(path, late_above):
    columns = ["sink", "master", "x_um", "y_um", "depth", "gate", "driver", "late_slow_ps"]
    rows = read_table(path, columns)
    try:
        for row in rows:
            row["late"] = float(row["late_slow_ps"])
            row["y"] = float(row["y_um"])
            row["x"] = float(row["x_um"])
    except ValueError:
        fail(f"{path} has a row that is not a number: {row['sink']}")
    registers = [row for row in rows if not row["master"].startswith(("ICG", "fakeram"))]
    gates = {row["sink"]: row for row in rows if row["master"].startswith("ICG")}
    macros = [row for row in rows if row["master"].startswith("fakeram")]
    if not registers:
        fail(f"{path} has no registers")

    groups = [("All registers", registers),
              ("Behind a clock gate", [r for r in registers if r["gate"] != "-"]),
              ("Not gated", [r for r in registers if r["gate"] == "-"])]
    for depth in sorted({row["depth"] for row in registers}, key=int):
        groups.append((f"Depth {depth} cells", [r for r in registers if r["depth"] == depth]))
    groups.append(("Under the macro row", [r for r in registers if r["y"] >= MACRO_ROW_BOTTOM_UM]))
    groups.append(("Core below the macros", [r for r in registers if r["y"] < MACRO_ROW_BOTTOM_UM]))
    for top in ("u_front", "u_aggregate", "u_drain", "u_reset_sync"):
        chosen = [r for r in registers if r["sink"].startswith(top)]
        if chosen:
            groups.append((top, chosen))
    if "port" in rows[0]:
        groups.append(("Port registers", [r for r in registers if r["port"] != "-"]))
    groups.append(("Clock gates (their CLK pins)", [row for row in gates.values()]))
    groups.append(("SRAM clock pins", macros))
    list_table("Register clock arrivals at SS, late, in ps",
               ["Branch", "Sinks", "Earliest", "Latest", "Spread", "5%", "95%"],
               [arrival_row(label, [r["late"] for r in chosen]) for label, chosen in groups if chosen])

    # Port registers against the mean of all registers, as the port budgets count
    if "port" in rows[0]:
        ports = [r for r in registers if r["port"] != "-"]
        if not ports:
            fail(f"{path} marks no port registers")
        mean = statistics.mean(r["late"] for r in registers)
        worst = max(ports, key=lambda r: abs(r["late"] - mean))
        print(f"Port registers: {len(ports)}, the furthest from the mean of {mean:.1f} ps is "
              f"{worst['sink'].replace(chr(92), '')} at {worst['late'] - mean:+.1f} ps (SS, late).")
        print()

    # Gates whose registers arrive late
    by_gate = defaultdict(list)
    for row in registers:
        if row["late"] > late_above:
            by_gate[row["gate"]].append(row)
    late_rows = []
    for gate, chosen in sorted(by_gate.items(), key=lambda item: -max(r["late"] for r in item[1])):
        gate_row = gates.get(gate)
        all_behind = [r for r in registers if r["gate"] == gate]
        xs = [r["x"] for r in all_behind]
        ys = [r["y"] for r in all_behind]
        late_rows.append([gate.replace("\\", ""), f"{len(chosen)} of {len(all_behind)}",
                          gate_row["late_slow_ps"] if gate_row else "-",
                          f"{max(r['late'] for r in chosen):.1f}",
                          f"{min(xs):.0f} to {max(xs):.0f}, {min(ys):.0f} to {max(ys):.0f}"])
    if late_rows:
        list_table(f"Registers later than {late_above:.0f} ps at SS, by clock gate",
                   ["Clock gate", "Late registers", "Gate CLK (ps)", "Latest (ps)", "Register span x, y (um)"],
                   late_rows[:12])
    return registers


def hold_class(row):
    start, end, end_master = row["start"], row["end"], row["end_master"]
    if start == "-" or end == "-":
        return "no early path"
    if end_master.startswith("fakeram"):
        return "SRAM inputs"
    if end.endswith("/SI") or start.startswith("scan_in") or start == "scan_en":
        return "scan paths"
    if "/" not in start or end_master == "port":
        return "port paths"
    if start.startswith("u_") and "fakeram" in row.get("start_master", ""):
        return "SRAM outputs"
    if end.endswith(("/ENA", "/SE")) or end_master.startswith("ICG"):
        return "clock gate enables"
    if unit_of(start) == unit_of(end):
        return "register to register, one unit"
    return "register to register, between units"


def hold_tables(path):
    columns = ["cell", "master", "start", "end", "end_master", "hold_slack_ps"]
    rows = read_table(path, columns)
    classes = Counter()
    units = Counter()
    for row in rows:
        kind = hold_class(row)
        classes[kind] += 1
        if kind.startswith("register to register"):
            units[(unit_of(row["start"]), unit_of(row["end"]))] += 1
    list_table("Hold cells by the path that they repair",
               ["Path class", "Hold cells", "Share"],
               [[kind, f"{count:,}", f"{100.0 * count / len(rows):.1f}%"]
                for kind, count in classes.most_common()] + [["All", f"{len(rows):,}", "100%"]])
    list_table("Register-to-register hold cells, largest unit pairs",
               ["From", "To", "Hold cells"],
               [[start, end, f"{count:,}"] for (start, end), count in units.most_common(10)])
    if classes["no early path"]:
        fail(f"{classes['no early path']} hold cells lie on no early path")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder with clock_sinks.tsv and hold_cells.tsv")
    parser.add_argument("--late-above", type=float, default=445.0,
                        help="list the clock gates of registers later than this, in ps")
    parser.add_argument("--source", help="the layout the tables come from, for the comment at the top")
    arguments = parser.parse_args()
    if arguments.source:
        print(f".. Generated by scripts/clock_tables.py (make clock-tables) from {arguments.source}.")
        print()
    registers = clock_tables(f"{arguments.folder}/clock_sinks.tsv", arguments.late_above)
    classes = hold_tables(f"{arguments.folder}/hold_cells.tsv")
    late = [r["late"] for r in registers]
    print(f"clock_tables: {len(registers)} registers within {max(late) - min(late):.1f} ps, "
          f"{sum(classes.values())} hold cells", file=sys.stderr)


if __name__ == "__main__":
    main()
