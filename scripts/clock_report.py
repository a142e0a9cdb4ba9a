#!/usr/bin/env python3
"""Insertion delay and skew of every clock at each corner, from the raw tables of clock_sinks.tcl."""

import argparse
import fnmatch
import pathlib
import re
import sys

LIMITS = [
    ("core_clk", 600.0, 100.0),
    ("*rx*_clk", 350.0, 80.0),
    ("*tx_clk", 350.0, 80.0),
]


class InputError(Exception):
    pass


def read_table(path, unclocked=None):
    """Header notes and rows of one raw table. Partition clock pins that no
    clock reaches go into the list unclocked, where one is given."""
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
            if fields != ["clock", "source", "kind", "pin", "arrival_ps", "levels"]:
                raise InputError(f"{path}:{number}: no column header")
            columns = fields
            continue
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        row = dict(zip(columns, fields))
        if row["kind"] not in ("register", "sram", "partition"):
            raise InputError(f"{path}:{number}: unknown kind {row['kind']}")
        if unclocked is not None and row["clock"] == "-" and row["kind"] == "partition" and row["pin"] != "-":
            unclocked.append(row["pin"])
            continue
        if row["pin"] == "-":
            raise InputError(f"{path}:{number}: {row['clock']} reaches no register, SRAM or partition")
        if row["arrival_ps"] == "-":
            raise InputError(f"{path}:{number}: no clock arrival at {row['pin']}")
        try:
            row["arrival_ps"] = float(row["arrival_ps"])
            row["levels"] = int(row["levels"])
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}")
        rows.append(row)
    for key in ("corner", "parasitics", "clocks"):
        if key not in notes:
            raise InputError(f"{path}: no '{key}' line")
    if not rows:
        raise InputError(f"{path}: no clock pins")
    return notes, rows


def limits_of(clock):
    for pattern, insertion, skew in LIMITS:
        if fnmatch.fnmatchcase(clock, pattern):
            return insertion, skew
    return None


def own_figures(rows):
    """Per clock: earliest and latest sink arrival, sink count, tree levels."""
    clocks = {}
    for row in rows:
        if row["kind"] == "partition":
            continue
        entry = clocks.setdefault(row["clock"], {"early": row["arrival_ps"], "late": row["arrival_ps"],
                                                 "sinks": 0, "srams": 0, "levels": 0, "via": []})
        entry["early"] = min(entry["early"], row["arrival_ps"])
        entry["late"] = max(entry["late"], row["arrival_ps"])
        entry["sinks"] += 1
        entry["srams"] += row["kind"] == "sram"
        entry["levels"] = max(entry["levels"], row["levels"])
    return clocks


def composed_figures(rows, partition):
    """Top clocks with every partition pin's arrival added to the partition's own figures."""
    clocks = own_figures(rows)
    for row in rows:
        if row["kind"] != "partition":
            continue
        pin = row["pin"].rsplit("/", 1)[-1]
        key = pin if pin in partition else f"{row['clock']}@{pin}"
        if key not in partition:
            raise InputError(f"the partition's table has no clock {pin} (pin {row['pin']})")
        inner = partition[key]
        entry = clocks.setdefault(row["clock"], {"early": None, "late": None, "sinks": 0, "srams": 0,
                                                 "levels": 0, "via": []})
        early = row["arrival_ps"] + inner["early"]
        late = row["arrival_ps"] + inner["late"]
        entry["early"] = early if entry["early"] is None else min(entry["early"], early)
        entry["late"] = late if entry["late"] is None else max(entry["late"], late)
        entry["sinks"] += inner["sinks"]
        entry["srams"] += inner["srams"]
        entry["levels"] = max(entry["levels"], row["levels"] + inner["levels"])
        entry["via"].append((row["pin"], row["arrival_ps"], row["levels"], inner))
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, help="CORNER=FILE, this level's raw table")
    parser.add_argument("--partition-table", action="append", default=[],
                        help="CORNER=FILE, the partition's raw table, at the top")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        corners = {}
        for item in arguments.table:
            corner, _, path = item.partition("=")
            corners[corner] = read_table(path)
        partitions = {}
        for item in arguments.partition_table:
            corner, _, path = item.partition("=")
            partitions[corner] = read_table(path)
        for corner in ("slow", "fast"):
            if corner not in corners:
                raise InputError(f"no {corner} corner table")
            if corners[corner][0]["corner"] != corner:
                raise InputError(f"the {corner} table is of the {corners[corner][0]['corner']} corner")
        has_partitions = any(row["kind"] == "partition" for _, rows in corners.values() for row in rows)
        if has_partitions:
            for corner in ("slow", "fast"):
                if corner not in partitions:
                    raise InputError(f"partition clock pins at this level, but no partition table at {corner}")
        figures = {}
        for corner, (notes, rows) in corners.items():
            if has_partitions:
                figures[corner] = composed_figures(rows, own_figures(partitions[corner][1]))
            else:
                figures[corner] = own_figures(rows)
    except InputError as error:
        print(f"clock_report: {error}", file=sys.stderr)
        print(f"FAIL clocks: input unusable ({error})")
        return 1

    level = corners["slow"][0].get("level", "?")
    notes_all = [notes for notes, _ in corners.values()] + [notes for notes, _ in partitions.values()]
    estimate = any("estimated" in notes["parasitics"] for notes in notes_all)
    ideal = any(notes["clocks"] != "propagated" for notes in notes_all)

    lines = [f"Clock insertion delay and skew of {level}, at every register and SRAM clock pin", ""]
    for corner, (notes, _) in sorted(corners.items()):
        lines.append(f"{corner}: {notes.get('database', '?')}, parasitics {notes['parasitics']}, "
                     f"clocks {notes['clocks']}")
    for corner, (notes, _) in sorted(partitions.items()):
        lines.append(f"{corner}, partition: {notes.get('database', '?')}, parasitics {notes['parasitics']}, "
                     f"clocks {notes['clocks']}")
    if has_partitions:
        lines.append("A partition's registers count with the top's arrival at the partition's clock pin plus the "
                     "partition's own arrival from that pin, at the same corner.")
    if estimate:
        lines.append("Parasitics are estimated from placement, so the figures are estimates.")
    lines.append("")
    lines.append(f"{'clock':<14} {'corner':<6} {'sinks':>6} {'srams':>5} {'levels':>6} {'insertion':>9} "
                 f"{'limit':>5} {'skew':>6} {'limit':>5}  result")

    failures = []
    worst = {}
    for clock in sorted(figures["slow"]):
        limit = limits_of(clock)
        for corner in ("slow", "fast"):
            entry = figures[corner].get(clock)
            if entry is None:
                failures.append(f"{clock}: no sinks at the {corner} corner")
                continue
            insertion = entry["late"]
            skew = entry["late"] - entry["early"]
            problems = []
            if limit:
                if insertion > limit[0]:
                    problems.append(f"insertion {insertion:.1f} ps over {limit[0]:.0f}")
                if skew > limit[1]:
                    problems.append(f"skew {skew:.1f} ps over {limit[1]:.0f}")
                if entry["levels"] == 0:
                    problems.append("no clock tree (no buffer between the pin and any sink)")
                group = "core_clk" if clock == "core_clk" else "lane"
                best = worst.get(group, (0.0, 0.0))
                worst[group] = (max(best[0], insertion), max(best[1], skew))
            result = "FAIL" if problems else ("ok" if limit else "not judged")
            limit_text = (f"{limit[0]:>5.0f}", f"{limit[1]:>5.0f}") if limit else ("-".rjust(5), "-".rjust(5))
            lines.append(f"{clock:<14} {corner:<6} {entry['sinks']:>6} {entry['srams']:>5} {entry['levels']:>6} "
                         f"{insertion:>9.1f} {limit_text[0]} {skew:>6.1f} {limit_text[1]}  {result}")
            failures += [f"{clock} at {corner}: {problem}" for problem in problems]

    if has_partitions:
        lines.append("")
        lines.append("Partition clock pins (top arrival + partition's own early and late arrival), slow corner:")
        for clock in sorted(figures["slow"]):
            for pin, arrival, levels, inner in figures["slow"][clock]["via"]:
                lines.append(f"  {pin:<28} {arrival:>8.1f} + {inner['early']:.1f} .. {inner['late']:.1f}")

    if ideal:
        failures.append("clocks were not propagated, so no insertion delay was measured")
    summary_parts = []
    for group, label in (("core_clk", "core_clk"), ("lane", "rx/tx clocks")):
        if group in worst:
            summary_parts.append(f"{label} insertion {worst[group][0]:.1f} ps, skew {worst[group][1]:.1f} ps")
    verdict = "FAIL" if failures else "PASS"
    reasons = ""
    if any("no clock tree" in failure for failure in failures):
        reasons = "; no clock tree yet, so these are arrivals over unbuffered nets, not tree figures"
    qualifier = " (estimate)" if estimate else ""
    summary = f"{verdict} clocks {level}: " + "; ".join(summary_parts) + qualifier + reasons
    lines.append("")
    lines += failures
    lines.append(summary)
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
