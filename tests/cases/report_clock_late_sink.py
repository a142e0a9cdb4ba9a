#!/usr/bin/env python3
"""Writes a clock table with the pins of a real one, in which every clock reaches its sinks
together through a built tree except one register of the named clock, which comes late.
The clock report must then fail on that clock's skew alone.
"""

import argparse
import sys

TREE_LEVELS = 4
ARRIVAL_PS = {"core_clk": 350.0}
LANE_ARRIVAL_PS = 150.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--late", type=float, required=True, help="ps by which the one register is late")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.table).read().splitlines()
    columns = None
    late = None
    for index, line in enumerate(lines):
        if line.startswith("#"):
            if line.startswith("# clocks "):
                lines[index] = "# clocks propagated"
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        row = dict(zip(columns, fields))
        arrival = ARRIVAL_PS.get(row["clock"], LANE_ARRIVAL_PS)
        if late is None and row["clock"] == arguments.clock and row["kind"] == "register":
            arrival += arguments.late
            late = row["pin"]
        fields[columns.index("arrival_ps")] = f"{arrival:.1f}"
        fields[columns.index("levels")] = str(TREE_LEVELS)
        lines[index] = "\t".join(fields)
    if late is None:
        sys.exit(f"report_clock_late_sink: no register of {arguments.clock} in {arguments.table}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"report_clock_late_sink: {late} {arguments.late:.0f} ps late")


if __name__ == "__main__":
    main()
