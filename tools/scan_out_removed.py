#!/usr/bin/env python3
"""Copy of a placed netlist without its scan outputs, for the equivalence check."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    text, ports = re.subn(r"\n\s*scan_out,", "", text, count=1)
    if not ports:
        text, ports = re.subn(r",\n\s*scan_out\);", ");", text, count=1)
    text, declarations = re.subn(r"\n\s*output (\[\d+:0\]) scan_out;", r"\n  wire \1 scan_out_open;", text, count=1)
    text, assigns = re.subn(r"\n\s*assign scan_out\[\d+\] = [^;]+;", "", text)
    # Before the chains are stitched, tie cells drive the outputs low.
    text, ties = re.subn(r"\n\s*TIELO\w+\s+\S+\s*\(\.L\(scan_out\[\d+\]\)\);", "", text)
    # After routing, port buffers drive them: their outputs are left open.
    text, driven = re.subn(r"\.(\w+)\(scan_out\[\d+\]\)", r".\1()", text)
    # In a synthesized top the partitions' chain outputs reach the port
    # directly: those bits become the wire that stands for the port.
    text, direct = re.subn(r"(?<![.\w\\])scan_out\[", "scan_out_open[", text)
    if not (ports and declarations and (assigns or ties or driven or direct)) or re.search(r"(?<!\.)\bscan_out\b", text):
        sys.exit(f"{source}: scan_out is not where expected")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
