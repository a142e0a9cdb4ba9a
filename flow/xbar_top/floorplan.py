#!/usr/bin/env python3
"""Floorplan of xbar_top."""

import argparse
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

PORTS_PER_EDGE = 4

# ASAP7 grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
DIE_STEP = 2.16          # rows, M4 tracks and the mesh all repeat on it

# floorplan targets and margins
MAX_CHANNEL = 12.0       # between partitions and at the west and east edges
MIN_CHANNEL = 6.48       # two keep-outs and room for the core pins' wires
EDGE_GAP = 4.32          # die edge to the partitions' lane pins: the lane strip
CORE_INSET = 0.54        # die edge to the core's north and south edges, in the lane strip
ROWS_HALO = 2.16         # rows kept clear of every macro, as the tap stage's halo
PARTITION_GAP = 4.32     # partition core edge to the SRAM row's keep-out
SRAM_HALO = 2.16         # placement keep-out around every SRAM
PAIR_CHANNEL = 12.96     # between the two SRAMs of a buffer, pins facing
PAIR_GRID = 0.432        # repeats both the 0.054 um sites and the 0.048 um M5 tracks
PAIR_GRID_OFFSET = 0.108
BROADCAST_WIRES = 8 * 128
BUS_USE = 0.5            # share of the bus region's M4 and M6 tracks that the buses should take
BUS_MAX_USE = 0.6
ARBITER_SIZE = (43.2, 28.08)
SOURCE_DEPTH = 5.4       # input register box, under or over its input pair
BROADCAST_DEPTH = 4.32   # broadcast register box, against the centre line
OUTPUT_WIDTH = 43.2      # output mux and register box, under or over its output pair
OUTPUT_DEPTH = 10.8

# power mesh on M8 and M9, and the bump array that feeds it
MESH_WIDTH = 1.6
MESH_PITCH = 10.8        # per net; VSS sits half a pitch from VDD
BUMP_PITCH = 54.0        # per net, each direction
BUMP_PAD = 16.0

SCAN_PIN_INSET = 2.0     # partition's west edge to its first scan pin
SCAN_PIN_PITCH = 0.96

SRAM_MASTER = "fakeregfile_128x64"
PARTITION_MASTER = "xbar_port"


def snap(value, step, how=round):
    return round(how(value / step - 1e-9 if how is math.ceil else value / step + 1e-9) * step, 4)


# reading the inputs

@dataclass
class Macro:
    name: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)   # bit -> (layer, x, y) of the first shape's centre


def read_lef(path, macro_name):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{macro_name}\b(.*?)^END\s+{macro_name}\b", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no MACRO {macro_name}")
    body = match.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    macro = Macro(macro_name, width, height)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        layer = re.search(r"LAYER\s+(\S+)", pin.group(2))
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if layer and rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            macro.pins[pin.group(1)] = (layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return macro


@dataclass
class Netlist:
    ports: dict          # bit -> direction, in declaration order
    instances: dict      # name -> master
    connections: dict    # (instance, pin bit) -> net bit


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        depth += char in "({"
        depth -= char in ")}"
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    return parts + [current] if current.strip() else parts


def read_netlist(path, top):
    """Ports, instances and pin connections of the top module of a flat gate netlist."""
    text = Path(path).read_text()
    modules = dict(re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.M | re.S))
    if top not in modules:
        sys.exit(f"{path}: no module {top}")
    body = modules[top]

    widths = {}
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                widths[name] = (int(msb), int(lsb))
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances, connections = {}, {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        name = name.lstrip("\\")
        instances[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if net.startswith("{"):
                bits = [b.strip() for b in split_top_level(net.strip("{} \n"))]
                for index, bit in enumerate(reversed(bits)):
                    connections[(name, f"{pin}[{index}]")] = bit.lstrip("\\")
            elif net in widths:
                msb, lsb = widths[net]
                for index, bit in enumerate(range(lsb, msb + 1)):
                    connections[(name, f"{pin}[{index}]")] = f"{net}[{bit}]"
            else:
                connections[(name, pin)] = net.lstrip("\\")
    return Netlist(ports, instances, connections)


# sizes

def die_size(partition, sram):
    """The widest die that the channel bound allows, as long as the bus region keeps its tracks."""
    bus_tracks_per_um = 1 / M4_PITCH + 1 / M6_PITCH
    bus_wanted = BROADCAST_WIRES / (BUS_USE * bus_tracks_per_um)
    sram_row = sram.height + 2 * SRAM_HALO
    fixed = 2 * (EDGE_GAP + partition.height) + 2 * (PARTITION_GAP + sram_row)
    by_bus = snap(fixed + bus_wanted, DIE_STEP, math.ceil)
    by_channels = snap((PORTS_PER_EDGE * partition.width + 5 * MAX_CHANNEL) / 2, DIE_STEP, math.floor)
    height = min(by_bus, by_channels)
    width = 2 * height
    channel = (width - PORTS_PER_EDGE * partition.width) / 5
    bus_height = height - fixed
    bus_use = BROADCAST_WIRES / (bus_height * bus_tracks_per_um)

    print("Die size")
    print(f"  partition (its LEF)         {partition.width:.3f} x {partition.height:.3f} um")
    print(f"  SRAM row                    {sram.height} + 2 x {SRAM_HALO} keep-out = {sram_row:.2f} um")
    print(f"  fixed part of the height    2 x ({EDGE_GAP} edge + {partition.height}) + 2 x ({PARTITION_GAP} gap + {sram_row:.2f})"
          f" = {fixed:.2f} um")
    print(f"  broadcast buses             {BROADCAST_WIRES} wires on M4 and M6 ({bus_tracks_per_um:.2f} tracks per um)"
          f" at {100 * BUS_USE:.0f}% use = {bus_wanted:.1f} um -> height {by_bus:.2f} um")
    print(f"  channels of {MAX_CHANNEL} um       ({PORTS_PER_EDGE} x {partition.width} + 5 x {MAX_CHANNEL}) / 2"
          f" -> height {by_channels:.2f} um at most")
    print(f"  die                         {width:.2f} x {height:.2f} um; channels {channel:.2f} um;"
          f" bus region {bus_height:.2f} um, {100 * bus_use:.1f}% of its M4 and M6 tracks")
    if channel < MIN_CHANNEL:
        sys.exit(f"channels of {channel:.2f} um are under {MIN_CHANNEL} um")
    if bus_use > BUS_MAX_USE:
        sys.exit(f"the buses need {100 * bus_use:.1f}% of the bus region's tracks, over {100 * BUS_MAX_USE:.0f}%:"
                 " the partitions are too narrow for the band")
    return width, height, channel, bus_height


# placement

def placements(netlist, partition, sram, width, height, channel):
    """Location and orientation of every partition and SRAM, by instance name."""
    partitions = sorted((name for name, master in netlist.instances.items() if master == PARTITION_MASTER),
                        key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    if len(partitions) != 2 * PORTS_PER_EDGE:
        sys.exit(f"expected {2 * PORTS_PER_EDGE} instances of {PARTITION_MASTER}, found {len(partitions)}")

    place = {}
    column_x = []
    for column in range(PORTS_PER_EDGE):
        x = snap(channel + column * (partition.width + channel), M5_PITCH)
        column_x.append(x)
        place[partitions[column]] = (x, snap(height - EDGE_GAP - partition.height, M4_PITCH, math.floor), "MX")
        place[partitions[column + PORTS_PER_EDGE]] = (x, EDGE_GAP, "R0")

    south_row = snap(EDGE_GAP + partition.height + PARTITION_GAP + SRAM_HALO, M4_PITCH, math.ceil)
    north_row = round(height - south_row - sram.height, 4)
    sram_pattern = re.compile(r"u_(input|output)_buffer(\d+)\b.*\bu_(low|high)$")
    srams = [name for name, master in netlist.instances.items() if master == SRAM_MASTER]
    for name in srams:
        match = sram_pattern.search(name.replace("/", "."))
        if not match:
            sys.exit(f"SRAM {name} belongs to no input or output buffer")
        kind, port, half = match.group(1), int(match.group(2)), match.group(3)
        column = port % PORTS_PER_EDGE
        quarter = 1 if kind == "input" else 3
        centre = column_x[column] + quarter * partition.width / 4
        y = north_row if port < PORTS_PER_EDGE else south_row
        # Every pair sits alike on the sites and the M5 tracks: the mirrored SRAM on a multiple
        # of PAIR_GRID and the upright one PAIR_GRID_OFFSET past one. Pairs that sat otherwise
        # left the router over a thousand spacing faults at their pins.
        low_x = snap(centre - PAIR_CHANNEL / 2 - sram.width, PAIR_GRID, math.floor)
        if half == "low":
            place[name] = (low_x, y, "MY")
        else:
            high_x = low_x + snap(sram.width + PAIR_CHANNEL - PAIR_GRID_OFFSET, PAIR_GRID) + PAIR_GRID_OFFSET
            place[name] = (round(high_x, 4), y, "R0")
    if len(srams) != 32:
        sys.exit(f"expected 32 instances of {SRAM_MASTER}, found {len(srams)}")
    return place, column_x, south_row, north_row


def lane_pins(netlist, partition, place, height):
    """Each top lane port right over or under the partition pin that it drives or takes."""
    pins = {}
    for (instance, pin), net in netlist.connections.items():
        if netlist.instances.get(instance) != PARTITION_MASTER or not re.match(r"p\d+_", net):
            continue
        if net not in netlist.ports:
            continue
        layer, x, y = partition.pins[pin]
        if y > partition.height / 2:
            sys.exit(f"{PARTITION_MASTER} pin {pin} is not on the lane edge")
        origin_x, _, orientation = place[instance]
        pins[net] = (layer, round(origin_x + x, 4), height if orientation == "MX" else 0.0)
    missing = [bit for bit in netlist.ports if re.match(r"p\d+_", bit) and bit not in pins]
    if missing:
        sys.exit(f"lane ports that reach no partition pin: {', '.join(missing[:8])}")
    return pins


def scan_pins(netlist, place, height):
    """Scan ports of the chains through a partition, on the outer edge in the channel west of it.

    In func mode these ports keep half a core cycle outside the slice, which no wire across
    the die meets, while a chain that runs through one partition needs none.
    """
    pins = {}
    for (instance, pin), net in sorted(netlist.connections.items()):
        if netlist.instances.get(instance) != PARTITION_MASTER or not pin.startswith(("scan_in", "scan_out")):
            continue
        if net not in netlist.ports:
            continue
        origin_x, _, orientation = place[instance]
        index = sum(1 for other in pins.values() if other[3] == instance)
        x = snap(origin_x - SCAN_PIN_INSET - index * SCAN_PIN_PITCH, M5_PITCH) + M5_OFFSET
        pins[net] = ("M5", round(x, 4), height if orientation == "MX" else 0.0, instance)
    return {net: value[:3] for net, value in pins.items()}


def own_scan_pins(netlist, south_row, north_row, sram):
    """Scan ports of the top's own chains on the west edge beside the band.

    Each chain takes a quarter of the band's rows, from the south up, and folds back through
    them, so that it starts and ends at the west end of its quarter.
    """
    bits = sorted({int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]$", p) for p in netlist.ports) if m})
    own = [bit for bit in bits if bit >= 2 * 2 * PORTS_PER_EDGE]
    bottom, top = south_row, north_row + sram.height
    pins = {}
    for index, bit in enumerate(own):
        y = snap(bottom + (index + 0.5) * (top - bottom) / len(own), M4_PITCH)
        pins[f"scan_in[{bit}]"] = ("M4", 0.0, y)
        pins[f"scan_out[{bit}]"] = ("M4", 0.0, round(y + 8 * M4_PITCH, 4))
    return pins


def corner_pins(netlist, lane):
    """Clock, reset, APB and test pins up the west edge from the southwest corner, clocks last."""
    others = [bit for bit in netlist.ports if bit not in lane]
    clocks = [bit for bit in others if bit.endswith("clk")]
    order = [bit for bit in others if bit not in clocks] + clocks
    pins = {}
    y = EDGE_GAP + 2.0
    for bit in order:
        spacing = 8 * M4_PITCH if bit in clocks else 4 * M4_PITCH
        y = snap(y + spacing, M4_PITCH)
        pins[bit] = ("M4", 0.0, y)
    return pins


# writers

def write_floorplan_mk(path, width, height):
    # The core reaches into the lane strip, whose rows hold the lane ports' buffers, and stops
    # two rows short of the die edge, so that no grid strap ends past it (the router found M7
    # straps ending past the die edge when the core met it).
    Path(path).write_text(
        "# Generated by flow/xbar_top/floorplan.py\n"
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = 0 {CORE_INSET:.3f} {width:.3f} {height - CORE_INSET:.3f}\n"
        f"export XBAR_LANE_STRIP = {EDGE_GAP - ROWS_HALO:.3f}\n")


def write_io_tcl(path, pins):
    lines = ["# Generated by flow/xbar_top/floorplan.py", ""]
    for bit, (layer, x, y) in pins.items():
        size = "0.024 0.288" if layer == "M5" else "0.288 0.024"
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                     f" -pin_size {{{size}}} -force_to_die_boundary")
    Path(path).write_text("\n".join(lines) + "\n")


def crossbar_boxes(column_x, partition, sram, width, height, bus_bottom, bus_top):
    """Boxes of the crossbar's per-port groups and of the arbiter, by port."""
    pair_width = 2 * sram.width + PAIR_CHANNEL
    centre_line = height / 2
    boxes = {}
    for port in range(2 * PORTS_PER_EDGE):
        column = column_x[port % PORTS_PER_EDGE]
        north = port < PORTS_PER_EDGE
        input_x = column + partition.width / 4
        output_x = column + 3 * partition.width / 4

        # input register under the input pair, broadcast register on the centre line
        edge = bus_top if north else bus_bottom
        depth = SOURCE_DEPTH if north else -SOURCE_DEPTH
        boxes[("input", port)] = (input_x - pair_width / 2, min(edge, edge - depth),
                                  input_x + pair_width / 2, max(edge, edge - depth))
        boxes[("broadcast", port)] = (input_x - pair_width / 2, centre_line if north else centre_line - BROADCAST_DEPTH,
                                      input_x + pair_width / 2, centre_line + BROADCAST_DEPTH if north else centre_line)

        # output mux and register under the output pair
        depth = OUTPUT_DEPTH if north else -OUTPUT_DEPTH
        boxes[("output", port)] = (output_x - OUTPUT_WIDTH / 2, min(edge, edge - depth),
                                   output_x + OUTPUT_WIDTH / 2, max(edge, edge - depth))

    arbiter_w, arbiter_h = ARBITER_SIZE
    boxes[("arbiter", 0)] = (width / 2 - arbiter_w / 2, height / 2 - arbiter_h / 2,
                             width / 2 + arbiter_w / 2, height / 2 + arbiter_h / 2)
    boxes = {key: (snap(x0, SITE_WIDTH), snap(y0, ROW_HEIGHT), snap(x1, SITE_WIDTH), snap(y1, ROW_HEIGHT))
             for key, (x0, y0, x1, y1) in boxes.items()}

    # Regions must not overlap: a cell in two regions fails the placement check. The
    # groups beside the arbiter give way to it along the axis of the smaller overlap.
    arbiter = boxes[("arbiter", 0)]
    for key, (x0, y0, x1, y1) in boxes.items():
        if key[0] == "arbiter":
            continue
        dx = min(x1, arbiter[2]) - max(x0, arbiter[0])
        dy = min(y1, arbiter[3]) - max(y0, arbiter[1])
        if dx <= 0 or dy <= 0:
            continue
        if dx < dy:
            x0, x1 = (x0, arbiter[0]) if x0 < arbiter[0] else (arbiter[2], x1)
        else:
            y0, y1 = (y0, arbiter[1]) if y0 < arbiter[1] else (arbiter[3], y1)
        boxes[key] = (x0, y0, x1, y1)
    keys = sorted(boxes)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            a, b = boxes[first], boxes[second]
            if min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                sys.exit(f"regions {first} and {second} overlap")
    return boxes


def write_macros_tcl(path, place, boxes):
    lines = ["# Generated by flow/xbar_top/floorplan.py", "", "set block [ord::get_db_block]", "",
             "# partitions and SRAM pairs"]
    for name, (x, y, orientation) in sorted(place.items()):
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
        lines.append(f"[$block findInst {{{name}}}] setPlacementStatus FIRM")
    lines += ["", "# crossbar groups by port, and the arbiter"]
    for (kind, port), box in sorted(boxes.items()):
        lines.append(f"set region_box({kind},{port}) {{{' '.join(f'{v:.3f}' for v in box)}}}")
    lines += ["source [file join [file dirname [info script]] regions.tcl]",
              "source [file join [file dirname [info script]] bus.tcl]"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_mesh(path_tcl, path_toml, width, height):
    """M8 and M9 straps of both nets and the bumps over them, with feed points on the straps."""
    centre_x, centre_y = width / 2, height / 2

    # Offsets count from the core's corner, CORE_INSET above the die's.
    # A VDD bump sits on the VSS straps' crossing at the die centre, so two VDD straps each way
    # pass under its pad. VDD straps lie half a pitch from VSS.
    centres = {("VSS", "x"): centre_x % MESH_PITCH, ("VSS", "y"): centre_y % MESH_PITCH}
    centres[("VDD", "x")] = (centres[("VSS", "x")] + MESH_PITCH / 2) % MESH_PITCH
    centres[("VDD", "y")] = (centres[("VSS", "y")] + MESH_PITCH / 2) % MESH_PITCH
    first = {key: value if value >= MESH_WIDTH else value + MESH_PITCH for key, value in centres.items()
             if key[0] == "VDD"}

    def straps(net, axis, length):
        # the grid starts with a VDD strap, and each VSS strap follows its VDD strap
        value = first[("VDD", axis)] + (MESH_PITCH / 2 if net == "VSS" else 0.0)
        positions = []
        while value + MESH_WIDTH / 2 <= length:
            positions.append(round(value, 3))
            value += MESH_PITCH
        return positions

    vertical = {net: straps(net, "x", width) for net in ("VDD", "VSS")}

    def lattice(x0, y0):
        margin = BUMP_PAD / 2
        xs = [x0 + i * BUMP_PITCH for i in range(-20, 21) if margin <= x0 + i * BUMP_PITCH <= width - margin]
        ys = [y0 + j * BUMP_PITCH for j in range(-20, 21) if margin <= y0 + j * BUMP_PITCH <= height - margin]
        return [(round(x, 3), round(y, 3)) for y in ys for x in xs]

    bumps = {"VDD": lattice(centre_x, centre_y),
             "VSS": lattice(centre_x + BUMP_PITCH / 2, centre_y + BUMP_PITCH / 2)}

    points = {}
    for net, sites in bumps.items():
        points[net] = []
        for bx, by in sites:
            for x in vertical[net]:
                if abs(x - bx) + MESH_WIDTH / 2 <= BUMP_PAD / 2:
                    for dy in (-MESH_PITCH / 2, 0.0, MESH_PITCH / 2):
                        points[net].append((x, round(by + dy, 3)))
        if len(points[net]) < 2 * len(sites):
            sys.exit(f"{net}: {len(points[net])} feed points for {len(sites)} bumps; straps miss the pads")

    Path(path_tcl).write_text(
        "# Generated by flow/xbar_top/floorplan.py\n"
        f"set mesh_width {MESH_WIDTH}\n"
        f"set mesh_pitch {MESH_PITCH}\n"
        f"set mesh_vdd_offset_x {first[('VDD', 'x')]:.3f}\n"
        f"set mesh_vdd_offset_y {first[('VDD', 'y')] - CORE_INSET:.3f}\n"
        f"set mesh_spacing {MESH_PITCH / 2 - MESH_WIDTH:.3f}\n"
        f"set bump_pad {BUMP_PAD}\n"
        + "".join(f"set bumps({net}) {{{' '.join(f'{{{x} {y}}}' for x, y in sites)}}}\n" for net, sites in bumps.items())
        + "".join(f"set feed_points({net}) {{{' '.join(f'{{{x} {y}}}' for x, y in pts)}}}\n" for net, pts in points.items()))

    lines = ["# Generated by flow/xbar_top/floorplan.py: feed points of the bump array on the M9 mesh",
             f"# {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps of {BUMP_PAD} um at {BUMP_PITCH} um a net;"
             " points on each strap under a pad", "", "[power]"]
    for net in ("VDD", "VSS"):
        entries = ",\n  ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [\n  {entries},\n]")
    Path(path_toml).write_text("\n".join(lines) + "\n")
    return bumps, points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="xbar_top")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the generated Tcl and make files")
    parser.add_argument("--sources", required=True, help="TOML file of the bump feed points")
    args = parser.parse_args()

    partition = read_lef(args.partition_lef, PARTITION_MASTER)
    sram = read_lef(args.sram_lef, SRAM_MASTER)
    netlist = read_netlist(args.netlist, args.top)

    width, height, channel, bus_height = die_size(partition, sram)
    place, column_x, south_row, north_row = placements(netlist, partition, sram, width, height, channel)
    bus_bottom = south_row + sram.height + SRAM_HALO
    bus_top = north_row - SRAM_HALO

    lane = lane_pins(netlist, partition, place, height)
    scan = scan_pins(netlist, place, height)
    scan.update(own_scan_pins(netlist, south_row, north_row, sram))
    pins = {**lane, **scan, **corner_pins(netlist, {**lane, **scan})}

    gaps = [column_x[0]] + [column_x[i + 1] - column_x[i] - partition.width for i in range(3)]
    gaps.append(width - column_x[-1] - partition.width)
    print("Band")
    print(f"  SRAM rows at y = {south_row:.3f} and {north_row:.3f} um; bus region {bus_bottom:.2f} to {bus_top:.2f} um"
          f" ({bus_top - bus_bottom:.2f} um)")
    print(f"  channels west to east: {', '.join(f'{g:.3f}' for g in gaps)} um")
    print(f"  pins: {len(lane)} lane pins on the north and south edges, {len(scan)} scan pins beside their partitions"
          " or, for the top's own chains, on the west edge beside the band,"
          f" {len(pins) - len(lane) - len(scan)} at the southwest corner")
    if max(gaps) > MAX_CHANNEL or min(gaps) < MIN_CHANNEL:
        sys.exit("a channel is outside its bounds after snapping")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_floorplan_mk(out / "floorplan.mk", width, height)
    write_io_tcl(out / "pins.tcl", pins)
    boxes = crossbar_boxes(column_x, partition, sram, width, height, bus_bottom, bus_top)
    write_macros_tcl(out / "macros.tcl", place, boxes)
    bumps, points = write_mesh(out / "mesh.tcl", args.sources, width, height)
    print(f"Bumps: {len(bumps['VDD'])} VDD, {len(bumps['VSS'])} VSS; "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points in {args.sources}")


if __name__ == "__main__":
    main()
