#!/usr/bin/env python3
"""Moves flip-flops behind the kit's clock gate onto the root clock with an enable, in a flat Yosys JSON netlist."""
import json
import sys


def main():
    source, target, clock = sys.argv[1:4]
    with open(source) as file:
        design = json.load(file)
    if len(design["modules"]) != 1:
        sys.exit("error: expected one flat module")
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    root = module["ports"][clock]["bits"]
    if len(root) != 1:
        sys.exit(f"error: clock {clock} is not one bit")
    root = root[0]

    # A gate is a latch that is open while the clock is low, and an AND of its output with the
    # clock. A flip-flop on the gated clock takes the latch's input at the rising edge, which is
    # what an enable on the root clock does when the enable comes from that clock's domain.
    latches = {}
    for name, cell in cells.items():
        if cell["type"] == "$dlatch":
            ports = cell["connections"]
            if ports["EN"] != [root] or int(cell["parameters"]["EN_POLARITY"], 2) != 0:
                sys.exit(f"error: latch {name} is not part of a clock gate")
            latches[ports["Q"][0]] = (name, ports["D"][0])

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == "$and" and len(cell["connections"]["Y"]) == 1:
            a, b = cell["connections"]["A"], cell["connections"]["B"]
            for clock_side, latch_side in ((a, b), (b, a)):
                if clock_side == [root] and latch_side[0] in latches:
                    gates[cell["connections"]["Y"][0]] = (name, latches[latch_side[0]])
    if len(gates) != len(latches):
        sys.exit(f"error: {len(latches)} latches but {len(gates)} clock gates")

    # gated clocks may drive only flip-flop clock pins
    gate_cells = {name for name, _ in gates.values()}
    for name, cell in cells.items():
        if name in gate_cells:
            continue
        for pin, bits in cell["connections"].items():
            if any(bit in gates for bit in bits) and (cell["type"] != "$dff" or pin != "CLK"):
                sys.exit(f"error: a gated clock reaches pin {pin} of {cell['type']} {name}")
    for name, bits in module["ports"].items():
        if any(bit in gates for bit in bits["bits"]):
            sys.exit(f"error: a gated clock reaches port {name}")

    moved = 0
    for name, cell in cells.items():
        if cell["type"] == "$dff" and cell["connections"]["CLK"][0] in gates:
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                sys.exit(f"error: {name} takes the falling edge")
            _, (_, enable) = gates[cell["connections"]["CLK"][0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = [root]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            moved += 1

    for gate, (latch, _) in gates.values():
        del cells[gate]
        del cells[latch]
    with open(target, "w") as file:
        json.dump(design, file)
    print(f"clock gates: {len(gates)}, flip-flops moved to enables: {moved}")


main()
