#!/usr/bin/env python3
"""Figures of the VOQ loop runs: voq_loop_figures.py FIGURES LOG..."""

import re
import sys

RUN = re.compile(r"voq_loop: run seed (\d+) skew_ps (\d+) cells (\d+) core_phase_ps (\d+)$")
LANES = re.compile(r"voq_loop: port \d lanes at -?\d+ -?\d+ -?\d+ -?\d+ ps, tx at \d+ ps$")
LINE_CARD = re.compile(r"voq_loop: line card acts ([\d.]+) ns after the last word$")
CELL = re.compile(
    r"voq_loop: cell port (\d) dest (\d) type (idle|data) first_lane (\d) spread ([\d.]+)"
    r" pop ([\d.]+) commit ([\d.]+) start ([\d.]+) free ([\d.]+) decision ([\d.]+)"
    r" handover ([\d.]+) ready ([\d.]+) first_out ([\d.]+) last_out ([\d.]+) marker ([01])$")
SLOTS = re.compile(r"voq_loop: egress slots (\d+), carrying a cell (\d+)$")
COUNT = re.compile(r"voq_loop: (\d+) cells measured, (\d+) probe errors, (\d+) failures$")
VERDICT = re.compile(r"voq_loop: (PASS|FAIL)$")
EXIT = re.compile(r"voq_loop: exit status (\d+)$")

BOUNDARIES = ["pop", "commit", "start", "free", "decision", "handover", "ready", "first_out", "last_out"]

# Rows of the loop budget, each from one boundary to the next
STEPS = [
    ("deskew, with the lane skew", None, "pop"),
    ("rest of the words, CRC-32 check and commit", "pop", "commit"),
    ("arbitration and transfer until the last word leaves the VOQ", "commit", "free"),
    ("header wait for the next egress cell", "free", "decision"),
    ("tx FIFO write and its crossing", "decision", "ready"),
    ("slot start or marker, and the four lane cycles", "ready", "last_out"),
]

# Finer steps inside the rows above
DETAILS = [
    ("arbitration (commit to transfer start)", "commit", "start"),
    ("transfer (start to the last word read)", "start", "free"),
    ("egress words and CRC-32 into the tx FIFO", "decision", "handover"),
    ("write pointer to tx_clk", "handover", "ready"),
    ("wait for a slot start", "ready", "first_out"),
    ("first to last word at the tx pins", "first_out", "last_out"),
]


def stats(values):
    return min(values), sum(values) / len(values), max(values)


def read_log(path, runs, problems):
    run = None
    verdict = None
    counted = None
    status = None
    with open(path, errors="replace") as log:
        for number, text in enumerate(log, 1):
            line = text.rstrip("\n")
            if "BENCH FAIL" in line:
                problems.append(f"{path}:{number}: {line.strip()}")
                continue
            if not line.startswith("voq_loop:"):
                continue
            match = RUN.match(line)
            if match:
                run = {"log": path, "seed": int(match[1]), "skew_ps": int(match[2]),
                       "cells_asked": int(match[3]), "cells": [], "slots": None, "line_card_ns": None}
                runs.append(run)
                continue
            if run is None:
                problems.append(f"{path}:{number}: bench line before the run line: {line}")
                continue
            if LANES.match(line):
                continue
            match = LINE_CARD.match(line)
            if match:
                run["line_card_ns"] = float(match[1])
                continue
            match = CELL.match(line)
            if match:
                cell = {"port": int(match[1]), "dest": int(match[2]), "type": match[3],
                        "first_lane": int(match[4]), "spread": float(match[5]), "marker": int(match[15])}
                for name, value in zip(BOUNDARIES, match.groups()[5:14]):
                    cell[name] = float(value)
                if abs(cell["spread"] * 1000.0 - run["skew_ps"]) > 1.0:
                    problems.append(f"{path}:{number}: rx lanes {cell['spread']:.3f} ns apart at the pins")
                run["cells"].append(cell)
                continue
            match = SLOTS.match(line)
            if match:
                run["slots"] = (int(match[1]), int(match[2]))
                continue
            match = COUNT.match(line)
            if match:
                counted = int(match[1])
                continue
            match = EXIT.match(line)
            if match:
                status = int(match[1])
                continue
            match = VERDICT.match(line)
            if match:
                if verdict is not None:
                    problems.append(f"{path}:{number}: a second verdict")
                verdict = match[1]
                continue
            problems.append(f"{path}:{number}: line not understood: {line}")
    if run is None:
        problems.append(f"{path}: no run line")
        return
    if status != 0:
        problems.append(f"{path}: simulator exit status {status if status is not None else 'missing'}")
    if verdict != "PASS":
        problems.append(f"{path}: verdict {verdict or 'missing'}")
    if counted is None or counted != len(run["cells"]) or counted != run["cells_asked"]:
        problems.append(f"{path}: {len(run['cells'])} cell lines, bench counted {counted}, asked for {run['cells_asked']}")
    if run["slots"] is None:
        problems.append(f"{path}: no egress slot count")
    if run["line_card_ns"] is None:
        problems.append(f"{path}: no line card delay")


# Every problem found in a log fails the figures, as does a skew without
# cells, so that a broken run never passes as a short one.
def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    figures_path = sys.argv[1]
    runs = []
    problems = []
    for path in sys.argv[2:]:
        try:
            read_log(path, runs, problems)
        except OSError as error:
            problems.append(f"{path}: {error}")

    skews = sorted({run["skew_ps"] for run in runs}, reverse=True)
    lines = []
    summary = []
    for skew in skews:
        chosen = [run for run in runs if run["skew_ps"] == skew]
        cells = [cell for run in chosen for cell in run["cells"]]
        if not cells:
            problems.append(f"skew {skew} ps: no cells measured")
            continue
        seeds = sorted(run["seed"] for run in chosen)
        low, mean, high = stats([cell["last_out"] for cell in cells])
        spread_low, _, spread_high = stats([cell["spread"] for cell in cells])
        slots = sum(run["slots"][0] for run in chosen if run["slots"])
        carried = sum(run["slots"][1] for run in chosen if run["slots"])
        markers = sum(cell["marker"] for cell in cells)
        idle = sum(cell["type"] == "idle" for cell in cells)
        line_card = sorted({run["line_card_ns"] for run in chosen if run["line_card_ns"] is not None})
        lines.append(f"skew {skew / 1000:.1f} ns: {len(cells)} cells over {len(seeds)} seeds ({' '.join(map(str, seeds))})")
        lines.append(f"  rx lane spread measured at the pins {spread_low:.3f} to {spread_high:.3f} ns")
        lines.append(f"  slice share, first rx word to the last tx word of the freeing header:"
                     f" min {low:.3f} mean {mean:.3f} max {high:.3f} ns")
        for name, start, end in STEPS + DETAILS:
            values = [cell[end] - (cell[start] if start else 0.0) for cell in cells]
            step_low, step_mean, step_high = stats(values)
            lines.append(f"  step {name}: min {step_low:.3f} mean {step_mean:.3f} max {step_high:.3f} ns")
        lines.append(f"  freeing header on an idle cell: {idle} of {len(cells)}")
        lines.append(f"  marker between the header's ready on tx_clk and its first word: {markers} of {len(cells)}")
        lines.append(f"  egress slots carrying a cell: {carried} of {slots}"
                     f" ({100.0 * carried / slots if slots else 0.0:.1f}%)")
        lines.append(f"  line card acts {', '.join(f'{value:.3f}' for value in line_card)} ns after the last word")
        plural = "s" if len(seeds) != 1 else ""
        summary.append(f"voq-loop: skew {skew / 1000:.1f} ns, {len(cells)} cells, {len(seeds)} seed{plural}:"
                       f" min {low:.1f} mean {mean:.1f} max {high:.1f} ns")

    if not skews:
        problems.append("no run found in the logs")
    for problem in problems:
        lines.append(f"problem: {problem}")
    with open(figures_path, "w") as figures:
        figures.write("\n".join(lines) + "\n")
    for line in summary:
        print(line)
    for problem in problems[:10]:
        print(f"voq-loop: {problem}")
    if problems:
        print(f"voq-loop: FAIL, {len(problems)} problem{'s' if len(problems) != 1 else ''}, see {figures_path}")
        sys.exit(1)
    print(f"voq-loop: figures in {figures_path}")


if __name__ == "__main__":
    main()
