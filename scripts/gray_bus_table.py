#!/usr/bin/env python3
"""Table of every Gray pointer bus with its data-path delay and bit-to-bit skew at each corner.

The partition's figures come from the raw tables of gray_bus_paths.tcl, one a
corner. At the top the buses lie inside the partition, so each copy's rows
repeat the partition's figures under the copy's instance name.
"""

import argparse
import pathlib
import re
import sys

DELAY_LIMIT_PS = 700.0
SKEW_LIMIT_PS = 150.0
BUSES = ["lane0_write", "lane1_write", "lane2_write", "lane3_write", "tx_write", "tx_read"]
COPIES = 8


class InputError(Exception):
    pass


def read_table(path):
    """Header notes and rows of one raw table."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    notes = {}
    rows = []
    columns = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            notes[key] = value
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            if columns[:4] != ["bus", "clock", "registers", "bit"]:
                raise InputError(f"{path}:{number}: no column header")
            continue
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    for key in ("corner", "parasitics", "clocks"):
        if key not in notes:
            raise InputError(f"{path}: no '{key}' line")
    if not rows:
        raise InputError(f"{path}: no rows")
    return notes, rows


def bus_figures(path, rows):
    """Delay and skew of each bus, with the reasons that a bus can't be judged."""
    figures = {}
    for bus in BUSES:
        bits = [row for row in rows if row["bus"] == bus]
        problems = []
        if not bits:
            problems.append("not in the table")
        elif any(row["bit"] == "-" for row in bits):
            problems.append(f"no pointer registers or synchronizer found ({bits[0]['registers']} registers)")
        else:
            missing = [row["bit"] for row in bits if row["arrival_ps"] == "-"]
            if missing:
                problems.append("no timed path to bit " + ", ".join(missing))
            if len(bits) != int(bits[0]["registers"]):
                problems.append(f"{len(bits)} synchronizer bits for {bits[0]['registers']} pointer registers")
            if len(bits) < 2:
                problems.append("fewer than two bits")
        if problems:
            figures[bus] = {"problems": problems}
            continue
        try:
            arrivals = [float(row["arrival_ps"]) for row in bits]
            delays = [float(row["delay_ps"]) for row in bits]
        except ValueError as error:
            raise InputError(f"{path}: {bus}: {error}")
        if min(delays) <= 0:
            problems.append("a data-path delay of zero or less")
        figures[bus] = {
            "clock": bits[0]["clock"],
            "bits": len(bits),
            "delay": max(delays),
            "skew": max(arrivals) - min(arrivals),
            "problems": problems,
        }
    extra = sorted({row["bus"] for row in rows} - set(BUSES))
    if extra:
        raise InputError(f"{path}: unknown buses {', '.join(extra)}")
    return figures


def top_copies(path):
    """Instance names of the partition's copies in the top's DEF."""
    copies = []
    try:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*-\s+(\S+)\s+xbar_port\s", line)
                if match:
                    copies.append(match.group(1))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if len(copies) != COPIES:
        raise InputError(f"{path}: {len(copies)} copies of xbar_port, {COPIES} expected")
    return sorted(copies)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, help="CORNER=FILE, raw table of one corner")
    parser.add_argument("--top-def", help="the top's DEF; the table then covers its copies of the partition")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        corners = {}
        for item in arguments.table:
            corner, _, path = item.partition("=")
            notes, rows = read_table(path)
            if notes["corner"] != corner:
                raise InputError(f"{path} is the {notes['corner']} corner, given as {corner}")
            corners[corner] = (notes, bus_figures(path, rows))
        for corner in ("slow", "fast"):
            if corner not in corners:
                raise InputError(f"no {corner} corner table")
        copies = top_copies(arguments.top_def) if arguments.top_def else [""]
    except InputError as error:
        print(f"gray_bus_table: {error}", file=sys.stderr)
        print(f"FAIL gray buses: input unusable ({error})")
        return 1

    estimate = any("estimated" in notes["parasitics"] or notes["clocks"] == "ideal" for notes, _ in corners.values())
    level = "xbar_top" if arguments.top_def else corners["slow"][0].get("level", "xbar_port")
    lines = []
    lines.append(f"Gray pointer buses of {level}: data path at most {DELAY_LIMIT_PS:.0f} ps and bit-to-bit skew "
                 f"at most {SKEW_LIMIT_PS:.0f} ps at each corner")
    lines.append("")
    for corner, (notes, _) in sorted(corners.items()):
        lines.append(f"{corner}: {notes.get('database', '?')}, parasitics {notes['parasitics']}, "
                     f"clocks {notes['clocks']}")
    if estimate:
        lines.append("The figures are estimates: placed data with estimated parasitics or ideal clocks.")
    if arguments.top_def:
        lines.append(f"The buses lie inside the partition, so each of the {COPIES} copies has the partition's "
                     "figures, repeated here under its instance name.")
    lines.append("")
    header = f"{'bus':<24} {'clock':<9} {'bits':>4}"
    for corner in ("slow", "fast"):
        header += f" {corner + ' ps':>9} {'skew':>6}"
    header += "  result"
    lines.append(header)

    failures = []
    worst_delay = 0.0
    worst_skew = 0.0
    rows = 0
    for copy in copies:
        for bus in BUSES:
            name = f"{copy}/{bus}" if copy else bus
            line = ""
            problems = []
            for corner in ("slow", "fast"):
                figure = corners[corner][1][bus]
                problems += [f"{corner}: {problem}" for problem in figure["problems"]]
                if "delay" not in figure:
                    line += f" {'-':>9} {'-':>6}"
                    continue
                worst_delay = max(worst_delay, figure["delay"])
                worst_skew = max(worst_skew, figure["skew"])
                if figure["delay"] > DELAY_LIMIT_PS:
                    problems.append(f"{corner} delay {figure['delay']:.1f} ps over {DELAY_LIMIT_PS:.0f}")
                if figure["skew"] > SKEW_LIMIT_PS:
                    problems.append(f"{corner} skew {figure['skew']:.1f} ps over {SKEW_LIMIT_PS:.0f}")
                line += f" {figure['delay']:>9.1f} {figure['skew']:>6.1f}"
            figure = corners["slow"][1][bus]
            clock = figure.get("clock", "-")
            bits = figure.get("bits", "-")
            lines.append(f"{name:<24} {clock:<9} {bits:>4}{line}  {'FAIL' if problems else 'ok'}")
            failures += [f"{name}: {problem}" for problem in problems]
            rows += 1

    verdict = "FAIL" if failures else "PASS"
    qualifier = " (estimate)" if estimate else ""
    summary = (f"{verdict} gray buses {level}: {rows} buses, worst delay {worst_delay:.1f} ps (limit "
               f"{DELAY_LIMIT_PS:.0f}), worst skew {worst_skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f}){qualifier}")
    lines.append("")
    lines += failures
    lines.append(summary)
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
