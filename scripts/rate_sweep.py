#!/usr/bin/env python3
"""Runs the rate probe (tests/rate/hce_rate_tb.sv) over frame sizes, subframe counts and streams,
and writes one CSV row a case: the cycles that each pipe took against the first rule's count, and
the A-MSDUs that closed before their last subframe while frames still came in.

The probe is compiled once for each product by the simulator's build command (--build-command,
SIM_BUILD of tools/sim.mk in make) and run once a case. A run
that prints no RATE or AMSDUS line is written as a row with status 'no result' and makes the exit
status 1.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys

PRODUCTS = {
    "hce": ["+define+HCE_NONE"],
    "hce_c8": ["+define+HCE_C8"],
    "hce_1g2": ["+define+HCE_1G2"],
}
TOPS = {"hce": "rtl/hce.sv", "hce_c8": "rtl/hce_c8.sv", "hce_1g2": "rtl/hce_1g2.sv"}

RATE = re.compile(r"^RATE product=(\S+) bytes=(\d+) subframes=(\d+) streams=(\d+) pipe=(\d) frames=(\d+) "
                  r"cycles=(\d+) rule=(\d+) skew=(-?\d+)$")
AMSDUS = re.compile(r"^AMSDUS product=\S+ bytes=\d+ subframes=\d+ streams=\d+ total=(\d+) before_end=(\d+) "
                    r"early=(\d+) early_first19=(\d+) out=(\d+) of (\d+) port0=(\d+) port1=(\d+) counts:(.*)$")


def file_list(product, work):
    """The product's RTL, its top and the probe, with the define that selects the top."""
    rtl = sorted(f"rtl/{name}" for name in os.listdir("rtl") if name.endswith(".sv"))
    others = [top for name, top in TOPS.items() if name != product and name != "hce"]
    rtl = ["rtl/hce_pkg.sv"] + [f for f in rtl if f != "rtl/hce_pkg.sv" and f not in others]
    models = sorted(f"models/{name}" for name in os.listdir("models") if name.endswith(".sv"))
    lines = PRODUCTS[product] + rtl + models + ["tb/hce_model_pkg.sv", "tests/rate/hce_rate_tb.sv"]
    path = os.path.join(work, f"{product}.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def build(command, product, work):
    """Compiles the probe for one product and returns the program's path."""
    folder = os.path.join(work, "build", product)
    log = os.path.join(work, f"build_{product}.log")
    status = subprocess.run(["env"] + shlex.split(command) + ["hce_rate_tb", file_list(product, work), folder, log]).returncode
    if status != 0:
        sys.exit(f"rate probe: no program for {product}")
    return os.path.join(folder, "hce_rate_tb")


def simulate(program, args, log):
    with open(log, "w") as handle:
        subprocess.run([program] + args, stdout=handle, stderr=subprocess.STDOUT, timeout=600)


def run(case, programs, work, frames, timeout):
    product, size, subframes, streams, skew = case
    log = os.path.join(work, product, f"b{size}_s{subframes}_k{streams}_d{skew}.log")
    args = [f"+bytes={size}", f"+subframes={subframes}", f"+streams={streams}", f"+frames={frames}",
            f"+timeout={timeout}", f"+skew={skew}"]
    simulate(programs[product], args, log)
    pipes = {}
    amsdus = None
    with open(log, errors="replace") as handle:
        for line in handle:
            match = RATE.match(line.strip())
            if match:
                pipes[int(match.group(5))] = (int(match.group(7)), int(match.group(8)))
            match = AMSDUS.match(line.strip())
            if match:
                amsdus = match.groups()
    row = {"product": product, "bytes": size, "subframes": subframes, "streams": streams, "skew": skew,
           "frames": frames}
    if len(pipes) != 2 or amsdus is None:
        row["status"] = "no result"
        return row
    row.update({
        "cycles0": pipes[0][0], "cycles1": pipes[1][0], "rule": pipes[0][1],
        "amsdus": int(amsdus[0]), "early": int(amsdus[2]), "early_first19": int(amsdus[3]),
        "port0": int(amsdus[6]), "port1": int(amsdus[7]), "counts": amsdus[8].strip(),
    })
    short = max(pipes[0][0], pipes[1][0]) - pipes[0][1]
    row["behind"] = max(short, 0)
    row["status"] = "rate" if short <= 0 and int(amsdus[2]) == 0 else "below"
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--products", default="hce,hce_c8,hce_1g2")
    parser.add_argument("--bytes", default="17-400", help="first-last frame size")
    parser.add_argument("--subframes", default="2,3,4")
    parser.add_argument("--streams", default="1", help="streams a pipe; hce_c8 also takes 2")
    parser.add_argument("--skews", default="0", help="cycles by which ingress 1 starts after ingress 0; below "
                        "zero, ingress 0 starts -skew cycles after ingress 1")
    parser.add_argument("--frames", type=int, default=240)
    parser.add_argument("--timeout", type=int, default=4096)
    parser.add_argument("--cases", help="CSV with product, bytes, subframes and streams columns, and a skew "
                        "column or none: run these cases only, at their skew or at each of --skews")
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
    if options.cases:
        with open(options.cases, newline="") as handle:
            for row in csv.DictReader(handle):
                if row["product"] not in products:
                    continue
                skews = [int(row["skew"])] if row.get("skew") else [int(x) for x in options.skews.split(",")]
                for skew in skews:
                    cases.append((row["product"], int(row["bytes"]), int(row["subframes"]), int(row["streams"]), skew))
    for product in products if not options.cases else []:
        for streams in (int(x) for x in options.streams.split(",")):
            if streams > 1 and product != "hce_c8":
                continue
            for subframes in (int(x) for x in options.subframes.split(",")):
                for size in range(first, last + 1):
                    for skew in (int(x) for x in options.skews.split(",")):
                        cases.append((product, size, subframes, streams, skew))
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        rows = list(pool.map(lambda case: run(case, programs, options.work, options.frames, options.timeout), cases))
    fields = ["product", "bytes", "subframes", "streams", "skew", "frames", "cycles0", "cycles1", "rule", "behind",
              "amsdus", "early", "early_first19", "port0", "port1", "counts", "status"]
    with open(options.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow(row)
    missing = sum(row["status"] == "no result" for row in rows)
    below = sum(row["status"] == "below" for row in rows)
    print(f"rate sweep: {len(rows)} cases, {below} below the rate, {missing} without a result")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
