#!/usr/bin/env python3
"""Figures of the reset tail runs: rx_reset_tail_figures.py FIGURES LOG..."""

import re
import sys

NUMBER = r"(-?[\d.]+)"
RUN = re.compile(r"reset_tail: run seed (\d+) kind (rx|tx|core) load (idle|light|line|burst) resets (\d+) core_phase_ps (\d+)$")
LANES = re.compile(r"reset_tail: port \d lanes at \d+ \d+ \d+ \d+ ps, tx at \d+ ps$")
RX = re.compile(rf"reset_tail: reset rx port (\d) number (\d+) sync {NUMBER} tail {NUMBER}"
                r" old_after (\d+) kind (data|idle|resync)$")
WINDOW = re.compile(rf"reset_tail: reset (tx|core) port (\d) number (\d+) sync {NUMBER} tail {NUMBER}"
                    rf" word {NUMBER} kind (data|idle|resync)$")
COUNT = re.compile(r"reset_tail: (\d+) resets measured, (\d+) probe errors, (\d+) failures$")
VERDICT = re.compile(r"reset_tail: (PASS|FAIL)$")
EXIT = re.compile(r"reset_tail: exit status (\d+)$")

KINDS = ["rx", "tx", "core"]
LOADS = ["idle", "light", "line", "burst"]


def stats(values):
    ordered = sorted(values)
    high = ordered[min(len(ordered) - 1, int(0.99 * len(ordered)))]
    return ordered[0], sum(ordered) / len(ordered), high, ordered[-1]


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
            if not line.startswith("reset_tail:"):
                continue
            match = RUN.match(line)
            if match:
                run = {"log": path, "seed": int(match[1]), "kind": match[2], "load": match[3],
                       "resets": int(match[4]), "events": []}
                runs.append(run)
                continue
            if run is None:
                problems.append(f"{path}:{number}: bench line before the run line: {line}")
                continue
            if LANES.match(line):
                continue
            match = RX.match(line)
            if match:
                event = {"port": int(match[1]), "sync": float(match[3]), "tail": float(match[4]),
                         "old_after": int(match[5]), "cell": match[6], "kind": "rx"}
                run["events"].append(event)
                if run["kind"] != "rx":
                    problems.append(f"{path}:{number}: rx reset in a {run['kind']} run")
                continue
            match = WINDOW.match(line)
            if match:
                event = {"port": int(match[2]), "sync": float(match[4]), "tail": float(match[5]),
                         "word": float(match[6]), "cell": match[7], "kind": match[1]}
                run["events"].append(event)
                if run["kind"] != match[1]:
                    problems.append(f"{path}:{number}: {match[1]} reset in a {run['kind']} run")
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
    expected = run["resets"] * (8 if run["kind"] == "core" else 1)
    if status != 0:
        problems.append(f"{path}: simulator exit status {status if status is not None else 'missing'}")
    if verdict != "PASS":
        problems.append(f"{path}: verdict {verdict or 'missing'}")
    if counted is None or counted != len(run["events"]) or counted != expected:
        problems.append(f"{path}: {len(run['events'])} reset lines, bench counted {counted}, expected {expected}")


def describe(event, run):
    return f"seed {run['seed']} port {event['port']}"


def group_lines(kind, load, chosen, lines, summary, problems):
    pairs = [(event, run) for run in chosen for event in run["events"]]
    if not pairs:
        problems.append(f"{kind} reset at {load} load: no resets measured")
        return
    seeds = sorted(run["seed"] for run in chosen)
    events = [event for event, _ in pairs]
    low, mean, high99, high = stats([event["tail"] for event in events])
    worst_event, worst_run = max(pairs, key=lambda pair: pair[0]["tail"])
    sync_low, _, _, sync_high = stats([event["sync"] for event in events])
    lines.append(f"{kind} reset, {load} load: {len(events)} resets over {len(seeds)} seeds ({' '.join(map(str, seeds))})")
    lines.append(f"  pin to the synchronized reset: {sync_low:.3f} to {sync_high:.3f} ns")
    lines.append(f"  last word of the last old cell after the pin: min {low:.3f} mean {mean:.3f}"
                 f" p99 {high99:.3f} max {high:.3f} ns ({describe(worst_event, worst_run)}, {worst_event['cell']})")
    after = [event for event in events if event["tail"] > 0.0]
    lines.append(f"  resets with an old cell ending after the pin: {len(after)} of {len(events)}")
    for cell in ["data", "idle", "resync"]:
        values = [event["tail"] for event in events if event["cell"] == cell]
        if values:
            lines.append(f"  last old cell {cell}: {len(values)}, latest {max(values):.3f} ns")
    if kind == "rx":
        counts = {}
        for event in events:
            counts[event["old_after"]] = counts.get(event["old_after"], 0) + 1
        spread = ", ".join(f"{ahead}: {counts[ahead]}" for ahead in sorted(counts))
        lines.append(f"  old cells not yet out at the pin: {spread}")
        word = high
    else:
        word_low, word_mean, _, word = stats([event["word"] for event in events])
        lines.append(f"  last valid word at the tx pins after the pin: min {word_low:.3f} mean {word_mean:.3f}"
                     f" max {word:.3f} ns")
    plural = "s" if len(seeds) != 1 else ""
    text = f"reset-tail: {kind} reset, {load} load, {len(events)} resets, {len(seeds)} seed{plural}: " \
           f"last old cell at most {high:.1f} ns after the pin, mean {mean:.1f} ns"
    if kind != "rx":
        text += f", last word at most {word:.1f} ns"
    summary.append(text)


# Every problem found in a log fails the figures, as does a reset kind and
# load without resets, so that a broken run never passes as a short one.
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

    lines = []
    summary = []
    for kind in KINDS:
        for load in LOADS:
            chosen = [run for run in runs if run["kind"] == kind and run["load"] == load]
            if chosen:
                group_lines(kind, load, chosen, lines, summary, problems)
    if not runs:
        problems.append("no run found in the logs")
    for problem in problems:
        lines.append(f"problem: {problem}")
    with open(figures_path, "w") as figures:
        figures.write("\n".join(lines) + "\n")
    for line in summary:
        print(line)
    for problem in problems[:10]:
        print(f"reset-tail: {problem}")
    if problems:
        print(f"reset-tail: FAIL, {len(problems)} problem{'s' if len(problems) != 1 else ''}, see {figures_path}")
        sys.exit(1)
    print(f"reset-tail: figures in {figures_path}")


if __name__ == "__main__":
    main()
