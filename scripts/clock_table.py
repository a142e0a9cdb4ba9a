#!/usr/bin/env python3
"""Clock table of the slice for the documents, in both modes and at both corners, from the raw tables of clock_sinks.tcl."""

import argparse
import pathlib
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from clock_report import InputError, composed_figures, limits_of, own_figures, read_table  # noqa: E402

CORNERS = ("slow", "fast")
PORTS = range(8)
CLOCKS = {
    "func": ["core_clk"] + [f"p{port}_rx{lane}_clk" for port in PORTS for lane in range(4)]
    + [f"p{port}_tx_clk" for port in PORTS] + ["pclk"],
    "shift": ["test_clk"],
}


def tables(items):
    """{(mode, corner): path} from MODE:CORNER=FILE arguments."""
    found = {}
    for item in items:
        key, _, path = item.partition("=")
        mode, _, corner = key.partition(":")
        if mode not in CLOCKS or corner not in CORNERS or not path:
            raise InputError(f"table argument {item!r} is not MODE:CORNER=FILE")
        found[(mode, corner)] = path
    for mode in CLOCKS:
        for corner in CORNERS:
            if (mode, corner) not in found:
                raise InputError(f"no {mode} table at the {corner} corner")
    return found


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def sram_lead(rows):
    """The top's register mean on core_clk, the SRAMs' arrivals and each SRAM's lead on that mean."""
    registers = [row["arrival_ps"] for row in rows if row["clock"] == "core_clk" and row["kind"] == "register"]
    srams = [row["arrival_ps"] for row in rows if row["clock"] == "core_clk" and row["kind"] == "sram"]
    partitions = [row["arrival_ps"] for row in rows if row["clock"] == "core_clk" and row["kind"] == "partition"]
    if not registers or not srams or not partitions:
        raise InputError("core_clk reaches no register, SRAM or partition pin of the top")
    mean = statistics.fmean(registers)
    leads = [mean - arrival for arrival in srams]
    return {"mean": mean, "srams": srams, "leads": leads, "partitions": partitions, "count": len(srams)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", action="append", required=True, help="MODE:CORNER=FILE, the top's raw table")
    parser.add_argument("--partition", action="append", required=True, help="MODE:CORNER=FILE, the partition's")
    parser.add_argument("--run", required=True, help="run of the slice's layout")
    parser.add_argument("--partition-run", required=True, help="run of the partition's layout")
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    try:
        top_paths = tables(arguments.top)
        partition_paths = tables(arguments.partition)
        figures = {}
        leads = {}
        unclocked = {}
        for (mode, corner), path in top_paths.items():
            pins = []
            notes, rows = read_table(path, unclocked=pins)
            if notes["corner"] != corner or notes["clocks"] != "propagated" or "extracted" not in notes["parasitics"]:
                raise InputError(f"{path}: {notes['corner']} corner, clocks {notes['clocks']}, parasitics "
                                 f"{notes['parasitics']}; the document takes {corner} with extracted parasitics "
                                 "and propagated clocks")
            inner_notes, inner_rows = read_table(partition_paths[(mode, corner)])
            if inner_notes["corner"] != corner or inner_notes["clocks"] != "propagated" \
                    or "extracted" not in inner_notes["parasitics"]:
                raise InputError(f"{partition_paths[(mode, corner)]}: not the {corner} corner with extracted "
                                 "parasitics and propagated clocks")
            figures[(mode, corner)] = composed_figures(rows, own_figures(inner_rows))
            unclocked[(mode, corner)] = pins
            if mode == "func":
                leads[corner] = sram_lead(rows)
        for (mode, corner), pins in unclocked.items():
            if mode == "func" and pins:
                raise InputError(f"func {corner}: partition clock pins that no clock reaches: {', '.join(pins[:4])}")
    except InputError as error:
        print(f"clock_table: {error}", file=sys.stderr)
        print(f"FAIL clock table: input unusable ({error})")
        return 1

    failures = []
    rows = []
    for mode, clocks in CLOCKS.items():
        for clock in clocks:
            limit = limits_of(clock) if mode == "func" else None
            entries = {corner: figures[(mode, corner)].get(clock) for corner in CORNERS}
            first = entries["slow"] or entries["fast"] or {}
            row = [f"``{clock}``", mode, first.get("sinks", "-"), first.get("srams", "-")]
            result = "within" if limit else "no limit"
            for corner, entry in entries.items():
                if entry is None:
                    failures.append(f"{clock} ({mode}) reaches no sink at the {corner} corner")
                    row += ["-", "-", "-"]
                    result = "missing"
                    continue
                skew = entry["late"] - entry["early"]
                row += [f"{entry['early']:.1f}", f"{entry['late']:.1f}", f"{skew:.1f}"]
                if not limit:
                    continue
                problems = []
                if entry["late"] > limit[0]:
                    problems.append(f"insertion {entry['late']:.1f} ps over {limit[0]:.0f}")
                if skew > limit[1]:
                    problems.append(f"skew {skew:.1f} ps over {limit[1]:.0f}")
                if entry["levels"] == 0:
                    problems.append("no clock tree")
                if problems:
                    result = "over"
                    failures += [f"{clock} at the {corner} corner: {problem}" for problem in problems]
            row.append(f"{limit[0]:.0f} / {limit[1]:.0f}" if limit else "-")
            row.append(result)
            rows.append(row)

    lines = [
        ".. Generated by scripts/clock_table.py (make doc-tables)",
        "",
        "Clocks",
        "======",
        "",
        "Every clock of the slice enters at a pin of the slice and reaches its registers through the top's",
        "tree, and the partitions' registers through each partition's own tree behind its clock pin. The",
        "insertion delay of a clock is the latest arrival of its rising edge at a flop or SRAM clock pin,",
        "counted from the slice's pin, and the earliest arrival is given beside it. The skew is the",
        "difference of the two, over every flop and SRAM that the clock reaches, the partitions' own",
        "included. The specification bounds core_clk at 600 ps of insertion and 100 ps of skew, and each",
        "rx and tx clock at 350 ps and 80 ps. It gives no bound for pclk or for test_clk.",
        "",
        f"The figures come from the final layouts of runs {arguments.run} (the slice) and",
        f"{arguments.partition_run} (the partition), each with its extracted parasitics and propagated",
        "clocks, timed at the slow and the fast corner. The functional clocks are read with the",
        "functional constraints and test_clk with the shift constraints, in which test_clk drives every",
        "register through the clock muxes. A partition's registers count with the top's arrival at the",
        "partition's clock pin plus the partition's own arrival from that pin at the same corner, so the",
        "partition's tree is timed as it was laid out, with the partition's input driver on the clock pin",
        "rather than the top's buffer.",
        "",
        "Times are in ps. Sinks are the flop and SRAM clock pins that the clock reaches.",
        "",
    ]
    header = ["clock", "mode", "sinks", "SRAMs", "slow min", "slow max", "slow skew", "fast min", "fast max",
              "fast skew", "limit", "result"]
    lines += rst_table(header, rows)
    lines.append("")
    if failures:
        lines.append(f"{len(failures)} {'limit is' if len(failures) == 1 else 'limits are'} missed:")
        lines.append("")
        lines += [f"- {failure}" for failure in failures]
    else:
        lines.append("Every clock with a limit meets it at both corners.")
    pins = unclocked[("shift", "slow")]
    if pins:
        lines += ["", f"In shift the {len(pins)} rx clock pins of the partitions carry no clock, since test_clk reaches",
                  "the lane registers through each partition's test_clk pin, and the tx clock pins are held low."]

    lines += [
        "",
        "SRAMs on core_clk",
        "-----------------",
        "",
        "The SRAMs' clock pins are tapped ahead of the top's registers, so that hold into the SRAMs is",
        "met with little buffering and their read path gains time. The lead of an SRAM is the mean arrival",
        "at the top's own registers minus the SRAM's arrival. The skew above already counts the SRAMs.",
        "",
    ]
    header = ["corner", "SRAM clock pins", "registers' mean", "SRAM arrival", "lead min", "lead max", "lead mean",
              "partition pins"]
    rows = []
    for corner in CORNERS:
        lead = leads[corner]
        rows.append([corner, lead["count"], f"{lead['mean']:.1f}",
                     f"{min(lead['srams']):.1f} to {max(lead['srams']):.1f}", f"{min(lead['leads']):.1f}",
                     f"{max(lead['leads']):.1f}", f"{statistics.fmean(lead['leads']):.1f}",
                     f"{min(lead['partitions']):.1f} to {max(lead['partitions']):.1f}"])
    lines += rst_table(header, rows)
    lines += ["", "The last column is the top's arrival at the eight partitions' core_clk pins.",
              "", "This file is written by scripts/clock_table.py (``make doc-tables``) from the timer's",
              "tables of both levels, modes and corners, so a change belongs in the script."]
    pathlib.Path(arguments.rst).write_text("\n".join(lines) + "\n")

    verdict = "FAIL" if failures else "PASS"
    summary = f"{verdict} clock table: {sum(len(clocks) for clocks in CLOCKS.values())} clocks at both corners"
    if failures:
        summary += f", {len(failures)} {'limit' if len(failures) == 1 else 'limits'} missed ({failures[0]})"
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
