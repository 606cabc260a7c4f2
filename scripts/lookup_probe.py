#!/usr/bin/env python3
"""Checks the lookup probe's figures: every pipe, candidate and bank measured, each within a bound."""

import argparse
import re
import sys

FIGURE = re.compile(r"^LOOKUP pipe=(\d) candidate=([AB-]) bank=(\d|-) da=(\w+) header=(\d+) converter=(\d+) "
                    r"cycles=(-?\d+) station=(\w+)/(-?\d+) key=(\w+)/(-?\d+) busy=(\d)\s*$")
NEVER = re.compile(r"^LOOKUP pipe=(\d) da=(\w+) header=(\d+) never reached the converter")
OTHER = re.compile(r"^LOOKUP pipe=(\d) (load .*)$")
END = re.compile(r"^LOOKUP PROBE END headers=(\d+) reached=(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--max", type=int, required=True, help="most cycles allowed")
    parser.add_argument("--banks", type=int, default=8)
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"MISS: no log ({error.strerror}) at {args.log}")
        print("LOOKUP LATENCY FAIL: no log")
        return 1

    misses = []
    figures = {}
    for line in lines:
        if match := FIGURE.match(line):
            pipe, candidate, bank = int(match.group(1)), match.group(2), match.group(3)
            cycles = int(match.group(7))
            station, expect_station = match.group(8), match.group(9)
            key, expect_key = match.group(10), match.group(11)
            where = f"pipe {pipe} candidate {candidate} bank {bank}"
            if candidate == "-":
                misses.append(f"pipe {pipe} frame to {match.group(4)} has no entry in the bench's table")
            elif station != expect_station or key != expect_key:
                misses.append(f"{where} registered station {station} key {key} at the converter, "
                              f"not station {expect_station} key {expect_key}")
            elif match.group(12) != "0":
                misses.append(f"{where} was measured with another frame in flight")
            else:
                figures.setdefault((pipe, candidate, int(bank)), []).append(cycles)
        elif match := NEVER.match(line):
            misses.append(f"pipe {match.group(1)} frame to {match.group(2)} from cycle {match.group(3)} "
                          "never reached the converter")
        elif match := OTHER.match(line):
            misses.append(f"pipe {match.group(1)} {match.group(2)}")
        elif line.startswith("LOOKUP ") and not END.match(line):
            misses.append(f"unparsed probe line '{line}'")

    worst = None
    for pipe in range(2):
        for candidate in "AB":
            row = []
            for bank in range(args.banks):
                where = f"pipe {pipe} candidate {candidate} bank {bank}"
                if (pipe, candidate, bank) not in figures:
                    row.append("-")
                    misses.append(f"no figure for {where}")
                    continue
                cycles = max(figures[(pipe, candidate, bank)])
                row.append(str(cycles))
                if cycles > args.max:
                    misses.append(f"{where} took {cycles} cycles, above {args.max}")
                if worst is None or cycles > worst[0]:
                    worst = (cycles, where)
            print(f"lookup pipe {pipe} candidate {candidate}, banks 0 to {args.banks - 1}: {' '.join(row)} cycles to the converter")
    if worst:
        print(f"worst lookup: {worst[0]} cycles at {worst[1]}, bound {args.max}")

    ends = [match for line in lines if (match := END.match(line))]
    if not ends:
        misses.append("the run printed no LOOKUP PROBE END line")
    if "BENCH PASS" not in lines:
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), "no verdict line")
        misses.append(f"the run did not end in BENCH PASS ({verdict})")

    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"LOOKUP LATENCY FAIL: {len(misses)} misses in {args.log}")
        return 1
    print(f"LOOKUP LATENCY PASS: {2 * 2 * args.banks} figures, worst {worst[0]} cycles, bound {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
