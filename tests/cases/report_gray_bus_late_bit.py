#!/usr/bin/env python3
"""Writes a copy of a Gray bus table in which one bit arrives late, for the table to reject."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--bus", required=True)
    parser.add_argument("--bit", required=True)
    parser.add_argument("--late", type=float, required=True, help="ps added to the bit's arrival and delay")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.table).read().splitlines()
    columns = None
    changed = 0
    for index, line in enumerate(lines):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        row = dict(zip(columns, fields))
        if row["bus"] == arguments.bus and row["bit"] == arguments.bit:
            for key in ("arrival_ps", "delay_ps"):
                fields[columns.index(key)] = f"{float(row[key]) + arguments.late:.1f}"
            lines[index] = "\t".join(fields)
            changed += 1
    if changed != 1:
        sys.exit(f"report_gray_bus_late_bit: {changed} rows of {arguments.bus} bit {arguments.bit}, expected 1")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"report_gray_bus_late_bit: {arguments.bus} bit {arguments.bit} {arguments.late:.0f} ps late")


if __name__ == "__main__":
    main()
