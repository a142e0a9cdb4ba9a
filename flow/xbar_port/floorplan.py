#!/usr/bin/env python3
"""Port partition outline and pins."""

import argparse
import math
import re

import odb
from openroad import Design, Tech

# Placement grid of the ASAP7 rows
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Pins stand on M5 tracks (offset 0.012, pitch 0.048) along the south and north edges
PIN_LAYER = "M5"
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--growth", type=float, default=1.11,
                        help="placed cell area over the scan netlist's: repair, hold buffers and clock trees")
    parser.add_argument("--aspect", type=float, default=2.0, help="core width over height")
    parser.add_argument("--core-size", type=float, nargs=2, default=[114.048, 57.24],
                        help="fixed core width and height, um (release 1.0's); 0 0 sizes it from the cells")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--pin-tracks", type=int, default=4, help="least pin spacing, in tracks")
    parser.add_argument("--makefile", required=True)
    parser.add_argument("--pins", required=True)
    return parser.parse_args()


def load(arguments):
    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(arguments.netlist)
    design.link(arguments.top)
    return tech, design


def snap(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 4)


def placed_area(db, block):
    """Cell area after the flops have become their scan twins."""
    microns = block.getDbUnitsPerMicron()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
        if match:
            master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        area += master.getWidth() * master.getHeight() / microns**2
    return area


def outline(area, arguments):
    # Taps stand every 25 um in each row and take about 0.5% of it. Repair,
    # hold buffers and the clock trees add to the scan netlist's area: the
    # partition's sign-off run 3 measured 3,735 um2 placed against 3,391 um2
    # from this estimate (a factor of 1.10), so the outline is sized from the
    # grown area.
    core_area = area * arguments.growth * 1.005 / arguments.utilization
    height = snap(math.sqrt(core_area / arguments.aspect), ROW_HEIGHT)
    width = snap(core_area / height, SITE_WIDTH)

    # The partition's pins set the slice's, so the outline stays release
    # 1.0's while the cells still fit it, and chip integration keeps the
    # slice's abstract.
    if arguments.core_size[0] > 0:
        print(f"floorplan: the cells alone would give a core of {width:.3f} x {height:.3f} um")
        width = snap(arguments.core_size[0], SITE_WIDTH)
        height = snap(arguments.core_size[1], ROW_HEIGHT)
    margin = snap(arguments.margin, ROW_HEIGHT)
    die = (0.0, 0.0, snap(width + 2 * margin, SITE_WIDTH), snap(height + 2 * margin, ROW_HEIGHT))
    core = (margin, margin, margin + width, margin + height)
    return die, core


def bits(block, name):
    """A port's bit names, lowest bit first; a single bit as itself."""
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            found.append((int(match.group(1)), bterm.getName()))
    if found:
        return [bit for _, bit in sorted(found)]
    if block.findBTerm(name):
        return [name]
    raise SystemExit(f"floorplan: no port {name}")


def south_groups(block):
    """Lane pins in PHY order: rx lanes 0 to 3, then tx lanes 0 to 3."""
    groups = [["rx_rst_n"]]
    for lane in range(4):
        data = bits(block, f"rx{lane}_data")
        groups.append(data[:16] + [f"rx{lane}_clk"] + data[16:] + [f"rx{lane}_valid"])
    tx = []
    for lane in range(4):
        tx.append(bits(block, f"tx{lane}_data") + [f"tx{lane}_valid"])
    # One tx clock serves all four lanes, so it sits between lanes 1 and 2.
    groups += [tx[0], tx[1], ["tx_clk"], tx[2], tx[3], ["tx_rst_n"]]
    return groups


def north_groups(block):
    """Core-side pins, input buffer side to the west and output buffer side to the east."""
    west = bits(block, "ing_data") + ["ing_valid"] + bits(block, "ing_word") + bits(block, "ing_dest")
    west += ["ing_commit"] + bits(block, "voq_free")
    middle = ["stat_rx_cell", "stat_tx_cell", "stat_crc_error", "stat_hdr_error", "stat_voq_drop",
              "stat_lost_cell", "stat_lane_error", "status_locked", "status_resync"]
    middle += bits(block, "cfg_lc_credits")
    clocking = ["core_rst_n", "core_clk", "test_clk", "test_mode", "scan_en"]
    clocking += bits(block, "scan_in") + bits(block, "scan_out")
    east = ["egr_avail", "egr_take", "egr_valid"] + bits(block, "egr_data")
    return [west, middle, clocking, east]


def spread(groups, left, right, pin_tracks):
    """Tracks for every pin, groups apart by a gap, centred between left and right."""
    count = sum(len(group) for group in groups)
    first = math.ceil((left - TRACK_OFFSET) / TRACK_PITCH)
    last = math.floor((right - TRACK_OFFSET) / TRACK_PITCH)
    available = last - first
    gap_tracks = 4 * pin_tracks
    step = pin_tracks
    # Pins spread as wide as the edge allows, up to four times the least spacing
    while (step + 1) * (count - len(groups)) + gap_tracks * (len(groups) - 1) <= available * 0.9 \
            and step < 4 * pin_tracks:
        step += 1
    used = step * (count - len(groups)) + gap_tracks * (len(groups) - 1)
    if used > available:
        raise SystemExit(f"floorplan: {count} pins need {used} tracks, the edge has {available}")
    track = first + (available - used) // 2
    places = []
    for index, group in enumerate(groups):
        if index:
            track += gap_tracks
        for position, name in enumerate(group):
            if position:
                track += step
            places.append((name, round(TRACK_OFFSET + track * TRACK_PITCH, 3)))
    return places


def main():
    arguments = parse_arguments()
    tech, design = load(arguments)
    db, block = tech.getDB(), design.getBlock()

    area = placed_area(db, block)
    die, core = outline(area, arguments)
    with open(arguments.makefile, "w") as out:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        out.write(f"# Outline for {area:.1f} um2 of scan netlist cells, grown by {arguments.growth:.2f} "
                  f"to {area * arguments.growth:.1f} um2, at {area * arguments.growth / core_area:.1%} "
                  f"utilization\n")
        out.write("export DIE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*die))
        out.write("export CORE_AREA = {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*core))

    south = spread(south_groups(block), core[0], core[2], arguments.pin_tracks)
    north = spread(north_groups(block), core[0], core[2], arguments.pin_tracks)
    placed = {name for name, _ in south + north}
    missing = sorted(b.getName() for b in block.getBTerms() if b.getName() not in placed)
    if missing:
        raise SystemExit(f"floorplan: ports without a place: {' '.join(missing)}")

    # Pin shapes reach 0.6 um into the die, so that the router meets them on M5.
    depth = 0.6
    with open(arguments.pins, "w") as out:
        out.write("# Lane pins on the south edge, core-side pins on the north edge\n")
        for name, x in south:
            out.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                      f"-location {{{x} {depth / 2}}} -pin_size {{0.024 {depth}}}\n")
        for name, x in north:
            out.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                      f"-location {{{x} {die[3] - depth / 2:.3f}}} -pin_size {{0.024 {depth}}}\n")

    print(f"floorplan: {area:.1f} um2 of cells, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"{len(south)} pins south, {len(north)} north")


if __name__ == "__main__":
    main()
