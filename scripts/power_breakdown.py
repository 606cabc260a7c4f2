#!/usr/bin/env python3
"""Power, area and hold cells of a layout by class of standard cell."""

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_tables import hold_class, unit_of  # noqa: E402

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_VALUES = ["internal_w", "switching_w", "leakage_w", "total_w"]
SINK_COLUMNS = ["sink", "master", "x_um", "y_um", "gate", "driver", "late_slow_ps"]
HOLD_COLUMNS = ["cell", "master", "start", "end", "end_master", "hold_slack_ps"]

CLOCK_CLASSES = ["tree buffers", "SRAM clock buffers", "clock gates"]
CLASSES = CLOCK_CLASSES + ["registers", "hold cells", "combinational"]
PHYSICAL = ["taps and boundary cells", "fillers", "decaps"]
REGISTER_MASTERS = ("DFF", "SDF", "ASYNC", "DHL", "DLL")
BUFFER_MASTERS = ("BUF", "INV", "CKINV", "HB")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLACK_BANDS = [("below 20 ps", 20.0), ("20 to 40 ps", 40.0), ("40 to 80 ps", 80.0), ("80 ps and more", math.inf)]
CHECKED_FIGURES = ["clock_power_mw", "cell_area_um2"]


def fail(message):
    print(f"MISS: {message}")
    sys.exit(1)


def read_rows(path, columns):
    """Rows of a tab-separated table as dicts, with their line numbers."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].strip():
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} lacks the column{'s' if len(missing) > 1 else ''} {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(path, line, row, column):
    try:
        value = float(row[column])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{path} line {line}: {column} is not a number ({row[column]!r})")
    return value


def plain(name):
    return name.replace("\\", "")


def flavour(cell):
    suffix = cell.rsplit("_", 1)[-1] if "_ASAP7_" in cell else "-"
    return FLAVOURS.get(suffix, suffix)


# cell sizes

def cell_areas(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    if not files:
        fail(f"no standard-cell LEF in {lef_dir}")
    macro_files = sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    areas = {}
    for path in files + macro_files:
        name = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    areas[name] = float(found.group(1)) * float(found.group(2))
                    name = None
    return areas


# power table

def read_power(path, areas):
    instances = {}
    for line, row in read_rows(path, POWER_COLUMNS):
        cell = row["cell"]
        entry = {"cell": cell, "line": line}
        for column in POWER_VALUES:
            entry[column] = number(path, line, row, column)
        entry["area"] = areas.get(cell)
        if entry["area"] is None and not cell.startswith("fakeram"):
            fail(f"{path} line {line}: cell {cell} of {row['instance']} has no size in the LEFs")
        instances[plain(row["instance"])] = entry
    return instances


def classify(name, entry, clock_drivers):
    cell = entry["cell"]
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("TAPCELL") or name.startswith(("PHY_EDGE", "TAP_")):
        return "taps and boundary cells"
    if cell.startswith("FILLER"):
        return "fillers"
    if cell.startswith("DECAP"):
        return "decaps"
    if name.startswith("sram_clock_buffer_"):
        return "SRAM clock buffers"
    # the tree's own buffers and the one that the clock port drives
    if name.startswith("clkbuf_") or name.endswith("_pin_buffer"):
        return "tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(REGISTER_MASTERS):
        return "registers"
    if name.startswith("hold"):
        return "hold cells"
    if name in clock_drivers and cell.startswith(BUFFER_MASTERS):
        return "tree buffers"
    return "combinational"


# clock tables

def read_sinks(path, instances):
    sinks = []
    for line, row in read_rows(path, SINK_COLUMNS):
        sink = {"name": plain(row["sink"]), "master": row["master"], "gate": plain(row["gate"]),
                "driver": plain(row["driver"])}
        for column in ("x_um", "y_um", "late_slow_ps"):
            sink[column] = number(path, line, row, column)
        if sink["driver"] != "-" and sink["driver"] not in instances:
            fail(f"driver {sink['driver']} of {path} line {line} is not in the power table")
        sinks.append(sink)
    return sinks


def read_holds(path, instances):
    holds = []
    for line, row in read_rows(path, HOLD_COLUMNS):
        name = plain(row["cell"])
        if name not in instances:
            fail(f"hold cell {name} of {path} is not in the power table")
        if row["start"] == "-" and row["hold_slack_ps"] == "-":
            slack = None
        else:
            slack = number(path, line, row, "hold_slack_ps")
        if "u_macro/" in row["start"]:
            kind = "SRAM outputs"
        else:
            kind = hold_class(row)
        holds.append({"name": name, "master": row["master"], "class": kind, "slack": slack,
                      "end_unit": unit_of(row["end"]) if row["end"] != "-" else "-"})
    return holds


def slack_band(slack):
    if slack is None:
        return "no early path"
    for label, below in SLACK_BANDS:
        if slack < below:
            return label
    return SLACK_BANDS[-1][0]


# output

def list_table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + str(row[0]))
        for cell in row[1:]:
            print("     - " + str(cell))
    print()


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.1f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def totals(entries):
    summed = {"count": len(entries), "area": sum(entry["area"] or 0.0 for entry in entries)}
    for column in POWER_VALUES:
        summed[column] = sum(entry[column] for entry in entries)
    return summed


def power_row(label, summed, whole):
    return [label, f"{summed['count']:,}", mw(summed["internal_w"]), mw(summed["switching_w"]),
            mw(summed["leakage_w"]), mw(summed["total_w"]), share(summed["total_w"], whole) if whole else "-"]


def spread_rows(groups, limit):
    rows = []
    for name, members in groups.items():
        late = [member["late_slow_ps"] for member in members]
        xs = [member["x_um"] for member in members]
        ys = [member["y_um"] for member in members]
        rows.append((max(late) - min(late), name, len(members), min(late), max(late),
                     max(xs) - min(xs), max(ys) - min(ys)))
    rows.sort(key=lambda row: (-row[0], row[1]))
    return [[name, f"{count:,}", f"{early:.1f}", f"{late:.1f}", f"{spread:.1f}", f"{width:.0f} x {height:.0f}"]
            for spread, name, count, early, late, width, height in rows[:limit]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="per-instance power table (instances.tsv)")
    clock = parser.add_mutually_exclusive_group(required=True)
    clock.add_argument("--clock", help="folder with clock_sinks.tsv and hold_cells.tsv")
    clock.add_argument("--no-clock", action="store_true", help="leave out the tables that need the clock tables")
    parser.add_argument("--report", help="the sign-off's report.json, to compare its figures")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the platform's LEFs")
    parser.add_argument("--json", help="write a summary here")
    parser.add_argument("--source", help="the inputs, for the comment at the top")
    parser.add_argument("--target", default="power-breakdown", help="the make target, for the comment at the top")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest difference in percent from the sign-off's clock power and cell area")
    arguments = parser.parse_args()

    # inputs
    areas = cell_areas(arguments.lef_dir)
    instances = read_power(arguments.power, areas)
    sinks, holds = [], []
    if arguments.clock:
        sinks = read_sinks(os.path.join(arguments.clock, "clock_sinks.tsv"), instances)
        holds = read_holds(os.path.join(arguments.clock, "hold_cells.tsv"), instances)
    report = None
    if arguments.report:
        try:
            with open(arguments.report) as handle:
                report = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the figures of {arguments.report}: {error}")

    # classes
    drivers = Counter(sink["driver"] for sink in sinks if sink["driver"] != "-")
    members = defaultdict(list)
    for name, entry in instances.items():
        entry["class"] = classify(name, entry, drivers)
        members[entry["class"]].append(entry)
    other_drivers = [name for name in drivers
                     if instances[name]["class"] == "tree buffers" and not name.startswith("clkbuf_")]
    summed = {kind: totals(members[kind]) for kind in CLASSES + PHYSICAL + ["macros"]}
    clock_network = totals([entry for kind in CLOCK_CLASSES for entry in members[kind]])
    standard = totals([entry for kind in CLASSES for entry in members[kind]])
    whole = standard["total_w"]

    source = arguments.source or f"{arguments.power}" + (f" and {arguments.clock}" if arguments.clock else "")
    print(f".. Generated by scripts/power_breakdown.py (make {arguments.target}) from {source}.")
    print()

    # power by class
    rows = [power_row(kind, summed[kind], whole) for kind in CLOCK_CLASSES]
    rows.append(power_row("Clock network", clock_network, whole))
    rows += [power_row(kind, summed[kind], whole) for kind in CLASSES[3:]]
    rows.append(power_row("All standard cells", standard, whole))
    rows.append(power_row("Macros", summed["macros"], 0))
    rows.append(power_row("Standard cells and macros", totals(
        [entry for kind in CLASSES + ["macros"] for entry in members[kind]]), 0))
    physical = totals([entry for kind in PHYSICAL for entry in members[kind]])
    rows.append(power_row("Physical cells (taps, boundary, fillers, decaps)", physical, 0))
    list_table("Power by class of cell, in mW",
               ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], rows)
    if other_drivers:
        print(f"{len(other_drivers)} buffers that drive clock sinks without a tree buffer's name are counted "
              f"as tree buffers ({', '.join(sorted(other_drivers)[:5])}).")
        print()

    # leakage by threshold voltage
    by_flavour = defaultdict(lambda: [0, 0.0])
    by_class_flavour = defaultdict(lambda: [0, 0.0])
    for kind in CLASSES:
        for entry in members[kind]:
            for key, table in ((flavour(entry["cell"]), by_flavour), ((kind, flavour(entry["cell"])), by_class_flavour)):
                table[key][0] += 1
                table[key][1] += entry["leakage_w"]
    flavours = [name for name in FLAVOURS.values() if name in by_flavour]
    flavours += sorted(name for name in by_flavour if name not in flavours)
    list_table("Standard-cell leakage by threshold voltage at the power table's corner",
               ["Flavour", "Cells", "Share of cells", "Leakage (uW)", "Share of leakage", "Per cell (nW)"],
               [[name, f"{by_flavour[name][0]:,}", share(by_flavour[name][0], standard["count"]),
                 uw(by_flavour[name][1]), share(by_flavour[name][1], standard["leakage_w"]),
                 f"{by_flavour[name][1] * 1e9 / by_flavour[name][0]:.2f}"] for name in flavours]
               + [["All", f"{standard['count']:,}", "100%", uw(standard["leakage_w"]), "100%",
                   f"{standard['leakage_w'] * 1e9 / standard['count']:.2f}"]])
    list_table("Leakage by class and flavour: cells and uW",
               ["Class"] + [f"{name} {what}" for name in flavours for what in ("cells", "uW")],
               [[kind] + [value for name in flavours for value in
                          (f"{by_class_flavour[(kind, name)][0]:,}", uw(by_class_flavour[(kind, name)][1]))]
                for kind in CLASSES])

    # tree buffers by cell
    tree_by_cell = defaultdict(list)
    for entry_name, entry in instances.items():
        if entry["class"] in ("tree buffers", "SRAM clock buffers"):
            tree_by_cell[(entry["class"], entry["cell"])].append(entry_name)
    rows = []
    for (kind, cell), names in sorted(tree_by_cell.items()):
        power = sum(instances[name]["total_w"] for name in names)
        leaves = [drivers[name] for name in names if name in drivers]
        rows.append([cell + (" (SRAM clock)" if kind == "SRAM clock buffers" else ""), f"{len(names):,}", mw(power),
                     f"{power * 1e6 / len(names):.1f}", f"{len(leaves):,}" if sinks else "-",
                     f"{sum(leaves) / len(leaves):.1f}" if leaves else "-"])
    list_table("Clock tree buffers by cell",
               ["Cell", "Buffers", "Total (mW)", "Per buffer (uW)", "Drive sinks", "Sinks per such buffer"], rows)

    # hold cells
    hold_names = [name for name, entry in instances.items() if entry["class"] == "hold cells"]
    hold_sum = totals([instances[name] for name in hold_names])
    for title, key in (("Hold cells by cell", lambda name: instances[name]["cell"]),
                       ("Hold cells by threshold voltage", lambda name: flavour(instances[name]["cell"]))):
        grouped = defaultdict(list)
        for name in hold_names:
            grouped[key(name)].append(instances[name])
        list_table(title, ["Group", "Cells", "Total (mW)", "Leakage (uW)", "Area (um2)"],
                   [[group, f"{len(entries):,}", mw(sum(e["total_w"] for e in entries)),
                     uw(sum(e["leakage_w"] for e in entries)), f"{sum(e['area'] for e in entries):.2f}"]
                    for group, entries in sorted(grouped.items(), key=lambda item: -len(item[1]))]
                   + [["All", f"{hold_sum['count']:,}", mw(hold_sum["total_w"]), uw(hold_sum["leakage_w"]),
                       f"{hold_sum['area']:.2f}"]])
    hold_summary = {}
    if holds:
        by_class = defaultdict(list)
        by_band = defaultdict(list)
        by_class_band = Counter()
        for hold in holds:
            band = slack_band(hold["slack"])
            by_class[hold["class"]].append(instances[hold["name"]])
            by_band[band].append(instances[hold["name"]])
            by_class_band[(hold["class"], band)] += 1
        list_table("Hold cells by the path that they repair",
                   ["Path class", "Hold cells", "Share", "Total (mW)", "Area (um2)"],
                   [[kind, f"{len(entries):,}", share(len(entries), len(holds)), mw(sum(e["total_w"] for e in entries)),
                     f"{sum(e['area'] for e in entries):.2f}"]
                    for kind, entries in sorted(by_class.items(), key=lambda item: -len(item[1]))]
                   + [["All", f"{len(holds):,}", "100%", mw(sum(instances[h["name"]]["total_w"] for h in holds)),
                       f"{sum(instances[h['name']]['area'] for h in holds):.2f}"]])
        bands = [label for label, _ in SLACK_BANDS] + (["no early path"] if "no early path" in by_band else [])
        list_table("Hold cells by the hold slack of their path at the fast corner",
                   ["Slack", "Hold cells", "Share", "Total (mW)"],
                   [[band, f"{len(by_band[band]):,}", share(len(by_band[band]), len(holds)),
                     mw(sum(e["total_w"] for e in by_band[band]))] for band in bands])
        list_table("Hold cells by path class and slack band",
                   ["Path class"] + bands + ["All"],
                   [[kind] + [f"{by_class_band[(kind, band)]:,}" for band in bands] + [f"{len(entries):,}"]
                    for kind, entries in sorted(by_class.items(), key=lambda item: -len(item[1]))])
        units = Counter(hold["end_unit"] for hold in holds)
        list_table("Hold cells by the unit of their path end, largest ten",
                   ["Unit", "Hold cells"], [[unit, f"{count:,}"] for unit, count in units.most_common(10)])
        unlisted = len(hold_names) - len(holds)
        if unlisted:
            print(f"{unlisted} hold cells of the power table have no row in the hold table.")
            print()
        hold_summary = {"by_class": {kind: len(entries) for kind, entries in by_class.items()},
                        "by_slack": {band: len(by_band[band]) for band in bands},
                        "power_mw": sum(instances[h["name"]]["total_w"] for h in holds) * 1e3}

    # register clock arrivals
    arrival = {}
    if sinks:
        registers = [sink for sink in sinks if not sink["master"].startswith(("ICG", "fakeram"))]
        if not registers:
            fail("clock_sinks.tsv has no registers")
        late = [sink["late_slow_ps"] for sink in registers]
        arrival = {"registers": len(registers), "earliest_ps": min(late), "latest_ps": max(late),
                   "spread_ps": max(late) - min(late)}
        list_table("Register clock arrival at SS, late, in ps",
                   ["Registers", "Earliest", "Latest", "Spread"],
                   [[f"{len(registers):,}", f"{min(late):.1f}", f"{max(late):.1f}", f"{max(late) - min(late):.1f}"]])
        by_gate = defaultdict(list)
        by_driver = defaultdict(list)
        for sink in registers:
            if sink["gate"] != "-":
                by_gate[sink["gate"]].append(sink)
            by_driver[sink["driver"]].append(sink)
        header = ["Registers", "Earliest (ps)", "Latest (ps)", "Spread (ps)", "Span x by y (um)"]
        list_table("Clock gates with the widest spread of their registers", ["Clock gate"] + header,
                   spread_rows(by_gate, 10))
        list_table("Leaf drivers with the widest spread of their registers", ["Driver"] + header,
                   spread_rows(by_driver, 10))
    else:
        print("Hold cells by path and register clock arrivals are left out: no clock tables were given.")
        print()

    # area
    area_whole = standard["area"]
    rows = [[kind, f"{summed[kind]['count']:,}", f"{summed[kind]['area']:.2f}", share(summed[kind]["area"], area_whole)]
            for kind in CLASSES]
    rows.insert(len(CLOCK_CLASSES), ["Clock network", f"{clock_network['count']:,}", f"{clock_network['area']:.2f}",
                                     share(clock_network["area"], area_whole)])
    rows.append(["All standard cells", f"{standard['count']:,}", f"{area_whole:.2f}", "100%"])
    for kind in PHYSICAL + ["macros"]:
        area = f"{summed[kind]['area']:.2f}" if all(e["area"] is not None for e in members[kind]) else "-"
        rows.append([f"{kind} (not counted)", f"{summed[kind]['count']:,}", area, "-"])
    list_table("Cell area by class, in um2", ["Class", "Cells", "Area", "Share"], rows)

    # sign-off figures
    figures = {"clock_power_mw": clock_network["total_w"] * 1e3,
               "cell_area_um2": area_whole,
               "sequential_power_mw": summed["registers"]["total_w"] * 1e3,
               "combinational_power_mw": (summed["hold cells"]["total_w"] + summed["combinational"]["total_w"]) * 1e3,
               "leakage_power_mw": (standard["leakage_w"] + summed["macros"]["leakage_w"]) * 1e3,
               "macro_power_mw": summed["macros"]["total_w"] * 1e3,
               "power_mw": (whole + summed["macros"]["total_w"]) * 1e3}
    misses = []
    comparison = {}
    if report is not None:
        rows = []
        for figure, value in figures.items():
            if figure not in report:
                fail(f"{arguments.report} has no figure {figure}")
            theirs = float(report[figure])
            difference = 100.0 * (value - theirs) / theirs if theirs else math.inf
            checked = figure in CHECKED_FIGURES
            comparison[figure] = {"breakdown": value, "sign_off": theirs, "difference_pct": difference}
            rows.append([figure, f"{value:.3f}", f"{theirs:.3f}", f"{difference:+.2f}%",
                         f"within {arguments.tolerance}%" if checked else "not checked"])
            if checked:
                print(f"power_breakdown: {figure} {value:.3f} here, {theirs:.3f} in the sign-off ({difference:+.2f}%)",
                      file=sys.stderr)
            if checked and not abs(difference) <= arguments.tolerance:
                misses.append(f"{figure} is {value:.3f} here and {theirs:.3f} in {arguments.report}")
        list_table("This breakdown against the sign-off's figures",
                   ["Figure", "Breakdown", "Sign-off", "Difference", "Check"], rows)

    if arguments.json:
        summary = {
            "source": source, "power": arguments.power, "clock": arguments.clock, "report": arguments.report,
            "classes": {kind: {"cells": summed[kind]["count"], "internal_mw": summed[kind]["internal_w"] * 1e3,
                               "switching_mw": summed[kind]["switching_w"] * 1e3,
                               "leakage_mw": summed[kind]["leakage_w"] * 1e3, "total_mw": summed[kind]["total_w"] * 1e3,
                               "area_um2": summed[kind]["area"]} for kind in CLASSES + ["macros"]},
            "clock_network_mw": clock_network["total_w"] * 1e3, "standard_cells_mw": whole * 1e3,
            "standard_cell_area_um2": area_whole,
            "leakage_by_flavour_uw": {name: by_flavour[name][1] * 1e6 for name in flavours},
            "hold_cells": hold_summary, "register_arrival": arrival, "figures": figures, "sign_off": comparison}
        with open(arguments.json, "w") as handle:
            json.dump(summary, handle, indent=1)

    if holds and any(hold["class"] == "no early path" for hold in holds):
        misses.append(f"{sum(hold['class'] == 'no early path' for hold in holds)} hold cells lie on no early path")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"power_breakdown: clock network {clock_network['total_w'] * 1e3:.3f} mW, standard cells "
          f"{whole * 1e3:.3f} mW, area {area_whole:.2f} um2", file=sys.stderr)
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
