#!/usr/bin/env python3
"""Writes a copy of a placed DEF in which a share of the standard cells is turned to SLVT."""

import argparse
import re
import sys

CELL = re.compile(r"^(\s*-\s+\S+\s+)(\w+_ASAP7_75t_)(R|L)(\b.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--share", type=float, required=True, help="fraction of the RVT and LVT cells turned")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.def_file).read().split("\n")
    candidates = [index for index, line in enumerate(lines) if CELL.match(line)
                  and not re.search(r"TAPCELL|FILLER|DECAP", line)]
    if not candidates:
        sys.exit(f"report_targets_slvt: no RVT or LVT cell in {arguments.def_file}")
    step = max(1, round(1 / arguments.share))
    turned = 0
    for index in candidates[::step]:
        lines[index] = CELL.sub(r"\1\2SL\4", lines[index])
        turned += 1
    open(arguments.out, "w").write("\n".join(lines))
    print(f"report_targets_slvt: {turned} of {len(candidates)} RVT and LVT cells turned to SLVT")


if __name__ == "__main__":
    main()
