#!/usr/bin/env python3
"""Runs the rate probe's drop mode (tests/rate/hce_rate_tb.sv, +mode=drop) and finds, for each
dropped frame, the smallest gap after which the next frame of another station on the same pipe
gets the dropped frame's context back, and how many cycles after the dropped frame's last beat
that next frame's header beat reached its converter.

On an idle engine a frame on ingress 0 takes context 0 and one on ingress 1 the highest context,
so the next frame's A-MSDU is in that context exactly when the dropped frame's context was free
for it. Each case runs at gaps of 2 to 6 cycles (the probe cannot send a header beat sooner than 2
cycles after the last beat). The script then compares the measured figures with the interface
specification's rule, given here as expected_cycles(), and prints a MISS line for each case that
differs, for each run without a result, and for each case in which the context came back at one
gap and not at a longer one. The exit status is 1 on any MISS line.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import sys

from rate_sweep import build, simulate

GAPS = range(2, 7)
NEXT_BYTES = 17  # MSDU of 11 bytes, kept at every MAX_MSDU used below
KINDS = {0: "tuser", 1: "size", 2: "length", 3: "short"}

DROP = re.compile(r"^DROP product=\S+ pipe=\d kind=\d bytes=\d+ tagged=\d last_beat=(\d+) gap=\d+$")
TAKE = re.compile(r"^TAKE pipe=(\d) cycle=(\d+)$")
DESCRIPTOR = re.compile(r"^DESCRIPTOR cycle=\d+ station=(\d+) context=(\d+) ")


def extra_chunk(size, tagged):
    """The frame's subframe has more 16-byte chunks than the frame has beats."""
    subframe = size + (4 if tagged else 8)
    return (subframe + 15) // 16 > (size + 15) // 16


def expected_cycles(size, tagged, kind, rule="current"):
    """The specification's free time at the converter: 12 cycles, and 13 for a tagged frame
    dropped for its length field and for a frame dropped for tuser[1] or its size whose subframe
    has more chunks than the frame has beats. Release 1.3.1 gave 13, and 12 for a drop by the
    length field."""
    if rule == "1.3.1":
        return 12 if kind == "length" else 13
    if kind == "length":
        return 13 if tagged else 12
    return 13 if extra_chunk(size, tagged) else 12


def run(case, programs, work):
    product, pipe, kind, size, tagged, gap = case
    contexts = 8 if product == "hce_c8" else 6
    log = os.path.join(work, product, f"p{pipe}_{kind}_b{size}_t{tagged}_g{gap}.log")
    args = ["+mode=drop", "+subframes=1", "+timeout=400", f"+drop_pipe={pipe}", f"+drop_bytes={size}",
            f"+tagged={tagged}", f"+gap={gap}", f"+next_bytes={NEXT_BYTES}"]
    if kind == "size":
        args += ["+drop_kind=1", "+max_msdu=11"]
    elif kind == "length":
        args += ["+drop_kind=2", "+length_field=1500"]
    elif kind == "short":
        args += ["+drop_kind=3"]
    else:
        args += ["+drop_kind=0"]
    simulate(programs[product], args, log)
    last = None
    takes = []
    descriptors = []
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            match = DROP.match(line)
            if match:
                last = int(match.group(1))
            match = TAKE.match(line)
            if match and int(match.group(1)) == pipe:
                takes.append(int(match.group(2)))
            match = DESCRIPTOR.match(line)
            if match:
                descriptors.append(int(match.group(2)))
    if last is None or len(takes) != 2 or len(descriptors) != 1:
        return case, None
    dropped_context = 0 if pipe == 0 else contexts - 1
    return case, (descriptors[0] == dropped_context, takes[1] - last)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--products", default="hce,hce_c8,hce_1g2")
    parser.add_argument("--bytes", default="17-72", help="first-last size of the dropped frame")
    parser.add_argument("--rule", choices=["current", "1.3.1"], default="current",
                        help="the specification's rule to compare with")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--build-command", required=True,
                        help="the simulator's build command, given TOP FILE_LIST FOLDER LOG")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    first, last = (int(x) for x in options.bytes.split("-"))
    products = options.products.split(",")
    for product in products:
        os.makedirs(os.path.join(options.work, product), exist_ok=True)
    programs = {product: build(options.build_command, product, options.work) for product in products}
    cases = []
    for product in products:
        for pipe in (0, 1):
            for kind in KINDS.values():
                for tagged in (0, 1):
                    for size in range(first, last + 1):
                        # a frame dropped for its size needs an MSDU above 11 bytes
                        if kind == "size" and size - (18 if tagged else 14) + 8 <= 11:
                            continue
                        # a tagged frame of fewer than 18 bytes is dropped for that alone
                        if kind == "short" and not (tagged and size == 17):
                            continue
                        for gap in GAPS:
                            cases.append((product, pipe, kind, size, tagged, gap))
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = dict(pool.map(lambda case: run(case, programs, options.work), cases))

    misses = []
    rows = []
    groups = sorted({case[:5] for case in cases})
    for group in groups:
        product, pipe, kind, size, tagged = group
        outcome = [(gap, results[group + (gap,)]) for gap in GAPS]
        if any(result is None for _, result in outcome):
            misses.append(f"MISS: {product} ingress {pipe}, {kind} drop of {size} bytes, tagged {tagged}: a run gave no result")
            continue
        free = [gap for gap, (back, _) in outcome if back]
        if not free:
            misses.append(f"MISS: {product} ingress {pipe}, {kind} drop of {size} bytes, tagged {tagged}: "
                          f"the context did not come back within {GAPS[-1]} cycles")
            continue
        if any(not back for gap, (back, _) in outcome if gap > free[0]):
            misses.append(f"MISS: {product} ingress {pipe}, {kind} drop of {size} bytes, tagged {tagged}: "
                          f"the context came back after {free[0]} cycles but not at every longer gap")
        cycles = dict(outcome)[free[0]][1]
        expected = expected_cycles(size, tagged, kind, options.rule)
        # at the shortest gap the next header may reach the converter later than the rule's time
        sooner = dict(outcome)[free[0] - 1][1] if free[0] - 1 in GAPS else None
        rows.append({"product": product, "pipe": pipe, "kind": kind, "bytes": size, "tagged": tagged,
                     "extra_chunk": int(extra_chunk(size, tagged)), "idle_gap": free[0], "converter_cycles": cycles,
                     "converter_cycles_before": "" if sooner is None else sooner, "rule": expected})
        if sooner is not None and sooner >= expected:
            misses.append(f"MISS: {product} ingress {pipe}, {kind} drop of {size} bytes, tagged {tagged}: "
                          f"a header at the converter {sooner} cycles after the last beat did not get the context, "
                          f"the rule gives {expected}")
        if cycles != expected:
            misses.append(f"MISS: {product} ingress {pipe}, {kind} drop of {size} bytes, tagged {tagged}: "
                          f"the context came back for a header at the converter {cycles} cycles after the last beat, "
                          f"the rule gives {expected}")
    with open(options.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["product", "pipe", "kind", "bytes", "tagged", "extra_chunk",
                                                    "idle_gap", "converter_cycles", "converter_cycles_before", "rule"])
        writer.writeheader()
        writer.writerows(rows)
    for miss in misses:
        print(miss)
    print(f"drop sweep: {len(groups)} dropped frames, {len(rows)} with a result, {len(misses)} MISS lines")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
