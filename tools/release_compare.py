#!/usr/bin/env python3
"""Summary of an eqcheck run between two releases' netlists, by RTL unit."""

import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import sys


class Miss(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error.strerror or error}")


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# RTL trees

def rtl_sources(folder):
    if not os.path.isdir(folder):
        raise Miss(f"no RTL folder {folder}")
    names = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
    if not names:
        raise Miss(f"no RTL files in {folder}")
    sources = {}
    for name in names:
        with open(os.path.join(folder, name), "rb") as handle:
            sources[name] = handle.read()
    return sources


MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(")


class Tree:
    def __init__(self, sources, top):
        self.file_of = {}
        bodies = {}
        for name, data in sources.items():
            text = COMMENT.sub("", data.decode("utf-8", "replace"))
            for match in MODULE.finditer(text):
                self.file_of[match.group(1)] = name
                bodies[match.group(1)] = match.group(2)
        if top not in bodies:
            raise Miss(f"no module {top} in the RTL")
        self.top = top
        self.children = {}
        self.wrapper = set()
        for module, body in bodies.items():
            found = {match.group(2): match.group(1) for match in INSTANCE.finditer(body)
                     if match.group(1) in bodies and match.group(1) != module}
            self.children[module] = found
            # Clock gates and macro shells hold one cell and no logic, so their cells count with the parent.
            if not found and not re.search(r"\balways(_ff|_comb|_latch)?\b", body):
                self.wrapper.add(module)

    def unit(self, name):
        """Instance path of the RTL unit that holds a netlist name, its module, and the rest."""
        parts = name.split(".")
        module = self.top
        unit_module = self.top
        unit_end = 0
        for index, part in enumerate(parts[:-1]):
            child = self.children.get(module, {}).get(re.sub(r"\[\d+\]$", "", part))
            if child is None:
                continue
            module = child
            if child not in self.wrapper:
                unit_module = child
                unit_end = index + 1
        unit = fold(".".join(parts[:unit_end])) if unit_end else "(top)"
        return unit, unit_module, ".".join(parts[unit_end:])


# eqcheck's names: register$cell:pin, or a port bit

def split_point(point):
    name, _, pin = point.partition(":")
    return re.sub(r"\$.*$", "", name), pin


# Libraries and netlists

CELL_TOKEN = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)"
                        r"|\b(ff|latch|statetable|memory)\s*\(|\b(clock_gating_integrated_cell)\b")


def read_libraries(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for match in CELL_TOKEN.finditer(read_text(path)):
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
                cells.setdefault(cell, {"outputs": set(), "inputs": set(), "kind": "logic"})
            elif match.group(1):
                pin = match.group(2)
            elif match.group(3) in ("input", "output") and cell and pin:
                cells[cell][match.group(3) + "s"].add(pin)
            elif match.group(4) == "memory" and cell:
                cells[cell]["kind"] = "macro"
            elif (match.group(4) or match.group(5)) and cell and cells[cell]["kind"] == "logic":
                cells[cell]["kind"] = "register"
    if not cells:
        raise Miss("no cells in the libraries")
    return cells


NETLIST_CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NETLIST_OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class Netlist:
    def __init__(self, path, cells):
        text = read_text(path)
        self.registers = {}
        self.points = {}
        drivers = {}
        for match in NETLIST_CELL.finditer(text):
            kind, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if kind in ("module", "input", "output", "wire"):
                continue
            if kind not in cells:
                raise Miss(f"{path}: cell {kind} of {name} is in no library")
            cell = cells[kind]
            pins = {pin: [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
                    for pin, nets in NETLIST_PIN.findall(body)}
            inputs = [net for pin, nets in pins.items() if pin in cell["inputs"] for net in nets]
            for pin, nets in pins.items():
                if pin in cell["outputs"]:
                    for net in nets:
                        drivers[net] = (name, cell["kind"], inputs)
            if cell["kind"] == "logic":
                continue
            if cell["kind"] == "register":
                self.registers[re.sub(r"\$.*$", "", name)] = name
            for pin, nets in pins.items():
                if pin in cell["inputs"]:
                    for bit, net in enumerate(nets):
                        self.points[f"{name}:{pin}" + (f"[{bit}]" if len(nets) > 1 else "")] = net
        if not self.registers:
            raise Miss(f"{path}: no registers found")
        for match in NETLIST_OUTPUT.finditer(text):
            if match.group(1):
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                for bit in range(low, high + 1):
                    name = f"{match.group(3)}[{bit}]"
                    self.points[name] = name
            else:
                self.points[match.group(3)] = match.group(3)
        self.drivers = drivers
        self.reach = {}

    def registers_behind(self, net):
        """Registers whose outputs reach a net through logic alone."""
        stack = [net]
        waiting = set()
        while stack:
            current = stack.pop()
            if current in self.reach:
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[1] != "logic":
                found = frozenset([re.sub(r"\$.*$", "", driver[0])]) if driver and driver[1] == "register" else frozenset()
                self.reach[current] = found
                continue
            pending = [source for source in driver[2] if source not in self.reach]
            if pending:
                if current in waiting:
                    raise Miss(f"a loop through logic at net {current}")
                waiting.add(current)
                stack.append(current)
                stack.extend(pending)
                continue
            result = set()
            for source in driver[2]:
                result |= self.reach[source]
            self.reach[current] = frozenset(result)
        return self.reach[net]


# Report and log

def load_report(path):
    text = read_text(path)
    try:
        report = json.loads(text)
    except ValueError as error:
        raise Miss(f"{path} is no JSON: {error}")
    for key in ("verdict", "exit_code", "reasons", "designs", "comparison", "counted", "resources", "libraries"):
        if key not in report:
            raise Miss(f"{path} has no {key}")
    if len(report["designs"]) != 2:
        raise Miss(f"{path} does not hold two designs")
    return report


LOG_UNMATCHED = re.compile(r"\[eqcheck\] diagnosis: registers without partner \(([^)]*)\): (.*?)(?: and (\d+) more)?$")


def read_log(path):
    verdict = None
    unmatched = {}
    for line in read_text(path).splitlines():
        if "] Verdict: " in line:
            verdict = line
        elif "registers without partner (" in line:
            match = LOG_UNMATCHED.search(line)
            if not match:
                raise Miss(f"{path}: line not read: {line[:120]}")
            unmatched[match.group(1)] = len(match.group(2).split(", ")) + int(match.group(3) or 0)
    if verdict is None:
        raise Miss(f"{path} has no verdict line")
    return verdict, unmatched


def group(points, tree, unit_modules):
    """Folded names by unit, each with the names it folds, from names or names with a pin."""
    units = collections.defaultdict(lambda: collections.defaultdict(list))
    for point in points:
        name, pin = split_point(point)
        unit, module, rest = tree.unit(name)
        unit_modules[unit].add(module)
        suffix = "" if pin in ("", "data", "D") else f":{pin}"
        units[unit][fold(rest) + suffix].append(rest + suffix)
    return units


def listing(folded):
    return ", ".join(members[0] if len(members) == 1 else f"{name} ({len(members)})"
                     for name, members in sorted(folded.items()))


def check_synthesis(sources, inputs_path):
    """The RTL read here must be the RTL that was synthesized."""
    digests = {}
    for line in read_text(inputs_path).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].endswith(".sv"):
            digests[os.path.basename(fields[1])] = fields[0]
    if not digests:
        raise Miss(f"{inputs_path} lists no RTL")
    for name, digest in digests.items():
        if name not in sources:
            raise Miss(f"{name} of {inputs_path} is not in the RTL folder")
        if hashlib.sha256(sources[name]).hexdigest() != digest:
            raise Miss(f"{name} differs from its synthesized copy in {inputs_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="eqcheck's working folder, with report.json, eqcheck.log and eqcheck.status")
    parser.add_argument("base_rtl", help="RTL folder of the earlier release")
    parser.add_argument("new_rtl", help="RTL folder of the later release")
    parser.add_argument("--inputs", nargs=2, metavar=("BASE", "NEW"),
                        help="inputs.sha256 of each synthesis, to check the RTL folders against")
    parser.add_argument("--report", help="report in place of WORK/report.json")
    parser.add_argument("--status", help="file with eqcheck's exit status, in place of WORK/eqcheck.status")
    parser.add_argument("--base", default="the base", help="name of the earlier release")
    parser.add_argument("--new", default="the working tree", help="name of the later release")
    parser.add_argument("--top", default="hce")
    args = parser.parse_args()

    try:
        summary = summarize(args)
    except Miss as miss:
        print(f"MISS: {miss}")
        return 1
    print("\n".join(summary))
    return 0


def summarize(args):
    out = [f"Release comparison of {args.top}: {args.base} against {args.new}", ""]

    # RTL files
    base_sources = rtl_sources(args.base_rtl)
    new_sources = rtl_sources(args.new_rtl)
    if args.inputs:
        check_synthesis(base_sources, args.inputs[0])
        check_synthesis(new_sources, args.inputs[1])
    identical = [name for name in base_sources if new_sources.get(name) == base_sources[name]]
    changed = [name for name in base_sources if name in new_sources and new_sources[name] != base_sources[name]]
    base_only = sorted(set(base_sources) - set(new_sources))
    new_only = sorted(set(new_sources) - set(base_sources))
    out.append("RTL files")
    out.append(f"  changed ({len(changed)}): {', '.join(changed) or 'none'}")
    out.append(f"  identical ({len(identical)}): {', '.join(identical) or 'none'}")
    out.append(f"  only in {args.base}: {', '.join(base_only) or 'none'}")
    out.append(f"  only in {args.new}: {', '.join(new_only) or 'none'}")
    out.append("")
    base_tree = Tree(base_sources, args.top)
    new_tree = Tree(new_sources, args.top)

    # eqcheck's run
    status_path = args.status or os.path.join(args.work, "eqcheck.status")
    status_text = read_text(status_path).strip()
    if not status_text.isdigit():
        raise Miss(f"{status_path} holds no exit status")
    status = int(status_text)
    if status > 2:
        raise Miss(f"eqcheck did not run to a verdict (exit {status}, see {args.work}/eqcheck.out)")
    report = load_report(args.report or os.path.join(args.work, "report.json"))
    verdict, log_unmatched = read_log(os.path.join(args.work, "eqcheck.log"))
    if report["exit_code"] != status:
        raise Miss(f"the report gives exit {report['exit_code']}, eqcheck ended with {status}")
    reasons = [reason.get("code") for reason in report["reasons"]]
    if status == 2 and reasons != ["unmatched-registers"]:
        raise Miss(f"eqcheck ended without an answer for another reason: {', '.join(map(str, reasons))}")
    diagnosis = report.get("diagnosis")
    if status != 0:
        if not isinstance(diagnosis, dict):
            raise Miss("the report has no diagnosis")
        for key in ("failing", "unmatched", "notes", "failing_found", "undecided"):
            if key not in diagnosis:
                raise Miss(f"the report's diagnosis has no {key}")
    else:
        diagnosis = {"failing": [], "unmatched": [], "notes": [], "failing_found": 0, "undecided": 0}
    in_full = [note for note in diagnosis["notes"] if "not compared in full" in note]
    if status == 2 and not (in_full and in_full[0].split()[0].isdigit()):
        raise Miss("the report gives no count of points not compared in full")
    not_in_full = int(in_full[0].split()[0]) if in_full else 0
    resources = report["resources"]
    out.append("eqcheck")
    out.append(f"  {verdict}")
    out.append(f"  exit status {status}, {resources.get('wall_s', 0):.0f} s, {resources.get('cpu_s', 0):.0f} s of CPU, "
               f"{resources.get('peak_rss_mb')} MB, {resources.get('hardware_threads')} threads")
    out.append("")

    # Netlists as compared
    cells = read_libraries(report["libraries"]["liberty"])
    golden, candidate = report["designs"]
    base_net = Netlist(os.path.join(args.work, golden["inputs"][0]), cells)
    new_net = Netlist(os.path.join(args.work, candidate["inputs"][0]), cells)
    if len(base_net.points) != golden["compare_points"]["collected"] \
            or len(new_net.points) != candidate["compare_points"]["collected"]:
        raise Miss(f"the netlists give {len(base_net.points)} and {len(new_net.points)} compare points, "
                   f"eqcheck {golden['compare_points']['collected']} and {candidate['compare_points']['collected']}")
    base_regs = set(base_net.registers) - set(new_net.registers)
    new_regs = set(new_net.registers) - set(base_net.registers)

    # Points that rest on a register of one release only, by our own count
    common = set(base_net.points) & set(new_net.points)
    resting = {point for point in common
               if base_net.registers_behind(base_net.points[point]) & base_regs
               or new_net.registers_behind(new_net.points[point]) & new_regs}
    one_sided = len(base_net.points) + len(new_net.points) - 2 * len(common)

    # Counts given by eqcheck
    comparison = report["comparison"]
    counted = report["counted"]
    failing = diagnosis["failing"]
    out.append("Counts given by eqcheck")
    rows = [
        ("compare points", f"{golden['compare_points']['collected']} in {args.base}, "
                           f"{candidate['compare_points']['collected']} in {args.new}"),
        ("points compared", f"{comparison['compare_points_compared']} (comparison {comparison['sat_result']})"),
        ("points equal", "not given" if comparison["sat_result"] == "not-run"
                         else str(comparison["compare_points_compared"] - comparison["differences_found"])),
        ("points differing", f"{diagnosis['failing_found']} found by the diagnosis, {len(failing)} of them named; "
                             f"{comparison['differences_found']} by the comparison"),
        ("points undecided", f"{diagnosis['undecided']} by the diagnosis"),
        ("not compared in full", f"{not_in_full}, none of them named"),
        ("outputs compared", str(counted["outputs_compared"])),
        ("macro pins compared", str(counted["box_pins_compared"])),
        ("registers", f"{counted['stores'][0]} in {args.base}, {counted['stores'][1]} in {args.new}"),
    ]
    for label, value in rows:
        out.append(f"  {label:<22} {value}")
    for note in diagnosis["notes"]:
        if note not in in_full:
            out.append(f"  note: {note}")
    out.append("")

    # By unit
    by_name = [entry for entry in failing if split_point(entry["golden"]) == split_point(entry["candidate"])]
    by_behaviour = [entry for entry in failing if split_point(entry["golden"]) != split_point(entry["candidate"])]
    unit_modules = collections.defaultdict(set)
    differ = group([entry["golden"] for entry in by_name], base_tree, unit_modules)
    base_units = group(base_regs, base_tree, unit_modules)
    new_units = group(new_regs, new_tree, unit_modules)
    resting_units = group(resting, base_tree, unit_modules)

    out.append("By unit: registers and outputs whose functions differ, registers of one release only,")
    out.append("and the points that rest on those registers (our count from the netlists)")
    unchanged_units = []
    unchanged_resting = []
    for unit in sorted(set(differ) | set(base_units) | set(new_units) | set(resting_units)):
        modules = unit_modules[unit]
        files = sorted({tree.file_of[module] for tree in (base_tree, new_tree) for module in modules
                        if module in tree.file_of})
        state = "changed" if set(files) & set(changed + base_only + new_only) else "unchanged"
        out.append(f"{unit}  ({', '.join(sorted(modules))} in {', '.join(files)}, {state})")
        if unit in differ:
            out.append(f"  differ: {listing(differ[unit])}")
        if unit in base_units:
            out.append(f"  only in {args.base}: {listing(base_units[unit])}")
        if unit in new_units:
            out.append(f"  only in {args.new}: {listing(new_units[unit])}")
        if unit in resting_units:
            count = sum(len(members) for members in resting_units[unit].values())
            out.append(f"  rest on them: {plural(count, 'point')}: {listing(resting_units[unit])}")
        if state == "unchanged":
            if unit in differ or unit in base_units or unit in new_units:
                unchanged_units.append(unit)
            else:
                unchanged_resting.append(unit)
    out.append("")

    unlike_units = set()
    if by_behaviour:
        out.append(f"Points that eqcheck paired by behaviour with a register of another name ({len(by_behaviour)})")
        pairs = collections.defaultdict(list)
        for entry in by_behaviour:
            golden_name, pin = split_point(entry["golden"])
            candidate_name, _ = split_point(entry["candidate"])
            suffix = "" if pin in ("", "data") else f":{pin}"
            folded = f"{fold(golden_name)}{suffix} with {fold(candidate_name)}"
            pairs[folded].append(f"{golden_name}{suffix} with {candidate_name}")
            for tree, name in ((base_tree, golden_name), (new_tree, candidate_name)):
                unit, module, _ = tree.unit(name)
                if tree.file_of.get(module) in identical:
                    unlike_units.add(unit)
        for folded, members in sorted(pairs.items()):
            out.append(f"  {members[0]}" if len(members) == 1 else f"  {folded} ({len(members)})")
        out.append("")

    # Registers without partner, ours against eqcheck's
    listed = diagnosis["unmatched"]
    golden_listed = sum(1 for entry in listed if entry["design"] == "golden")
    out.append("Registers without partner")
    out.append(f"  without namesake: {len(base_regs)} in {args.base}, {len(new_regs)} in {args.new}, "
               f"{len(base_regs) + len(new_regs)} in all")
    out.append(f"  by eqcheck's log: " + (", ".join(f"{count} {kind}" for kind, count in log_unmatched.items()) or "none")
               + f", {sum(log_unmatched.values())} in all")
    out.append(f"  named in the report: {golden_listed} of {args.base}, {len(listed) - golden_listed} of {args.new}")
    stray = collections.defaultdict(list)
    for entry in listed:
        name = re.sub(r"\$.*$", "", entry["register"])
        if name not in base_regs | new_regs:
            stray[fold(name)].append(name)
    if stray:
        out.append(f"  named by eqcheck though both releases hold them: {listing(stray)}")
    out.append(f"  points that rest on them, our count: {len(resting)} points of both releases and {one_sided} points "
               f"of the registers themselves, {len(resting) + one_sided} in all; eqcheck counts {not_in_full}")
    out.append("")

    out.append("Units of unchanged RTL files with differing points or registers of one release only: "
               + (", ".join(unchanged_units) or "none"))
    out.append("Units of unchanged RTL files with points that rest on registers of one release only: "
               + (", ".join(unchanged_resting) or "none"))
    out.append("Units of unchanged RTL files in pairs of registers of other names: "
               + (", ".join(sorted(unlike_units)) or "none"))
    out.append(f"release-compare: eqcheck exit {status} ({report['verdict']}); "
               f"{plural(len(by_name), 'named point')} differ in {plural(len(differ), 'unit')}, and "
               f"{len(by_behaviour)} pair registers of other names; "
               f"registers of one release only lie in {plural(len(set(base_units) | set(new_units)), 'unit')}")
    return out


if __name__ == "__main__":
    sys.exit(main())
