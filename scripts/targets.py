#!/usr/bin/env python3
"""Holds both levels to the targets that sign-off doesn't judge."""

import argparse
import json
import pathlib
import re
import sys

UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 3.0
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 28.0
IR_LIMIT_PCT = 3.0
COPIES = 8
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class InputError(Exception):
    pass


def read_text(path, what):
    if not path:
        raise InputError(f"no {what} given")
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error}")


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = read_text(path, "LEF")
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            (macros if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    if not macros:
        raise InputError("no macro sizes in the LEF files")
    return macros, sites


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    rows = [(row[0], float(row[1]) / scale, float(row[2]) / scale, int(row[3]), float(row[4]) / scale)
            for row in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                  text, re.M)]
    cells = []
    for entry in components.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        location = (float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3)) if place else None
        cells.append((match.group(1), match.group(2), location))
    if len(cells) != int(components.group(1)):
        raise InputError(f"{path}: {len(cells)} components read, {components.group(1)} declared")
    box = [float(value) / scale for value in die.groups()]
    return {"path": path, "die": box, "rows": rows, "cells": cells}


def utilization(design, macros, sites):
    if not design["rows"]:
        raise InputError(f"{design['path']}: no rows")
    core = 0.0
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise InputError(f"no SITE {site} in the LEF files")
        core += count * step * sites[site][1]
    area = 0.0
    for name, master, location in design["cells"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in macros:
            raise InputError(f"{design['path']}: no LEF size for {master}")
        if location is None:
            raise InputError(f"{design['path']}: {name} is not placed")
        width, height = macros[master]
        area += width * height
    return 100.0 * area / core, area, core


def channels(design, macros):
    """Gaps along each row of partitions, from the die's west edge to its east edge."""
    placed = []
    for name, master, location in design["cells"]:
        if master != "xbar_port":
            continue
        if location is None:
            raise InputError(f"{design['path']}: {name} is not placed")
        width, height = macros.get(master, (None, None))
        if width is None:
            raise InputError("no LEF size for xbar_port")
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name, x, y, width, height))
    if len(placed) != COPIES:
        raise InputError(f"{design['path']}: {len(placed)} copies of xbar_port, {COPIES} expected")
    west, _, east, _ = design["die"]
    gaps = []
    for y in sorted({item[2] for item in placed}):
        row = sorted((item for item in placed if item[2] == y), key=lambda item: item[1])
        edge, left = west, "west edge"
        for name, x, _, width, _ in row:
            gaps.append((f"{left} to {name}", x - edge))
            edge, left = x + width, name
        gaps.append((f"{left} to east edge", east - edge))
    return gaps


def slvt(design):
    total = 0
    slvt_cells = 0
    for name, master, location in design["cells"]:
        flavour = STANDARD_CELL.search(master)
        if not flavour or PHYSICAL_ONLY.match(master):
            continue
        total += 1
        slvt_cells += flavour.group(1) == "SL"
    if not total:
        raise InputError(f"{design['path']}: no standard cells")
    return slvt_cells, total


def ir_drops(path, level):
    """Each rail's drop in percent from a level's sign-off report."""
    if not path or not pathlib.Path(path).exists():
        raise InputError(f"no sign-off report of {level} at {path or '(none given)'}, so its IR drop is unknown; "
                         "run sign-off on the routed level first")
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: unreadable ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise InputError(f"{path}: the ir check of {level} did not run (verdict {report.get('verdict', '?')})")
    if check.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the ir check of {level} ended '{check.get('status')}'")
    rails = {}
    for item in check.get("items", []):
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not match:
            raise InputError(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')}")
        rails[item["name"].split("/")[-1]] = float(match.group(1))
    if not rails:
        raise InputError(f"{path}: the ir check of {level} lists no rail")
    return rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, SRAM and partition LEF")
    parser.add_argument("--partition-signoff", help="the partition's sign-off report.json")
    parser.add_argument("--top-signoff", help="the top's sign-off report.json")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    results = []

    def record(name, passed, figure, note=""):
        results.append((name, passed, figure))
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}{'  ' + note if note else ''}")

    try:
        macros, sites = read_lefs(arguments.lef)
        partition = read_def(arguments.partition_def)
        top = read_def(arguments.top_def)
    except InputError as error:
        print(f"targets: {error}", file=sys.stderr)
        print(f"FAIL targets: input unusable ({error})")
        return 1
    lines.append(f"Targets of xbar_port ({arguments.partition_def}) and xbar_top ({arguments.top_def})")
    lines.append("")

    # Partition utilization
    try:
        percent, area, core = utilization(partition, macros, sites)
        low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
        record("utilization xbar_port", low <= percent <= high,
               f"{percent:.1f}% ({area:.0f} of {core:.0f} um2), target {UTILIZATION_PCT:.0f}% within "
               f"{low:.0f} to {high:.0f}%")
    except InputError as error:
        record("utilization xbar_port", False, f"unknown ({error})")

    # Channels
    try:
        gaps = channels(top, macros)
        widest = max(width for _, width in gaps)
        narrowest = min(width for _, width in gaps)
        record("channels xbar_top", 0 <= narrowest and widest <= CHANNEL_LIMIT_UM + 1e-6,
               f"widest {widest:.2f} um, narrowest {narrowest:.2f} um (at most {CHANNEL_LIMIT_UM:.0f}, none negative)")
        for name, width in gaps:
            lines.append(f"        {name:<28} {width:6.2f} um")
    except InputError as error:
        record("channels xbar_top", False, f"unknown ({error})")

    # SLVT share
    try:
        port_slvt, port_total = slvt(partition)
        top_slvt, top_total = slvt(top)
        slice_slvt = COPIES * port_slvt + top_slvt
        slice_total = COPIES * port_total + top_total
        for name, count, total in (("xbar_port", port_slvt, port_total), ("xbar_top own cells", top_slvt, top_total),
                                   (f"slice ({COPIES} partitions and the top)", slice_slvt, slice_total)):
            share = 100.0 * count / total
            record(f"SLVT share {name}", share <= SLVT_LIMIT_PCT,
                   f"{share:.1f}% ({count} of {total} cells, at most {SLVT_LIMIT_PCT:.0f}%)")
    except InputError as error:
        record("SLVT share slice", False, f"unknown ({error})")

    # IR drop of both levels, added per rail
    try:
        partition_rails = ir_drops(arguments.partition_signoff, "xbar_port")
        top_rails = ir_drops(arguments.top_signoff, "xbar_top")
        for rail in sorted(set(partition_rails) | set(top_rails)):
            if rail not in partition_rails or rail not in top_rails:
                record(f"IR drop {rail}", False, "the rail is missing at one level")
                continue
            total = partition_rails[rail] + top_rails[rail]
            record(f"IR drop {rail}", total <= IR_LIMIT_PCT,
                   f"{total:.2f}% (partition {partition_rails[rail]:.2f} + top {top_rails[rail]:.2f}, "
                   f"at most {IR_LIMIT_PCT:.0f}%)")
    except InputError as error:
        record("IR drop", False, f"unknown ({error})")

    failed = [name for name, passed, _ in results if not passed]
    short = []
    for name, _, figure in results:
        if name.startswith("SLVT share") and not name.startswith("SLVT share slice"):
            continue
        label = name.split(" (")[0].replace(" xbar_port", "").replace(" xbar_top", "")
        short.append(f"{label} {figure.split(' (')[0].split(', narrowest')[0]}"[:60])
    summary = ("PASS" if not failed else "FAIL") + " targets: " + "; ".join(short)
    if failed:
        summary += " (failed: " + ", ".join(failed) + ")"
    lines.append("")
    lines.append(summary)
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
