#!/usr/bin/env python3
"""Stand-in abstract of the port partition, for placing the top before the partition is hardened."""

import argparse
import re
from pathlib import Path

WIDTH_UM = 110.322
HEIGHT_UM = 56.7
LANES = 4

# layers and pitches of the ASAP7 technology LEF
PIN_LAYER = "M5"
PIN_TRACK_PITCH = 0.048
PIN_TRACK_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.288
STRAP_LAYER = "M7"
STRAP_WIDTH = 0.544
STRAP_PITCH = 10.8
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


def read_ports(interface_path):
    """Rows of the partition's port tables: (name, direction, width)."""
    text = Path(interface_path).read_text()
    section = text.split("Partition ``xbar_port``", 1)[1].split("Slice ``xbar_top``", 1)[0]
    ports = []
    for line in section.splitlines():
        match = re.match(r"^([a-zA-Z][a-zA-Z0-9_]*)\s+(in|out)\s+(\d+)\b", line)
        if not match:
            continue
        name, direction, width = match.group(1), match.group(2), int(match.group(3))
        names = [name.replace("L", str(lane), 1) for lane in range(LANES)] if re.match(r"^(rx|tx)L_", name) else [name]
        ports += [(each, "input" if direction == "in" else "output", width) for each in names]
    return ports


def is_lane_port(name):
    return bool(re.match(r"^(rx\d|tx\d?)_", name)) or name in ("rx_rst_n", "tx_rst_n")


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def lane_order(ports):
    """PHY order: rx lanes 0 to 3, then tx lanes 0 to 3, each clock in the middle of its bits."""
    width = {name: w for name, _, w in ports}
    order = ["rx_rst_n"]
    for lane in range(LANES):
        data = bits(f"rx{lane}_data", width[f"rx{lane}_data"])
        half = len(data) // 2
        order += data[:half] + [f"rx{lane}_clk"] + data[half:] + [f"rx{lane}_valid"]
    transmit = []
    for lane in range(LANES):
        transmit += bits(f"tx{lane}_data", width[f"tx{lane}_data"]) + [f"tx{lane}_valid"]
    half = len(transmit) // 2
    order += transmit[:half] + ["tx_clk"] + transmit[half:] + ["tx_rst_n"]
    return order


def core_order(ports):
    """Ingress pins over the input buffer (west half), egress pins over the output buffer (east)."""
    rest = [(name, w) for name, _, w in ports if not is_lane_port(name)]
    west = [p for p in rest if p[0].startswith(("ing_", "voq_"))]
    east = [p for p in rest if p[0].startswith("egr_")]
    middle = [p for p in rest if p not in west and p not in east]
    order = []
    for name, w in west + middle + east:
        order += bits(name, w)
    return order


def spread(count, width):
    """Track positions for count pins, evenly over the edge with a margin of 2 um."""
    margin = 2.0
    tracks = int((width - 2 * margin - PIN_TRACK_OFFSET) / PIN_TRACK_PITCH)
    step = tracks // count
    first = int((margin - PIN_TRACK_OFFSET) / PIN_TRACK_PITCH) + (tracks - step * (count - 1)) // 2
    return [round(PIN_TRACK_OFFSET + (first + i * step) * PIN_TRACK_PITCH, 3) for i in range(count)]


def write_lef(path, ports):
    direction = {}
    for name, dir_, w in ports:
        for bit in bits(name, w):
            direction[bit] = dir_
    lines = [
        "VERSION 5.7 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
        "MACRO xbar_port", "  CLASS BLOCK ;", "  FOREIGN xbar_port 0 0 ;",
        f"  SIZE {WIDTH_UM:.3f} BY {HEIGHT_UM:.3f} ;", "  SYMMETRY X Y ;",
    ]
    for edge, order in (("south", lane_order(ports)), ("north", core_order(ports))):
        for bit, x in zip(order, spread(len(order), WIDTH_UM)):
            y0, y1 = (0.0, PIN_DEPTH) if edge == "south" else (HEIGHT_UM - PIN_DEPTH, HEIGHT_UM)
            use = "CLOCK" if bit.endswith("_clk") else "SIGNAL"
            lines += [
                f"  PIN {bit}", f"    DIRECTION {direction[bit].upper()} ;", f"    USE {use} ;",
                "    PORT", f"      LAYER {PIN_LAYER} ;",
                f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
                "    END", f"  END {bit}",
            ]
    for index, (net, use) in enumerate((("VDD", "POWER"), ("VSS", "GROUND"))):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {STRAP_LAYER} ;"]
        x = 2.0 + index * STRAP_PITCH / 2
        while x + STRAP_WIDTH < WIDTH_UM - 1.0:
            lines.append(f"        RECT {x:.3f} 0.500 {x + STRAP_WIDTH:.3f} {HEIGHT_UM - 0.5:.3f} ;")
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in BLOCKED_LAYERS:
        inset = 0.5 if layer == PIN_LAYER else 0.0
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 {inset:.3f} {WIDTH_UM:.3f} {HEIGHT_UM - inset:.3f} ;"]
    lines += ["  END", "END xbar_port", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def write_liberty(path, ports):
    widths = sorted({w for _, _, w in ports if w > 1})
    lines = [
        "library (xbar_port) {",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1 ;", "  nom_temperature : 100 ;", "  nom_voltage : 0.63 ;",
    ]
    for w in widths:
        lines += [
            f"  type (bus{w}) {{", "    base_type : array ;", "    data_type : bit ;",
            f"    bit_width : {w} ;", f"    bit_from : {w - 1} ;", "    bit_to : 0 ;", "    downto : true ;", "  }",
        ]
    lines += ["  cell (xbar_port) {", f"    area : {WIDTH_UM * HEIGHT_UM:.1f} ;", "    interface_timing : true ;"]
    for name, direction, w in ports:
        clock = "      clock : true ;" if name.endswith("_clk") else None
        body = [f"      direction : {direction} ;"] + ([clock] if clock else [])
        body += ["      capacitance : 1.0 ;"] if direction == "input" else ["      max_capacitance : 50.0 ;"]
        if w == 1:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{w} ;"] + body + ["    }"]
    lines += ["    pg_pin (VDD) {", "      pg_type : primary_power ;", '      voltage_name : "VDD" ;', "    }",
              "    pg_pin (VSS) {", "      pg_type : primary_ground ;", '      voltage_name : "VSS" ;', "    }"]
    lines += ["  }", "}", ""]
    text = "\n".join(lines)
    # pg_pin needs voltage_map entries in the library header
    text = text.replace("  nom_voltage : 0.63 ;", '  nom_voltage : 0.63 ;\n  voltage_map (VDD, 0.63) ;\n  voltage_map (VSS, 0.0) ;')
    Path(path).write_text(text)


def write_verilog(path, ports):
    declarations = []
    for name, direction, w in ports:
        vector = f"[{w - 1}:0] " if w > 1 else ""
        declarations.append(f"  {direction} wire {vector}{name}")
    Path(path).write_text("(* blackbox *)\nmodule xbar_port (\n" + ",\n".join(declarations) + "\n);\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--verilog")
    args = parser.parse_args()

    ports = read_ports(args.interface)
    if not ports:
        raise SystemExit(f"no partition ports found in {args.interface}")
    lane_bits = len(lane_order(ports))
    core_bits = len(core_order(ports))
    print(f"partition stub: {WIDTH_UM} x {HEIGHT_UM} um, {lane_bits} lane pins south, {core_bits} core pins north")

    write_lef(args.lef, ports)
    write_liberty(args.lib, ports)
    if args.verilog:
        write_verilog(args.verilog, ports)


if __name__ == "__main__":
    main()
