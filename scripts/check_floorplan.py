#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

PARTITION = "xbar_port"
SRAM = "fakeregfile_128x64"
UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.05     # taps, buffering and resizing up to placement
MAX_PAIR_CHANNEL = 20.0
ROUTING_LAYERS = {"top": ("M2", "M7"), "partition": ("M2", "M6")}
# DEF orientations by their usual names
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_lef_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.M | re.S).group(1)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        if rect and (not use or use.group(1) not in ("POWER", "GROUND")):
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def read_config(path):
    settings = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", Path(path).read_text(), re.M):
        settings[name] = value
    return settings


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = die
        self.rows = [(float(x) / self.dbu, float(y) / self.dbu, int(nx), float(step) / self.dbu)
                     for x, y, nx, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M)]
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)(?:.*?)\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                section.group(1) if section else "", re.M):
            self.components[name.replace("\\", "")] = (master, float(x) / self.dbu, float(y) / self.dbu, orient)
        self.unplaced = len(re.findall(r"\+\s+UNPLACED", section.group(1))) if section else 0
        pins_section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
        self.pins = {}
        for block in (re.split(r"(?m)^\s*-\s+", pins_section.group(1)) if pins_section else []):
            name = re.match(r"\s*(\S+)", block)
            layer = re.search(r"LAYER\s+(\S+)", block)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", block)
            if name and place and "USE POWER" not in block and "USE GROUND" not in block:
                self.pins[name.group(1).replace("\\", "")] = (layer.group(1) if layer else None,
                                                             float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu)
        self.nets = {}
        nets_section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
        for block in (nets_section.group(1).split(";") if nets_section else []):
            head = re.match(r"\s*-\s+(\S+)", block)
            if head:
                self.nets[head.group(1).replace("\\", "")] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if ORIENT.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(point, component, size):
    _, x, y, orient = component
    px, py = point
    width, height = size
    orient = ORIENT.get(orient, orient)
    local = {"R0": (px, py), "MX": (px, height - py), "MY": (width - px, py), "R180": (width - px, height - py)}
    if orient not in local:
        return None
    lx, ly = local[orient]
    return (x + lx, y + ly)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        self.failures += not ok


def check_top(design, sizes, settings, partition_lef, report):
    die_x0, die_y0, die_x1, die_y1 = design.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    report.check("outline", abs(width - 2 * height) < 0.01, f"{width:.2f} x {height:.2f} um")

    # partitions
    partitions = {n: c for n, c in design.components.items() if c[0] == PARTITION}
    wrong = []
    for name, component in partitions.items():
        port = int(re.search(r"(\d+)$", name).group(1))
        want = "MX" if port < 4 else "R0"
        if ORIENT.get(component[3]) != want:
            wrong.append(f"{name} {ORIENT.get(component[3], component[3])}")
    report.check("partition orientation", len(partitions) == 8 and not wrong,
                 f"{len(partitions)} partitions, north MX and south R0" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    # channels along each edge
    channels = []
    for row in (range(4), range(4, 8)):
        boxes = sorted(box(partitions[f"u_port{p}"], sizes) for p in row if f"u_port{p}" in partitions)
        edges = [die_x0] + [v for b in boxes for v in (b[0], b[2])] + [die_x1]
        channels += [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
    report.check("channels", bool(channels) and max(channels) <= 12.0 + 1e-6,
                 f"widest {max(channels):.3f} um (at most 12)" if channels else "no partitions")

    # SRAM pairs
    srams = {n: c for n, c in design.components.items() if c[0] == SRAM}
    problems = []
    pattern = re.compile(r"u_(input|output)_buffer(\d+)\b.*\bu_(low|high)$")
    pairs = {}
    for name, component in srams.items():
        match = pattern.search(name.replace("/", "."))
        if match:
            pairs.setdefault((match.group(1), match.group(2)), {})[match.group(3)] = component
        else:
            problems.append(f"{name} belongs to no buffer")
    for key, pair in sorted(pairs.items()):
        if set(pair) != {"low", "high"}:
            problems.append(f"{key[0]} buffer {key[1]} is not a pair")
            continue
        orients = sorted(ORIENT.get(c[3], c[3]) for c in pair.values())
        if orients != ["MY", "R0"]:
            problems.append(f"{key[0]} buffer {key[1]}: {' and '.join(orients)}")
            continue
        mirrored = next(c for c in pair.values() if ORIENT.get(c[3]) == "MY")
        upright = next(c for c in pair.values() if ORIENT.get(c[3]) == "R0")
        left, right = box(mirrored, sizes), box(upright, sizes)
        gap = right[0] - left[2]
        if abs(left[1] - right[1]) > 1e-3 or not 0 < gap <= MAX_PAIR_CHANNEL:
            problems.append(f"{key[0]} buffer {key[1]}: pins do not face across a channel (gap {gap:.2f} um)")
    report.check("SRAM orientation", len(srams) == 32 and not problems,
                 f"{len(srams)} SRAMs in {len(pairs)} R0 and MY pairs" + (f"; {'; '.join(problems)}" if problems else ""))

    # keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    zones = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in (box(c, sizes) for c in srams.values())]
    intruders = []
    for name, component in design.components.items():
        if component[0] in (SRAM, PARTITION) or component[0] not in sizes:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        if any(x0 < z[2] - 1e-6 and x1 > z[0] + 1e-6 and y0 < z[3] - 1e-6 and y1 > z[1] + 1e-6 for z in zones):
            intruders.append(name)
    rows_inside = 0
    for x, y, count, step in design.rows:
        x1, y1 = x + count * step, y + 0.27
        rows_inside += any(x < z[2] - 1e-6 and x1 > z[0] + 1e-6 and y < z[3] - 1e-6 and y1 > z[1] + 1e-6 for z in zones)
    report.check("SRAM keep-outs", halo_x > 0 and halo_y > 0 and not intruders and not rows_inside,
                 f"{halo_x} x {halo_y} um; {len(intruders)} cells and {rows_inside} rows inside"
                 + (f", such as {intruders[0]}" if intruders else ""))

    # top pins
    # scan ports of the chains through a partition: chains 2N and 2N+1 run through port N
    scan_partition = {}
    for pin in design.pins:
        match = re.match(r"scan_(in|out)\[(\d+)\]$", pin)
        if match and f"u_port{int(match.group(2)) // 2}" in partitions:
            scan_partition[pin] = f"u_port{int(match.group(2)) // 2}"

    # scan ports of the top's own chains: on the west edge beside the band
    scan_own = [pin for pin in design.pins if re.match(r"scan_(in|out)\[(\d+)\]$", pin) and pin not in scan_partition]
    sram_boxes = [box(place, sizes) for place in design.components.values() if place[0] == SRAM]
    band = (min(b[1] for b in sram_boxes), max(b[3] for b in sram_boxes)) if sram_boxes else (0.0, 0.0)

    lane_wrong, corner_wrong, scan_wrong = [], [], []
    for pin, (layer, x, y) in design.pins.items():
        match = re.match(r"p(\d+)_", pin)
        if pin in scan_own:
            if abs(x - die_x0) > 0.5 or not band[0] <= y <= band[1]:
                scan_wrong.append(pin)
        elif pin in scan_partition:
            part = partitions[scan_partition[pin]]
            port = int(re.search(r"(\d+)$", scan_partition[pin]).group(1))
            edge_y = die_y1 if port < 4 else die_y0
            span = box(part, sizes)
            if abs(y - edge_y) > 0.5 or not span[0] - 12.0 <= x <= span[0]:
                scan_wrong.append(pin)
        elif match:
            port = int(match.group(1))
            part = partitions.get(f"u_port{port}")
            edge_y = die_y1 if port < 4 else die_y0
            span = box(part, sizes) if part else (0, 0, 0, 0)
            if abs(y - edge_y) > 0.5 or not span[0] <= x <= span[2]:
                lane_wrong.append(pin)
        elif not (abs(x - die_x0) < 0.5 and y < die_y0 + height / 2):
            corner_wrong.append(pin)
    ports_with_pins = {int(m.group(1)) for m in (re.match(r"p(\d+)_", p) for p in design.pins) if m}
    if ports_with_pins != set(range(8)):
        lane_wrong.append("no lane pins for some ports")
    report.check("lane pins", not lane_wrong,
                 "on the outer edge over their partition" + (f"; {len(lane_wrong)} not, such as {lane_wrong[0]}" if lane_wrong else ""))
    report.check("scan pins", not scan_wrong,
                 f"{len(scan_partition)} scan pins of partition chains on the outer edge in the channel west of their partition,"
                 f" {len(scan_own)} of the top's own chains on the west edge beside the band"
                 + (f"; {len(scan_wrong)} not, such as {scan_wrong[0]}" if scan_wrong else ""))
    report.check("corner pins", not corner_wrong,
                 "clock, APB and test pins on the west edge, south half" + (f"; {len(corner_wrong)} not, such as {corner_wrong[0]}" if corner_wrong else ""))

    # partition pins: core side toward the band's centre line
    if partition_lef:
        lef_pins = read_lef_pins(partition_lef, PARTITION)
        size = sizes[PARTITION]
        misplaced = 0
        for name, component in partitions.items():
            centre_line = (die_y0 + die_y1) / 2
            part_box = box(component, sizes)
            inner = part_box[1] if part_box[1] > centre_line else part_box[3]
            outer = part_box[3] if part_box[1] > centre_line else part_box[1]
            for pin, point in lef_pins.items():
                placed = transform(point, component, size)
                lane = re.match(r"(rx\d|tx\d?)_|rx_rst_n|tx_rst_n", pin)
                target = outer if lane else inner
                if placed is None or abs(placed[1] - target) > 1.0:
                    misplaced += 1
        report.check("partition pin sides", misplaced == 0,
                     f"lane pins face the die edge and core pins the band; {misplaced} pin placements off their side")


def check_partition(design, sizes, settings, report):
    x0, y0, x1, y1 = design.die
    core_area = sum(count * step * 0.27 for _, _, count, step in design.rows)
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design.components.values()
                    if c[0] in sizes and not c[0].startswith(("FILLER", "DECAP")))
    utilization = cell_area / core_area if core_area else 0.0
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% of the rows (target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f} points)")
    lane_side = [p for p, v in design.pins.items() if re.match(r"(rx\d|tx\d?)_|rx_rst_n|tx_rst_n", p) and abs(v[2] - y0) > 0.5]
    core_side = [p for p, v in design.pins.items() if not re.match(r"(rx\d|tx\d?)_|rx_rst_n|tx_rst_n", p) and abs(v[2] - y1) > 0.5]
    report.check("pin sides", not lane_side and not core_side,
                 f"lane pins south, core pins north; {len(lane_side) + len(core_side)} elsewhere")


def check_chains(design, require, report, stitched_later=None):
    scan_cells = [n for n, c in design.components.items() if c[0].startswith("SDF")]
    if not scan_cells:
        print(f"{'FAIL' if require else 'NOTE'}  scan chains: not checked yet, because the design holds no scan flops (chains are not stitched)")
        report.failures += require
        return
    sinks = {}
    for net, terms in design.nets.items():
        for component, pin in terms:
            sinks.setdefault(net, []).append((component.replace("\\", ""), pin))
    driven_by = {}
    for net, terms in sinks.items():
        for component, pin in terms:
            driven_by.setdefault((component, pin), net)
    def passes(component, pin):
        """The output that a buffer, an inverter or a lockup latch passes its input to."""
        master = design.components.get(component, ("",))[0]
        if pin == "A" and re.match(r"(BUF|INV|HB)", master):
            return "Y"
        if pin == "D" and master.startswith("DFFL"):
            return "QN"
        return None

    def next_stop(net):
        """The next scan input (a flop's SI or a partition's scan_in) or scan_out port behind
        net, through buffers, inverters and lockup latches; functional branches end at gates."""
        frontier, seen = [net], {net}
        while frontier:
            following = []
            for current in frontier:
                terms = sinks.get(current, [])
                for component, pin in terms:
                    if component == "PIN" and pin.startswith("scan_out"):
                        return ("PIN", pin)
                    if pin == "SI" or (component in design.components and design.components[component][0] == PARTITION
                                       and pin.startswith("scan_in")):
                        return (component, pin)
                for component, pin in terms:
                    out_pin = passes(component, pin)
                    out_net = driven_by.get((component, out_pin)) if out_pin else None
                    if out_net and out_net not in seen:
                        seen.add(out_net)
                        following.append(out_net)
            frontier = following
        return None

    chains, broken, later = 0, [], []
    for port in sorted(p for p in design.pins if p.startswith("scan_in")):
        net = next((n for n, t in sinks.items() if ("PIN", port) in t), None)
        bit = re.search(r"\[(\d+)\]", port)
        if stitched_later is not None and bit and int(bit.group(1)) >= stitched_later:
            # The level's own chains are stitched in the clock tree step, so here
            # their scan_in must reach no scan input yet.
            if net is None or next_stop(net) is None:
                later.append(port)
            else:
                broken.append(port)
            continue
        length, visited, complete = 0, set(), False
        while net and net not in visited:
            visited.add(net)
            stop = next_stop(net)
            if stop is None:
                break
            component, pin = stop
            if component == "PIN":
                complete = True
                break
            length += 1
            out_pin = pin.replace("scan_in", "scan_out") if pin.startswith("scan_in") else "QN"
            net = driven_by.get((component, out_pin))
        chains += complete
        if not complete:
            broken.append(port)
    report.check("scan chains", not broken, f"{chains} chains traced from scan_in to scan_out"
                 + (f"; {len(later)} stitched after the clock tree and open here" if later else "")
                 + (f"; broken or stitched too early at {', '.join(broken)}" if broken else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros (partition, SRAM)")
    parser.add_argument("--cell-lef", action="append", default=[], help="standard cell LEF, for cell areas")
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--stitched-later", type=int, help="first scan bit of the chains that are stitched after placement")
    args = parser.parse_args()

    for path in [args.def_file, args.config] + args.lef + args.cell_lef:
        if not Path(path).is_file():
            sys.exit(f"FAIL  missing input {path}")
    design = Design(args.def_file)
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef + args.cell_lef)
    report = Report()

    report.check("placed", design.unplaced == 0 and bool(design.components), f"{len(design.components)} components, {design.unplaced} unplaced")
    low, high = ROUTING_LAYERS[args.level]
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check("routing layers", layers == (low, high), f"{layers[0]} to {layers[1]} (wanted {low} to {high})")
    high_pins = [p for p, v in design.pins.items() if v[0] and int(v[0][1:]) > int(high[1:])]
    report.check("pin layers", not high_pins, f"signal pins at or below {high}" + (f"; {high_pins[0]} is not" if high_pins else ""))

    if args.level == "top":
        missing = [m for m in (PARTITION, SRAM) if m not in sizes]
        if missing:
            sys.exit(f"FAIL  no LEF given for {', '.join(missing)}")
        partition_lef = next((p for p in args.lef if re.search(rf"^MACRO\s+{PARTITION}\b", Path(p).read_text(), re.M)), None)
        check_top(design, sizes, settings, partition_lef, report)
    else:
        if not args.cell_lef:
            sys.exit("FAIL  the partition's utilization needs the standard cell LEFs (--cell-lef)")
        check_partition(design, sizes, settings, report)
    check_chains(design, args.require_chains, report, args.stitched_later)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
