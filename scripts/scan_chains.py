#!/usr/bin/env python3
"""Scan chains of a flat hce or hce_c8 netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$")


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), net aliases from assign statements, and module names."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = {}
    aliases = {}
    modules = []
    for statement in text.split(";"):
        statement = statement.strip()
        if match := re.match(r"module\s+(\w+)", statement):
            modules.append(match.group(1))
        if not statement or statement.split()[0] in ("module", "input", "output", "wire", "inout"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = INSTANCE.match(statement)
        if match:
            master, name, body = match.groups()
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
            cells[name.strip()] = (master, pins)
    return cells, aliases, modules


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace(cells, aliases, chains):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[resolve(net, aliases)] = (name, pin)
    scan_inputs = {resolve(f"scan_in[{index}]", aliases): index for index in range(chains)}

    results = []
    for chain in range(chains):
        members = []
        inversions = 0
        fault = None
        net = resolve(f"scan_out[{chain}]", aliases)
        visited = set()
        while True:
            if net in scan_inputs:
                if scan_inputs[net] != chain:
                    fault = f"starts at scan_in[{scan_inputs[net]}]"
                break
            if net not in drivers:
                fault = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            if name in visited:
                fault = f"loops at {name}"
                break
            visited.add(name)
            master, pins = cells[name]
            if SCAN_CELL.match(master) and pin == "QN":
                members.append(name)
                inversions += 1
                net = resolve(pins.get("SI", ""), aliases)
            elif BUFFER.match(master):
                net = resolve(pins.get("A", ""), aliases)
            elif INVERTER.match(master):
                inversions += 1
                net = resolve(pins.get("A", ""), aliases)
            else:
                fault = f"reaches {master} {name}"
                break
        members.reverse()
        results.append({"chain": chain, "cells": members, "inversions": inversions, "fault": fault})
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--top", help="module that the netlist must hold")
    parser.add_argument("--plusargs", help="write each chain's length and inversions here for the shift run")
    args = parser.parse_args()

    cells, aliases, modules = read_netlist(args.netlist)
    scan_cells = {name for name, (master, _) in cells.items() if SCAN_CELL.match(master)}
    results = trace(cells, aliases, args.chains)

    misses = []
    if args.top and args.top not in modules:
        misses.append(f"no module {args.top}, only {', '.join(modules) or 'none'}")
    owner = {}
    print(f"{'chain':>5} {'cells':>6} {'inversions':>10}  first cell")
    for result in results:
        chain = result["chain"]
        first = result["cells"][0] if result["cells"] else "-"
        print(f"{chain:>5} {len(result['cells']):>6} {result['inversions']:>10}  {first}")
        if result["fault"]:
            misses.append(f"chain {chain} {result['fault']} after {len(result['cells'])} cells back from scan_out")
        for name in result["cells"]:
            if name in owner:
                misses.append(f"{name} is on chains {owner[name]} and {chain}")
            owner[name] = chain

    outside = scan_cells - set(owner)
    if outside:
        misses.append(f"{len(outside)} scan cells are on no chain, such as {sorted(outside)[0]}")
    print(f"{len(scan_cells)} scan cells, {len(owner)} on {args.chains} chains")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for result in results:
                handle.write(f"+chain_length_{result['chain']}={len(result['cells'])}\n")
                handle.write(f"+chain_inversions_{result['chain']}={result['inversions']}\n")

    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"scan chains: {len(misses)} faults in {args.netlist}")
        return 1
    print("scan chains: every scan cell is on exactly one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
