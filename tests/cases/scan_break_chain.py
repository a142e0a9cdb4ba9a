#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan chain broken, for the flush to reject.

swap: two flops of a chain exchange their SI nets, which cuts the chain short
and closes the flops between them into a loop. open: one flop's SI is tied
low, so nothing from before it reaches scan_out.
"""

import argparse
import re
import sys


def chain_flops(report, chain):
    """Scan flop names of one chain in shift order, as the chain trace lists them."""
    flops = []
    current = None
    for line in open(report):
        heading = re.match(r"Chain (\d+):", line)
        if heading:
            current = int(heading.group(1))
            continue
        fields = line.split()
        if current == chain and len(fields) == 3 and fields[2] == "flop":
            flops.append(fields[1].replace("\\", ""))
    if not flops:
        sys.exit(f"scan_break_chain: no chain {chain} in {report}")
    return flops


def si_span(text, name):
    """Start and end of the SI net of instance NAME in the netlist text."""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\s"
    match = re.search(r"\s" + escaped + r"\s*\(", text)
    if not match:
        sys.exit(f"scan_break_chain: no instance {name}")
    end = text.index(");", match.end())
    pin = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, match.end(), end)
    if not pin:
        sys.exit(f"scan_break_chain: {name} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the chain trace")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutation", choices=["swap", "open"], required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--first", type=int, default=100, help="position in the chain, from 1")
    parser.add_argument("--second", type=int, default=140, help="swap: the other position")
    arguments = parser.parse_args()

    flops = chain_flops(arguments.report, arguments.chain)
    text = open(arguments.netlist).read()
    first = flops[arguments.first - 1]
    if arguments.mutation == "swap":
        second = flops[arguments.second - 1]
        spans = sorted([si_span(text, first), si_span(text, second)])
        nets = [text[start:end] for start, end in spans]
        (start_a, end_a), (start_b, end_b) = spans
        text = text[:start_a] + nets[1] + text[end_a:start_b] + nets[0] + text[end_b:]
        print(f"scan_break_chain: chain {arguments.chain}, SI of {first} and {second} swapped")
    else:
        start, end = si_span(text, first)
        text = text[:start] + "1'b0" + text[end:]
        print(f"scan_break_chain: chain {arguments.chain}, SI of {first} tied low")
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
