#!/usr/bin/env python3
"""Holds the hand-off netlist, Liberty views and abstract to one set of ports and to the pin rules, and writes
the top netlist that the top-level timing session reads."""

import argparse
import re
import sys

EDGES = {"south": ("M5", "M7"), "west": ("M4", "M6")}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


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
            elif edge is None:
                sys.exit("handoff_check: %s lists %s before any edge line" % (path, line))
            else:
                order[edge].append(line)
    return order


def read_netlist(path, module):
    """Ports of the module in order, as (name, direction, msb, lsb); msb is None for a scalar."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*module\s+%s\s*\((.*?)\);(.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        sys.exit("handoff_check: no module %s in %s" % (module, path))
    names = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                           match.group(2), re.M):
        declared[name] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
    ports = []
    for name in names:
        if name not in declared:
            sys.exit("handoff_check: port %s of %s has no direction in %s" % (name, module, path))
        ports.append((name,) + declared[name])
    return ports


def bits(ports):
    found = {}
    for name, kind, msb, lsb in ports:
        if msb is None:
            found[name] = kind
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                found["%s[%d]" % (name, index)] = kind
    return found


def read_liberty(path, cell):
    """Pin directions of the cell, whose buses list each member as a pin; None if the cell is missing."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        return None
    pins = {}
    for pin, body in re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{(.*?)^\s*\}", text[match.end():], re.S | re.M):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
        pins[pin] = direction.group(1) if direction else None
    return pins


def read_lef(path, macro):
    """Size and signal pins of the macro: {name: (direction, [(layer, x1, y1, x2, y2)])}."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        return None, {}
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    size = (float(size.group(1)), float(size.group(2))) if size else None
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 5 and words[0] == "RECT" and layer:
                shapes.append((layer,) + tuple(float(value) for value in words[1:5]))
        pins[name] = (direction.group(1).lower() if direction else None, shapes)
    return size, pins


def check_pins(pins, size, order, settings, misses):
    width, height = size
    share = float(settings["HCE_INGRESS_SHARE"])
    split = share * width
    rows = {
        "south": [[name for name in order.get("south", []) if name.startswith("ig")],
                  [name for name in order.get("south", []) if not name.startswith("ig")]],
        "west": [order.get("west", [])],
    }
    for edge, groups in rows.items():
        for group in groups:
            previous = None
            for index, name in enumerate(group):
                if name not in pins:
                    continue
                shapes = pins[name][1]
                if not shapes:
                    misses.append("pin %s has no shape in the abstract" % name)
                    continue
                layer = EDGES[edge][index % 2]
                for shape_layer, x1, y1, x2, y2 in shapes:
                    on_edge = y1 <= 1e-6 if edge == "south" else x1 <= 1e-6
                    if not on_edge:
                        misses.append("pin %s is not on the %s edge (%.3f %.3f %.3f %.3f)"
                                      % (name, edge, x1, y1, x2, y2))
                    if shape_layer != layer:
                        misses.append("pin %s is on %s, not %s" % (name, shape_layer, layer))
                    if x2 >= width - 1e-6 or y2 >= height - 1e-6:
                        misses.append("pin %s reaches the north or east edge" % name)
                along = min(shape[1] if edge == "south" else shape[2] for shape in shapes)
                if edge == "south":
                    ingress = name.startswith("ig")
                    if ingress and along > split or not ingress and along < split:
                        misses.append("pin %s at x = %.3f is on the wrong side of the ingress share (%.3f um)"
                                      % (name, along, split))
                if previous is not None and along <= previous[1]:
                    misses.append("pin %s is out of order after %s" % (name, previous[0]))
                previous = (name, along)


def write_top(path, module, top, ports):
    lines = ["module %s (%s);" % (top, ", ".join(name for name, _, _, _ in ports))]
    for name, kind, msb, lsb in ports:
        lines.append("  %s %s%s;" % (kind, "" if msb is None else "[%d:%d] " % (msb, lsb), name))
    lines.append("  %s u_%s (%s);" % (module, module, ", ".join(".%s(%s)" % (name, name) for name, _, _, _ in ports)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--module", default="hce")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top", default="hce_top")
    arguments = parser.parse_args()

    misses = []
    ports = read_netlist(arguments.netlist, arguments.module)
    netlist = bits(ports)
    order = read_pin_order(arguments.pin_order)
    listed = [name for names in order.values() for name in names]
    for name in sorted(set(netlist) - set(listed)):
        misses.append("port %s of the netlist is not in the pin order" % name)
    for name in sorted(set(listed) - set(netlist)):
        misses.append("pin %s of the pin order is not a port of the netlist" % name)

    for path in arguments.lib:
        pins = read_liberty(path, arguments.module)
        if pins is None:
            misses.append("%s has no cell %s" % (path, arguments.module))
            continue
        for name in sorted(netlist):
            if name not in pins:
                misses.append("port %s of the netlist is missing from %s" % (name, path))
            elif pins[name] != netlist[name]:
                misses.append("port %s is an %s in %s, an %s in the netlist" % (name, pins[name], path, netlist[name]))
        for name in sorted(set(pins) - set(netlist) - {"VDD", "VSS"}):
            misses.append("pin %s of %s is not a port of the netlist" % (name, path))

    size, pins = read_lef(arguments.lef, arguments.module)
    if size is None:
        misses.append("%s has no macro %s with a size" % (arguments.lef, arguments.module))
    else:
        for name in sorted(netlist):
            if name not in pins:
                misses.append("port %s of the netlist is missing from %s" % (name, arguments.lef))
            elif pins[name][0] != netlist[name]:
                misses.append("pin %s is an %s in %s, an %s in the netlist" % (name, pins[name][0], arguments.lef,
                                                                            netlist[name]))
        for name in sorted(set(pins) - set(netlist)):
            misses.append("pin %s of %s is not a port of the netlist" % (name, arguments.lef))
        check_pins(pins, size, order, read_settings(arguments.config), misses)

    for miss in misses:
        print("MISS: %s" % miss)
    print("handoff_check: %d ports (%d bits), %d views, abstract %s x %s um, %d pins; %d misses"
          % (len(ports), len(netlist), len(arguments.lib), size[0] if size else "-", size[1] if size else "-",
             len(pins), len(misses)))
    if misses:
        sys.exit(1)
    if arguments.top_netlist:
        write_top(arguments.top_netlist, arguments.module, arguments.top, ports)


if __name__ == "__main__":
    main()
