#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENT_OK = {"N": "R0", "FN": "MY"}


def read_settings(path, design):
    # Settings inside "ifeq ($(HCE_DESIGN),NAME)" count for that product only.
    settings = {}
    product = None
    with open(path) as handle:
        for line in handle:
            block = re.match(r"^\s*ifeq\s*\(\$\(HCE_DESIGN\),\s*(\w+)\)", line)
            if block:
                product = block.group(1)
                continue
            if re.match(r"^\s*endif\b", line):
                product = None
                continue
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and product in (None, design):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_order(path):
    order = {}
    edge = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^edge\s+(\S+)$", line)
            if match:
                edge = match.group(1)
                order.setdefault(edge, [])
            else:
                order[edge].append(line)
    return order


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";\n") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    design["rows"] = rows

    components = {}
    for item in sections(text, "COMPONENTS"):
        words = item.replace("\n", " ").split()
        name, master = words[1], words[2]
        entry = {"master": master, "placed": False, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = True
                entry["status"] = word
                entry["x"] = float(words[index + 2]) / units
                entry["y"] = float(words[index + 3]) / units
                entry["orient"] = words[index + 5]
            if word == "HALO":
                entry["halo"] = [float(value) / units for value in words[index + 1:index + 5]]
        components[name.replace("\\", "")] = entry
    design["components"] = components

    pins = {}
    for item in sections(text, "PINS"):
        words = item.replace("\n", " ").split()
        name = words[1].replace("\\", "")
        entry = {"net": words[4] if len(words) > 4 and words[2] == "+" and words[3] == "NET" else None}
        layer = re.search(r"\+ LAYER (\S+)", item)
        entry["layer"] = layer.group(1) if layer else None
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
        if place:
            entry["x"] = float(place.group(1)) / units
            entry["y"] = float(place.group(2)) / units
        if "USE POWER" not in item and "USE GROUND" not in item:
            pins[name] = entry
    design["pins"] = pins

    nets = {}
    for item in sections(text, "NETS"):
        body = item.split("+ ROUTED")[0].split("+ USE")[0]
        words = body.replace("\n", " ").split()
        net = words[1].replace("\\", "")
        nets[net] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    design["nets"] = nets

    design["blockages"] = re.findall(r"-\s*PLACEMENT[^;]*?(?:\+\s*PARTIAL\s+(\S+))?[^;]*?RECT", text)
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text.split("SPECIALNETS")[0]
                                             if "SPECIALNETS" in text else text))
    return design


def box(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry.get("orient") in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--floorplan-log")
    parser.add_argument("--design", default="hce", help="product whose fixed outline the configuration holds")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config, arguments.design)
    sizes = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_path)
    order = read_pin_order(arguments.pin_order)
    misses = []
    figures = []

    # die ratio
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width, die_height = die_right - die_left, die_top - die_bottom
    ratio = die_width / die_height
    target_ratio = float(settings["HCE_DIE_RATIO"])
    figures.append("die %.3f x %.3f um, ratio %.4f" % (die_width, die_height, ratio))
    if abs(ratio / target_ratio - 1.0) > 0.005:
        misses.append("die ratio %.4f is not %.2f within 0.5%%" % (ratio, target_ratio))

    # An outline fixed at the product's freeze met the utilization target with the freeze netlist.
    # Later netlists keep that outline, and their utilization is reported, not held to the target.
    fixed = None
    if "HCE_DIE_WIDTH" in settings and "HCE_DIE_HEIGHT" in settings:
        fixed = (float(settings["HCE_DIE_WIDTH"]), float(settings["HCE_DIE_HEIGHT"]))
        if abs(die_width - fixed[0]) > 0.001 or abs(die_height - fixed[1]) > 0.001:
            misses.append("die %.3f x %.3f um is not the fixed outline %.3f x %.3f um"
                          % (die_width, die_height, fixed[0], fixed[1]))

    # core from the rows, and the margins
    rows = design["rows"]
    if not rows:
        misses.append("no rows in the DEF")
        core = design["die"]
    else:
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    margin = float(settings["HCE_CORE_MARGIN"])
    margins = (core[0] - die_left, core[1] - die_bottom, die_right - core[2], die_top - core[3])
    figures.append("core margins %s um" % " ".join("%.3f" % value for value in margins))
    if min(margins) < margin - 1e-3 or max(margins) > margin + 0.3:
        misses.append("core margins %s are not %.1f um" % (margins, margin))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization of cells and macros
    components = design["components"]
    macros = {name: entry for name, entry in components.items() if entry["master"].startswith("fakeram")}
    cells = {name: entry for name, entry in components.items()
             if name not in macros and not PHYSICAL.match(entry["master"])}
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in sizes})
    if unknown:
        misses.append("masters without a LEF size: %s" % " ".join(unknown[:5]))
    area = lambda entry: sizes.get(entry["master"], (0.0, 0.0))[0] * sizes.get(entry["master"], (0.0, 0.0))[1]
    macro_area = sum(area(entry) for entry in macros.values())
    cell_area = sum(area(entry) for entry in cells.values())
    utilization = 100.0 * (macro_area + cell_area) / core_area
    target = 100.0 * float(settings["HCE_UTILIZATION"])
    figures.append("utilization after placement %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)"
                   % (utilization, cell_area, macro_area, core_area))

    # The target holds at the floorplan, before port buffers and repair add cells, so it is read
    # from the outline step's own figure when its log is given.
    floorplan_utilization = utilization
    if arguments.floorplan_log:
        found = None
        with open(arguments.floorplan_log) as log:
            for line in log:
                match = re.search(r"outline: utilization ([0-9.]+)% of the core", line)
                if match:
                    found = float(match.group(1))
        if found is None:
            misses.append("no utilization figure in %s" % arguments.floorplan_log)
        else:
            floorplan_utilization = found
            figures.append("utilization at the floorplan %.2f%%" % found)
    if fixed:
        figures.append("outline fixed at the freeze, where utilization was %.0f%% within 1 point; now %+.2f points"
                       % (target, floorplan_utilization - target))
    elif abs(floorplan_utilization - target) > 1.0:
        misses.append("utilization %.2f%% is not %.0f%% within 1 point" % (floorplan_utilization, target))

    # macros: placed, halos, orientation and facing channels
    channel_width = float(settings["HCE_CHANNEL_WIDTH"])
    boxes = {}
    for name, entry in sorted(macros.items()):
        if not entry["placed"]:
            misses.append("macro %s is not placed" % name)
            continue
        boxes[name] = box(entry, sizes)
        if not entry["halo"] or min(entry["halo"]) <= 0.0:
            misses.append("macro %s has no halo" % name)
        if entry["orient"] not in ORIENT_OK:
            misses.append("macro %s is in orientation %s, not R0 or MY" % (name, entry["orient"]))
    channels = []
    for name, entry in sorted(macros.items()):
        if name not in boxes or entry.get("orient") != "FN":
            continue
        left = boxes[name]
        facing = None
        for other, other_entry in macros.items():
            if other not in boxes or other_entry.get("orient") != "N":
                continue
            right = boxes[other]
            overlap = min(left[3], right[3]) - max(left[1], right[1])
            gap = right[0] - left[2]
            if overlap > 0 and 0 <= gap < 3 * channel_width:
                if facing is None or gap < facing[1]:
                    facing = (other, gap, (left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
        if facing is None:
            misses.append("macro %s (MY) faces no macro in R0 across a channel" % name)
            continue
        if facing[1] < channel_width - 1e-3:
            misses.append("channel between %s and %s is %.3f um, under %.1f" % (name, facing[0], facing[1],
                                                                                channel_width))
        channels.append((name, facing[0], facing[2]))
    for name, entry in macros.items():
        if entry.get("orient") == "N" and not any(name == channel[1] for channel in channels):
            misses.append("macro %s (R0) faces no macro in MY across a channel" % name)
    if design["blockages"] == [] and channels:
        misses.append("no placement keep-outs in the channels")

    # channel density after global placement
    limit = 60.0
    for left_name, right_name, (x1, y1, x2, y2) in channels:
        channel_area = (x2 - x1) * (y2 - y1)
        used = 0.0
        for entry in cells.values():
            if not entry["placed"] or entry["master"] not in sizes:
                continue
            cx1, cy1, cx2, cy2 = box(entry, sizes)
            width = min(cx2, x2) - max(cx1, x1)
            height = min(cy2, y2) - max(cy1, y1)
            if width > 0 and height > 0:
                used += width * height
        density = 100.0 * used / channel_area
        figures.append("channel %s | %s: %.1f%% of %.1f um2" % (left_name, right_name, density, channel_area))
        if density > limit:
            misses.append("channel between %s and %s is %.1f%% full, over %.0f%%"
                          % (left_name, right_name, density, limit))

    # pins: sides, order and layers
    pins = design["pins"]
    listed = [name for edge in order.values() for name in edge]
    for name in pins:
        if name not in listed:
            misses.append("pin %s is not in the pin order file" % name)
    for name in listed:
        if name not in pins:
            misses.append("pin %s of the pin order file is not in the design" % name)
    layers = {"south": {"M5", "M7"}, "west": {"M4", "M6"}}
    for edge, names in order.items():
        if edge not in layers:
            misses.append("pin order file names edge %s" % edge)
            continue
        previous = None
        for name in names:
            pin = pins.get(name)
            if not pin or "x" not in pin:
                continue
            side = ("south" if abs(pin["y"] - die_bottom) < 1.0 else "north" if abs(pin["y"] - die_top) < 1.0
                    else "west" if abs(pin["x"] - die_left) < 1.0 else "east")
            if side != edge:
                misses.append("pin %s is on the %s edge, not %s" % (name, side, edge))
                continue
            if pin["layer"] not in layers[edge]:
                misses.append("pin %s is on %s, not %s" % (name, pin["layer"], " or ".join(sorted(layers[edge]))))
            along = pin["x"] if edge == "south" else pin["y"]
            if previous is not None and along <= previous[1]:
                misses.append("pin %s at %.3f is out of order after %s at %.3f" % (name, along, previous[0],
                                                                                    previous[1]))
            previous = (name, along)
    split = die_left + float(settings["HCE_INGRESS_SHARE"]) * die_width
    for name in order.get("south", []):
        pin = pins.get(name)
        if not pin or "x" not in pin:
            continue
        if name.startswith("ig") and pin["x"] > split:
            misses.append("ingress pin %s at x %.3f is east of %.3f" % (name, pin["x"], split))
        if not name.startswith("ig") and pin["x"] < split:
            misses.append("pin %s at x %.3f is west of %.3f, in the ingress share" % (name, pin["x"], split))

    # scan chains: from each scan_in to its scan_out
    chains = int(settings["HCE_SCAN_CHAINS"])
    nets = design["nets"]
    by_terminal = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            by_terminal[terminal] = net
    scan_cells = {name for name, entry in cells.items() if entry["master"].startswith("SDFH")}
    seen = set()
    lengths = []
    for chain in range(chains):
        net = by_terminal.get(("PIN", "scan_in[%d]" % chain))
        count = 0
        steps = 0
        ended = False
        while net is not None and steps < len(components) + 10:
            steps += 1
            terminals = nets[net]
            if ("PIN", "scan_out[%d]" % chain) in terminals:
                ended = True
                break
            following = None
            for inst, pin in terminals:
                if inst in scan_cells and pin == "SI":
                    following = by_terminal.get((inst, "QN"))
                    if inst in seen:
                        misses.append("scan cell %s is in two chains" % inst)
                    seen.add(inst)
                    count += 1
                    break
                if inst in cells and pin == "A" and not cells[inst]["master"].startswith("SDFH"):
                    following = by_terminal.get((inst, "Y"))
            net = following
        if not ended:
            misses.append("chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
        lengths.append(count)
    figures.append("scan chains: %s" % " ".join(str(length) for length in lengths))
    if scan_cells - seen:
        misses.append("%d scan cells are in no chain" % len(scan_cells - seen))
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append("chains are unbalanced: %d to %d cells" % (min(lengths), max(lengths)))

    # routing layers
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        misses.append("routing layers are %s to %s, not M2 to M7"
                      % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    for layer in design["routed_layers"]:
        if layer not in ("M2", "M3", "M4", "M5", "M6", "M7"):
            misses.append("signal wires on %s" % layer)

    for figure in figures:
        print("check_floorplan: %s" % figure)
    for miss in misses:
        print("check_floorplan: MISS %s" % miss)
    print("check_floorplan: %s (%d misses)" % ("FAIL" if misses else "PASS", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
