#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan flop's SE tied low, for the chain trace to reject."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--index", type=int, default=100, help="which scan flop of the netlist, from 1")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    flops = list(re.finditer(r"\bSDFH\w+\s+(\\\S+|\w+)\s*\(", text))
    if len(flops) < arguments.index:
        sys.exit(f"scan_enable_tied: only {len(flops)} scan flops in {arguments.netlist}")
    flop = flops[arguments.index - 1]
    end = text.index(");", flop.end())
    pin = re.compile(r"\.SE\(\s*([^()]*?)\s*\)").search(text, flop.end(), end)
    if not pin:
        sys.exit(f"scan_enable_tied: {flop.group(1)} has no SE pin")
    with open(arguments.out, "w") as out:
        out.write(text[:pin.start(1)] + "1'b0" + text[pin.end(1):])
    print(f"scan_enable_tied: SE of {flop.group(1)} tied low")


if __name__ == "__main__":
    main()
