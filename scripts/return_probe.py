#!/usr/bin/env python3
"""Tables and bounds of the return probe: header loop per pipe, each part of a context's return per pair."""

import argparse
import re
import statistics
import sys

RETURN_FIELDS = ["context", "pair", "pipe", "cause", "commit", "closing", "written", "queued", "start", "port",
                 "idle", "wait", "rows", "last_issue", "last_read", "free", "total"]
RETURN = re.compile(r"^RETURN " + " ".join(rf"{name}=(?P<{name}>" + ("commit|other" if name == "cause" else r"-?\d+") + ")"
                                           for name in RETURN_FIELDS) + r"\s*$")
HEADER = re.compile(r"^HEADER pipe=(?P<pipe>\d) take=(?P<take>\d+) next=(?P<next>\d+) loop=(?P<loop>\d+) "
                    r"held=(?P<held>\d+)\s*$")
HEADER_SUMMARY = re.compile(r"^HEADER SUMMARY product=(\S+) pipe=(\d) count=\d+.*$")
RETURN_SUMMARY = re.compile(r"^RETURN SUMMARY product=(\S+) pair=(\d+) count=\d+.*$")
END = re.compile(r"^RETURN PROBE END product=(?P<product>\S+) contexts=(?P<contexts>\d+) returns=(?P<returns>\d+) "
                 r"headers=(?P<headers>\d+) anomalies=(?P<anomalies>\d+) cycles=(?P<cycles>\d+)\s*$")
ANOMALY = re.compile(r"^RETURN ANOMALY context=(\d+) cycle=(\d+) (.*)$")
TROUBLE = re.compile(r"^RETURN PROBE (UNKNOWN|TAP|CONTEXTS) (.*)$")
RESET = re.compile(r"^RETURN PROBE RESET cycle=(\d+) cut=(\d+)\s*$")

# parts of a return, each the cycles between two of its events
PARTS = [
    ("close", "commit", "written"),
    ("pick", "written", "start"),
    ("queued>start", "queued", "start"),
    ("read", "start", "last_read"),
    ("free", "last_read", "free"),
    ("total", "commit", "free"),
]


def figure(values):
    if not values:
        return "-"
    return f"{statistics.median(values):g}/{max(values)}"


def parts(amsdu):
    result = {name: amsdu[end] - amsdu[begin] for name, begin, end in PARTS}
    result["wait"] = amsdu["wait"]
    result["rows"] = amsdu["rows"]
    return result


def table(title, key, amsdus):
    if not amsdus:
        return
    columns = ["rows", "close", "pick", "queued>start", "wait", "read", "free", "total"]
    print(title)
    print(f"{key:<8} {'count':>6} " + " ".join(f"{name:>13}" for name in columns))
    groups = sorted({amsdu[key] for amsdu in amsdus})
    for group in groups:
        members = [parts(amsdu) for amsdu in amsdus if amsdu[key] == group]
        print(f"{group:<8} {len(members):>6} " + " ".join(f"{figure([m[name] for m in members]):>13}" for name in columns))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--max-loop", type=int, required=True, help="most cycles between two header takes")
    parser.add_argument("--max-return", type=int, required=True, help="most cycles from the last commit to free")
    parser.add_argument("--max-rows", type=int, default=16, help="longest A-MSDU, in buffer rows, whose return is judged")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"MISS: no log ({error.strerror}) at {args.log}")
        print("RETURN PROBE FAIL: no log")
        return 1

    misses = []
    amsdus = []
    loops = []
    ends = []
    anomalies = 0
    returns = 0
    for line in lines:
        if line.startswith("RETURN context="):
            returns += 1
        if match := RETURN.match(line):
            amsdu = {name: (value if name == "cause" else int(value)) for name, value in match.groupdict().items()}
            # A close without a write (no held row, no partial tail row) counts as written when it
            # starts. The flush may queue and start an A-MSDU while its closing writes go on.
            if amsdu["written"] < 0:
                amsdu["written"] = amsdu["closing"]
            order = [amsdu[name] for name in ("commit", "closing", "queued", "start", "last_issue", "last_read", "free")]
            if order != sorted(order) or not amsdu["closing"] <= amsdu["written"] < amsdu["last_read"]:
                misses.append(f"context {amsdu['context']} events out of order: '{line}'")
            elif (amsdu["total"] != amsdu["free"] - amsdu["commit"] or amsdu["pair"] != amsdu["context"] // 2
                  or amsdu["idle"] + amsdu["wait"] != amsdu["start"] - amsdu["queued"]):
                misses.append(f"context {amsdu['context']} figures do not add up: '{line}'")
            else:
                amsdus.append(amsdu)
        elif match := HEADER.match(line):
            loops.append({name: int(value) for name, value in match.groupdict().items()})
        elif match := END.match(line):
            ends.append({name: (value if name == "product" else int(value)) for name, value in match.groupdict().items()})
        elif match := ANOMALY.match(line):
            anomalies += 1
            misses.append(f"context {match.group(1)} at cycle {match.group(2)}: {match.group(3)}")
        elif match := TROUBLE.match(line):
            misses.append(f"probe {match.group(1).lower()}: {match.group(2)}")
        elif HEADER_SUMMARY.match(line) or RETURN_SUMMARY.match(line):
            print(line)
        elif match := RESET.match(line):
            print(f"reset at cycle {match.group(1)} cut {match.group(2)} closed contexts short")
        elif line.startswith(("RETURN", "HEADER")):
            misses.append(f"unparsed probe line '{line}'")

    # header loop
    clean = [loop for loop in loops if loop["held"] == 0]
    if loops:
        print("header loop, cycles from a take to the next, where the next first beat waited for it")
        print(f"{'cycles':<8} {'pipe 0':>12} {'pipe 1':>12}")
        for cycles in sorted({loop["loop"] for loop in clean}):
            counts = [sum(1 for loop in clean if loop["pipe"] == pipe and loop["loop"] == cycles) for pipe in range(2)]
            print(f"{cycles:<8} {counts[0]:>12} {counts[1]:>12}")
        held = [[loop["loop"] for loop in loops if loop["pipe"] == pipe and loop["held"] > 0] for pipe in range(2)]
        spans = [f"{len(values)} ({min(values)}-{max(values)})" if values else "0" for values in held]
        print(f"{'held':<8} {spans[0]:>12} {spans[1]:>12}")
        print()
    else:
        misses.append("no HEADER line")
    if loops and not clean:
        misses.append("no HEADER line without held cycles")
    for pipe in range(2):
        over = [loop for loop in clean if loop["pipe"] == pipe and loop["loop"] > args.max_loop]
        if over:
            worst = max(over, key=lambda loop: loop["loop"])
            misses.append(f"pipe {pipe} header loop of {worst['loop']} cycles, above {args.max_loop} "
                          f"({len(over)} of {sum(1 for loop in clean if loop['pipe'] == pipe)} loops over, "
                          f"worst from the take at {worst['take']})")

    # Returns are judged at idle egress: closed by their last commit, and in every cycle from queued to
    # the start some port was free and took nothing else. A longer A-MSDU takes a cycle a row to read,
    # so only those of up to --max-rows rows are judged.
    closed = [amsdu for amsdu in amsdus if amsdu["cause"] == "commit"]
    idle = [amsdu for amsdu in closed if amsdu["wait"] == 0 and amsdu["rows"] <= args.max_rows]
    short = [amsdu for amsdu in closed if amsdu["rows"] <= args.max_rows]
    if amsdus:
        table("return parts by pair, median/max cycles, A-MSDUs closed by their last commit", "pair", closed)
        table(f"the same, up to {args.max_rows} rows", "pair", short)
        table(f"the same, up to {args.max_rows} rows, by context", "context", short)
        table(f"judged: at idle egress (a free port in every cycle from queued to start), up to {args.max_rows} rows, "
              "by pair", "pair", idle)
        others = len(amsdus) - len(closed)
        if others:
            table(f"closed otherwise (timeout, eviction or a changed entry), {others} A-MSDUs, by pair", "pair",
                  [amsdu for amsdu in amsdus if amsdu["cause"] != "commit"])
    else:
        misses.append("no RETURN line")
    if amsdus and not idle:
        misses.append(f"no A-MSDU of up to {args.max_rows} rows closed by its commit returned at idle egress")
    for pair in sorted({amsdu["pair"] for amsdu in idle}):
        over = [amsdu for amsdu in idle if amsdu["pair"] == pair and amsdu["total"] > args.max_return]
        if over:
            worst = max(over, key=lambda amsdu: amsdu["total"])
            misses.append(f"pair {pair} returned in {worst['total']} cycles at idle egress, above {args.max_return} "
                          f"({len(over)} of {sum(1 for amsdu in idle if amsdu['pair'] == pair)} over, worst context "
                          f"{worst['context']} from the commit at {worst['commit']})")

    # completeness of the run
    if not ends:
        misses.append("the run printed no RETURN PROBE END line")
    for end in ends:
        for name, held in (("returns", returns), ("headers", len(loops)), ("anomalies", anomalies)):
            if end[name] != held:
                misses.append(f"the probe counted {end[name]} {name}, the log holds {held}")
    verdict = next((line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")), None)
    if verdict is None:
        misses.append("the run did not end in BENCH PASS or BENCH FAIL (no verdict line)")
    else:
        print(f"bench: {verdict}")

    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"RETURN PROBE FAIL: {len(misses)} misses in {args.log}")
        return 1
    print(f"RETURN PROBE PASS: {len(clean)} header loops within {args.max_loop} cycles, {len(idle)} returns at idle "
          f"egress within {args.max_return} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
