#!/usr/bin/env python3
"""Copy of the flat netlist in which every lookup that reads one bank returns some cycles late."""

import argparse
import re
import sys

LOOKUP = "{hierarchy}u_front.u_lookup.g_pipe[{pipe}]"
CELL = "_ASAP7_75t_R"


def flop(text, name):
    """Instance, output pin, output net and clock net of the one flip-flop whose name starts with name."""
    pattern = r"^\s*\w+\s+(\\" + re.escape(name) + r"(?:\$\S*)?)\s+\(([^;]*);"
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        raise LookupError(f"{len(found)} cells named {name}")
    instance, pins = found[0]
    output = re.search(r"\.(QN?)\s*\(\s*([^()\s]+)\s*\)", pins)
    clock = re.search(r"\.CLK\s*\(\s*([^()\s]+)\s*\)", pins)
    if not output or not clock:
        raise LookupError(f"{instance} has no Q, QN or CLK pin")
    return instance, output.group(1), output.group(2), clock.group(1)


class Cells:
    def __init__(self, prefix):
        self.prefix = prefix
        self.wires = []
        self.lines = []
        self.count = 0

    def net(self, name):
        net = f"{self.prefix}_{name}"
        self.wires.append(net)
        return net

    def gate(self, cell, output, **inputs):
        pins = "".join(f".{pin}({net}), " for pin, net in inputs.items())
        pin = "QN" if cell.startswith("DFF") else "Y"
        self.lines.append(f" {cell}{CELL} {self.prefix}_cell{self.count} ({pins}.{pin}({output}));")
        self.count += 1
        return output


def late_pipe(text, hierarchy, pipe, bank, cycles, cells):
    lookup = LOOKUP.format(hierarchy=hierarchy, pipe=pipe)
    stages = sorted({int(stage) for stage in re.findall(re.escape(lookup) + r"\.g_delay\[(\d+)\]", text)})
    if not stages:
        raise LookupError(f"no delay stages in {lookup}")
    last = f"{lookup}.g_delay[{stages[-1]}]"

    # true value of a register bit, from Q or through an inverter from QN
    def value(name, tag):
        _, pin, net, _ = flop(text, name)
        if pin == "Q":
            return net
        return cells.gate("INVx1", cells.net(tag), A=net)

    matches = []
    for side in "ab":
        bits = []
        for bit in range(3):
            true = value(f"{last}.stage_bank_{side}[{bit}]", f"bank_{side}{bit}")
            if (bank >> bit) & 1:
                bits.append(true)
            else:
                bits.append(cells.gate("INVx1", cells.net(f"bank_{side}{bit}_low"), A=true))
        matches.append(cells.gate("AND3x1", cells.net(f"in_bank_{side}"), A=bits[0], B=bits[1], C=bits[2]))
    late = cells.gate("OR2x2", cells.net("late"), A=matches[0], B=matches[1])
    early = cells.gate("INVx1", cells.net("early"), A=late)

    # The return valid flop drives a new net, and its old net now carries the delayed valid. Only
    # the valid waits, because the bank's read register, the last delay stage and the return
    # register keep their values until the next lookup, which is enough with one frame in flight.
    instance, pin, old_net, clock = flop(text, f"{lookup}.return_valid")
    raw = cells.net("return_raw")
    text, count = re.subn(r"(" + re.escape(instance) + r"\s*\([^;]*\." + pin + r"\s*\(\s*)" + re.escape(old_net) + r"(\s*\))",
                          lambda match: match.group(1) + raw + match.group(2), text, count=1)
    if count != 1:
        raise LookupError(f"pin {pin} of {instance} not found")
    valid = raw if pin == "Q" else cells.gate("INVx1", cells.net("return_valid"), A=raw)
    now = cells.gate("AND2x2", cells.net("now"), A=valid, B=early)
    held = cells.gate("AND2x2", cells.net("held0"), A=valid, B=late)
    for step in range(1, cycles + 1):
        held_low = cells.gate("DFFHQNx1", cells.net(f"held{step}_low"), D=held, CLK=clock)
        held = cells.gate("INVx1", cells.net(f"held{step}"), A=held_low)
    delayed = cells.gate("OR2x2", cells.net("delayed"), A=now, B=held)
    if pin == "Q":
        cells.gate("BUFx2", old_net, A=delayed)
    else:
        cells.gate("INVx1", old_net, A=delayed)
    print(f"pipe {pipe}: {instance} {pin} now waits {cycles} cycle{'s' if cycles > 1 else ''} after lookups that read bank {bank}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bank", type=int, required=True)
    parser.add_argument("--cycles", type=int, default=1)
    parser.add_argument("--hierarchy", default="", help="instances between the top and hce's own units, such as u_hce.")
    parser.add_argument("--top", help="module that the netlist must hold")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if len(re.findall(r"^endmodule", text, re.MULTILINE)) != 1:
        print(f"{args.netlist} is not one flat module")
        return 1
    module = re.search(r"^module\s+(\w+)", text, re.MULTILINE)
    if args.top and (not module or module.group(1) != args.top):
        print(f"{args.netlist} holds no module {args.top}")
        return 1

    wires = []
    lines = []
    try:
        for pipe in range(2):
            cells = Cells(f"late_bank{args.bank}_pipe{pipe}")
            text = late_pipe(text, args.hierarchy, pipe, args.bank, args.cycles, cells)
            wires += cells.wires
            lines += cells.lines
    except LookupError as error:
        print(f"{args.netlist}: {error}")
        return 1

    header = re.search(r"^module\s+\w+\s*\([^;]*\);\n", text, re.MULTILINE)
    if not header:
        print(f"{args.netlist} has no module header")
        return 1
    end = re.search(r"^endmodule", text, re.MULTILINE).start()
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    text = text[:header.end()] + declarations + text[header.end():end] + "\n".join(lines) + "\n" + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: {len(lines)} cells added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
