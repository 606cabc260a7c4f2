#!/usr/bin/env python3
"""Writes the top that runs the testbench with the lookup probe tapped into the RTL or a flat netlist."""

import argparse
import re
import sys

STATION_BITS = 11
KEY_BITS = 4
CONVERTER = "u_aggregate.g_pipe[{pipe}].u_converter"


def rtl_taps(hierarchy, pipe):
    converter = "bench.dut." + hierarchy + CONVERTER.format(pipe=pipe)
    return {
        "load": f"{converter}.u_gate_request.u_icg.ENA",
        "station": f"{converter}.hr_station",
        "key": f"{converter}.hr_key",
    }


def register_bits(text, converter, name, width, misses):
    # One flip-flop a bit, named after the register with the synthesis suffix. A cell with only QN
    # holds the complement at its pin, so that bit is read inverted.
    bits = []
    for bit in range(width - 1, -1, -1):
        pattern = (r"^\s*(\w+)\s+(\\" + re.escape(f"{converter}.{name}[{bit}]") + r"\S*)\s*\(([^;]*);")
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            misses.append(f"{len(found)} cells for {converter}.{name}[{bit}]")
            continue
        cell, instance, pins = found[0]
        if re.search(r"\.Q\s*\(", pins):
            bits.append(f"bench.dut.{instance} .Q")
        elif re.search(r"\.QN\s*\(", pins):
            bits.append(f"~bench.dut.{instance} .QN")
        else:
            misses.append(f"{instance} ({cell}) has neither Q nor QN")
    return "{" + ", ".join(bits) + "}"


def netlist_taps(text, hierarchy, pipe, misses):
    converter = hierarchy + CONVERTER.format(pipe=pipe)
    gate = f"{converter}.u_gate_request.u_icg"
    found = re.findall(r"^\s*(\w+)\s+\\" + re.escape(gate) + r"\s*\(([^;]*);", text, re.MULTILINE)
    if len(found) != 1 or not re.search(r"\.ENA\s*\(", found[0][1]):
        misses.append(f"no clock gate {gate} with an ENA pin")
    return {
        "load": f"bench.dut.\\{gate} .ENA",
        "station": register_bits(text, converter, "hr_station", STATION_BITS, misses),
        "key": register_bits(text, converter, "hr_key", KEY_BITS, misses),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true")
    source.add_argument("--netlist")
    parser.add_argument("--hierarchy", default="", help="instances between the top and hce's own units, such as u_hce.")
    parser.add_argument("--top", help="module that the netlist must hold")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    misses = []
    if args.rtl:
        taps = [rtl_taps(args.hierarchy, pipe) for pipe in range(2)]
        origin = "the RTL"
    else:
        with open(args.netlist) as handle:
            text = handle.read()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
        if args.top and args.top not in modules:
            misses.append(f"no module {args.top}, only {', '.join(modules) or 'none'}")
        taps = [netlist_taps(text, args.hierarchy, pipe, misses) for pipe in range(2)]
        origin = args.netlist
    for miss in misses:
        print(f"MISS: {miss} in {origin}")
    if misses:
        return 1

    def both(field):
        return "{" + f"{taps[1][field]}, {taps[0][field]}" + "}"

    top = f"""// Testbench and lookup probe on {origin}
module hce_lookup_probe_top;
  timeunit 1ns;
  timeprecision 1ps;

  hce_tb bench ();

  hce_lookup_probe probe (
    .clk     (bench.clk),
    .load    ({both("load")}),
    .station ({both("station")}),
    .key     ({both("key")})
  );

endmodule
"""
    with open(args.output, "w") as handle:
        handle.write(top)
    print(f"{args.output}: probe on the converters of {origin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
