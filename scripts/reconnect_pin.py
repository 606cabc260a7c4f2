#!/usr/bin/env python3
"""Copy of a flat netlist with one pin of one instance on another net, to make faulty variants."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="instance name as written, escaped names with their backslash")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="the new net or constant, such as 1'b0")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The instance statement runs from its name to the next semicolon.
    start = re.search(r"\s" + re.escape(args.instance) + r"\s*\(", text)
    if not start:
        print(f"no instance {args.instance} in {args.netlist}")
        return 1
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"(\.%s\s*\()[^()]*(\))" % re.escape(args.pin),
                             lambda match: match.group(1) + args.net + match.group(2), statement)
    if count != 1:
        print(f"instance {args.instance} has no pin {args.pin}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + changed + text[end:])
    print(f"{args.output}: {args.instance} pin {args.pin} now on {args.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
