#!/usr/bin/env python3
"""Writes the top that runs the testbench with the return probe tapped into the RTL."""

import argparse
import sys

# Probe ports: name, how many taps (one, one a pipe, a context or a port) and the width of each.
PORTS = [
    ("reset", "one", "1"),
    ("take", "pipe", "1"),
    ("header_waiting", "pipe", "1"),
    ("header_held", "pipe", "1"),
    ("commit_valid", "pipe", "1"),
    ("commit_context", "pipe", "hce_pkg::CONTEXT_BITS"),
    ("commit_close", "context", "1"),
    ("closing", "context", "1"),
    ("local_write", "context", "1"),
    ("queued", "context", "1"),
    ("free", "context", "1"),
    ("read", "context", "2"),
    ("may_start", "context", "2"),
    ("port_free", "port", "1"),
    ("start", "port", "1"),
    ("start_context", "port", "hce_pkg::CONTEXT_BITS"),
    ("issue", "port", "1"),
    ("issue_last", "port", "1"),
    ("issue_context", "port", "hce_pkg::CONTEXT_BITS"),
]

# Tap tables, one for each RTL whose internal names differ. Scopes lie below the design's top, and
# every tap is an expression over them and the index of its pipe, context or port.
TAPS = {
    "1.0": {
        "scopes": {
            "hce": "bench.dut.{hierarchy}",
            "converter": "bench.dut.{hierarchy}u_aggregate.g_pipe[{pipe}].u_converter",
            "contexts": "bench.dut.{hierarchy}u_aggregate.u_contexts",
            "drain": "bench.dut.{hierarchy}u_drain",
            "flush": "bench.dut.{hierarchy}u_drain.u_flush",
        },
        "taps": {
            "reset": "{hce}reset",
            # the converter takes a frame's first beat with its lookup result
            "take": "{converter}.take_first",
            # a first beat and its result wait with the header stage free
            "header_waiting": "{converter}.head_valid && {converter}.head_first && !{converter}.flushing && "
                              "{converter}.a_free && {converter}.result_valid",
            # the contexts unit puts off a ready request, or a grant meets a stalled rotate stage
            "header_held": "({contexts}.ready[{pipe}] && !{contexts}.grant_valid[{pipe}] && "
                           "!{contexts}.grant_now[{pipe}]) || ({converter}.grant_valid && {converter}.a3_valid && "
                           "{converter}.a3_first && !{converter}.a3_header_drop && !{converter}.r_free)",
            "commit_valid": "{converter}.commit_valid",
            "commit_context": "{converter}.commit_context",
            # this cycle's commit closes the context
            "commit_close": "{contexts}.g_context[{context}].release_close",
            "closing": "{contexts}.closing[{context}]",
            "local_write": "{contexts}.local_valid[{context}]",
            "queued": "{flush}.queued[{context}]",
            "free": "{contexts}.free[{context}]",
            # the buffer's input register holds a read for port 0 or 1
            "read": "{drain}.gen_buffer[{context}].u_buffer.port_q",
            # ports 1 and 0 on which the A-MSDU may start: no older one of its station and TID is
            # queued or in flight on the other port
            "may_start": "{{!{flush}.waiting[{context}] && {flush}.blocked[0][{context}] == '0, "
                         "!{flush}.waiting[{context}] && {flush}.blocked[1][{context}] == '0}}",
            "port_free": "{flush}.port_ready[{port}]",
            "start": "{flush}.start[{port}]",
            "start_context": "{flush}.start_context[{port}]",
            "issue": "{drain}.issue_valid[{port}]",
            "issue_last": "{drain}.issue_last[{port}]",
            "issue_context": "{drain}.issue_context[{port}]",
        },
    },
}


def expand(name, table, hierarchy, **index):
    scopes = {}
    for scope, path in table["scopes"].items():
        if "{pipe}" not in path or "pipe" in index:
            scopes[scope] = path.format(hierarchy=hierarchy, **index)
    try:
        return table["taps"][name].format(**scopes, **index)
    except KeyError as error:
        raise SystemExit(f"MISS: tap {name} names {error} outside its scope")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", required=True, help=f"tap table, one of {', '.join(sorted(TAPS))}")
    parser.add_argument("--hierarchy", default="", help="instances between the top and hce's own units, such as u_hce.")
    parser.add_argument("--contexts", type=int, required=True)
    parser.add_argument("--product", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.taps not in TAPS:
        print(f"MISS: no tap table {args.taps}, only {', '.join(sorted(TAPS))}")
        return 1
    table = TAPS[args.taps]
    names = [name for name, _, _ in PORTS]
    misses = [f"tap table {args.taps} has no tap {name}" for name in names if name not in table["taps"]]
    misses += [f"tap table {args.taps} has a tap {name} that the probe does not take"
               for name in table["taps"] if name not in names]
    if args.contexts < 1:
        misses.append(f"{args.contexts} contexts")
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        return 1

    counts = {"one": 1, "pipe": 2, "context": args.contexts, "port": 2}
    connections = []
    checks = []
    for name, kind, width in PORTS:
        taps = []
        for index in range(counts[kind]):
            fields = {} if kind == "one" else {kind: index}
            tap = expand(name, table, args.hierarchy, **fields)
            taps.append(tap)
            where = name if kind == "one" else f"{name}[{index}]"
            checks.append(f"    if ($bits({tap}) != {width})\n"
                          f"      $display(\"RETURN PROBE TAP {where} has %0d bits, not %0d\", $bits({tap}), {width});")
        joined = taps[0] if len(taps) == 1 else "{\n      " + ",\n      ".join(f"({tap})" for tap in reversed(taps)) + "\n    }"
        connections.append(f"    .{name} ({joined})")

    connection_lines = ",\n".join(connections)
    check_lines = "\n".join(checks)
    top = f"""// Testbench and return probe on the RTL, taps {args.taps}
module hce_return_probe_top;
  timeunit 1ns;
  timeprecision 1ps;

  hce_tb bench ();

  hce_return_probe #(
    .CONTEXTS ({args.contexts}),
    .PRODUCT  ("{args.product}")
  ) probe (
    .clk (bench.clk),
{connection_lines}
  );

  // A tap of another width would be cut or padded at the port.
  initial begin
{check_lines}
  end

endmodule
"""
    with open(args.output, "w") as handle:
        handle.write(top)
    print(f"{args.output}: return probe on {args.product}, {args.contexts} contexts, taps {args.taps}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
