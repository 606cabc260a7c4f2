#!/usr/bin/env python3
"""Judges the interface specification's Throughput rules against the rate probe's results.

Reads the CSV of scripts/rate_sweep.py: equal untagged IPv4 frames of one size, back to back on
both ingress pipes, with k streams on each pipe taken in turn frame by frame, egress and
descriptor always ready. For each case it works out the rules as the specification gives them
and sets them against what the probe measured:

- rules hold, rate held: as the specification says
- rules hold, rate missed: the rules are wrong for this case (a MISS line, exit status 1)
- rules broken, rate held: the rules are stricter than the design here
- rules broken, rate missed: as the specification says

--rules 1.3.1 judges by the rules of release 1.3.1 instead (a third rule that counts closes within
one return), which the cases of frames of 32 bytes at four streams in hce_c8 and of 41 bytes at
two subframes in hce break; make test-rate-rules expects MISS lines from it.
"""

import argparse
import collections
import csv
import sys

HEADER_BYTES = 26


def frame_figures(size):
    """Beats, subframe bytes, ingress cycles C and last-frame cycles D of an untagged frame."""
    beats = (size + 15) // 16
    subframe = size + 8
    extra = (subframe + 15) // 16 > beats
    cycles = max(3, beats + extra)
    return beats, subframe, cycles, beats + extra


def amsdu_rows(subframe, count):
    padded = subframe + (4 - subframe % 4) % 4
    return (HEADER_BYTES + (count - 1) * padded + subframe + 15) // 16


def contexts_of(product):
    return 8 if product == "hce_c8" else 6


def first_rule(rows, count, cycles):
    """Egress condition with I = 0: R <= sum of C."""
    return rows <= count * cycles


def second_rule(rows, count, cycles, streams):
    """The pipe's k-th close after an A-MSDU of R rows comes k (R - 1) or more cycles after it.
    With k streams taken in turn the same stream's next close comes k n C cycles later."""
    return streams * count * cycles >= streams * (rows - 1)


def held_contexts(count, cycles, last, rows, streams, contexts):
    """The third rule: a context is held for H = G + D + R + 7 + P + W cycles from the grant that
    opens it, with G the cycles between the grants of its first and last frames, D the last
    frame's cycles, P the largest pair and W the wait for a port. The most contexts opened by both
    pipes within H cycles up to and including a grant that opens one."""
    pair = contexts // 2 - 1
    period = streams * count * cycles
    spread = (count - 1) * streams * cycles
    held = [spread + last + rows + 7 + pair + stream * max(0, rows - cycles) for stream in range(streams)]
    worst = 0
    for stream in range(streams):
        grant = 20 * period + stream * cycles
        opened = 0
        for other in range(streams):
            for round_ in range(21):
                start = round_ * period + other * cycles
                if start <= grant < start + held[other]:
                    opened += 1
        worst = max(worst, 2 * opened)
    return worst


def third_rule(count, cycles, last, rows, streams, contexts):
    return held_contexts(count, cycles, last, rows, streams, contexts) <= contexts


def old_third_rule(count, cycles, rows, streams, contexts):
    """Release 1.3.1: the closes of both pipes within R + 5 + P cycles from a close, that close
    included, are no more than the NUM_CONTEXTS - 2k contexts left."""
    pair = contexts // 2 - 1
    period = streams * count * cycles
    window = rows + 5 + pair
    closes = [round_ * period + stream * cycles for round_ in range(40) for stream in range(streams)]
    worst = 0
    for start in closes[len(closes) // 2:len(closes) // 2 + streams]:
        worst = max(worst, 2 * sum(1 for close in closes if start <= close < start + window))
    return worst <= contexts - 2 * streams


def judge(row, rules):
    size = int(row["bytes"])
    count = int(row["subframes"])
    streams = int(row["streams"])
    contexts = contexts_of(row["product"])
    _, subframe, cycles, last = frame_figures(size)
    rows = amsdu_rows(subframe, count)
    verdicts = [first_rule(rows, count, cycles), second_rule(rows, count, cycles, streams)]
    if rules == "1.3.1":
        verdicts.append(old_third_rule(count, cycles, rows, streams, contexts))
    else:
        verdicts.append(third_rule(count, cycles, last, rows, streams, contexts))
    return all(verdicts), verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("results", help="CSV of scripts/rate_sweep.py")
    parser.add_argument("--rules", choices=["current", "1.3.1"], default="current")
    parser.add_argument("--table", help="write the counts by product, streams and subframes as CSV here")
    parser.add_argument("--admitted", help="write the cases that meet the rules as CSV here")
    options = parser.parse_args()

    misses = []
    admitted = []
    counts = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    with open(options.results, newline="") as handle:
        results = list(csv.DictReader(handle))
    if not results:
        print("MISS: no case in " + options.results)
        return 1
    for row in results:
        name = (f"{row['product']}, {row['bytes']}-byte frames, {row['subframes']} to an A-MSDU, "
                f"{row['streams']} stream(s) a pipe, skew {row.get('skew', '0')}")
        if row["status"] not in ("rate", "below"):
            misses.append(f"MISS: {name}: no result")
            continue
        holds, verdicts = judge(row, options.rules)
        if holds:
            admitted.append(row)
        held = row["status"] == "rate"
        key = ("rules hold" if holds else "rules broken") + (", rate held" if held else ", rate missed")
        counts[key] += 1
        groups[(row["product"], row["streams"], row["subframes"])][key] += 1
        if holds and not held:
            misses.append(f"MISS: {name}: the rules hold, but the pipes took {row['cycles0']} and {row['cycles1']} "
                          f"cycles against {row['rule']}, with {row['early']} early closes")
    keys = ["rules hold, rate held", "rules hold, rate missed", "rules broken, rate held", "rules broken, rate missed"]
    if options.table:
        with open(options.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["product", "streams", "subframes"] + keys)
            for group in sorted(groups):
                writer.writerow(list(group) + [groups[group][key] for key in keys])
    if options.admitted:
        with open(options.admitted, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["product", "bytes", "subframes", "streams"], extrasaction="ignore")
            writer.writeheader()
            writer.writerows(admitted)
    for miss in misses:
        print(miss)
    print(f"rate rules ({options.rules}): {len(results)} cases; " + "; ".join(f"{key}: {counts[key]}" for key in keys))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
