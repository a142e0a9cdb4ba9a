#!/usr/bin/env python3
"""Hand-off views of each level against its RTL ports, from the tools' read-back and the files themselves."""

import argparse
import json
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# The partition's supplies are its M6 straps, and the slice's its M8 and M9 mesh.
LEVELS = {
    "xbar_port": {
        "supply_layers": {"M6"},
        "obstructed": {f"M{layer}" for layer in range(1, 7)},
        "clocks": {
            "func": {"core_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk", "tx_clk"},
            "shift": {"test_clk"},
        },
        "black_boxes": {},
        "blocks": {},
    },
    "xbar_top": {
        "supply_layers": {"M8", "M9"},
        "obstructed": {f"M{layer}" for layer in range(1, 10)},
        "clocks": {
            "func": {"core_clk", "pclk"} | {f"p{port}_rx{lane}_clk" for port in range(8) for lane in range(4)}
            | {f"p{port}_tx_clk" for port in range(8)},
            "shift": {"test_clk"},
        },
        "black_boxes": {"fakeregfile_128x64": 32},
        "blocks": {"xbar_port": 8},
    },
}

# Inputs that may carry no arc besides those that the design leaves unread:
# held by case analysis in func, and timed only as constants
STATIC_INPUTS = {"test_mode", "scan_en"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def rtl_ports(design_file):
    """Top module name and {bit name: direction} from the RTL's ANSI port list."""
    try:
        design = json.loads(read_text(design_file))
        top, files = design["top"], design["files"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{design_file}: {error}")
    for name in files:
        text = read_text(name)
        match = re.search(rf"^module\s+{top}\b[^(#]*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);", text, re.S | re.M)
        if not match:
            continue
        ports = {}
        for number, line in enumerate(match.group(1).splitlines(), 1):
            line = re.sub(r"//.*", "", line).strip().rstrip(",")
            if not line:
                continue
            declaration = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
            if not declaration:
                raise InputError(f"{name}: port line {number} of {top} not understood: {line!r}")
            direction, high, low, port = declaration.groups()
            if high is None:
                ports[port] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
        if not ports:
            raise InputError(f"{name}: {top} has no ports")
        return top, ports
    raise InputError(f"{design_file}: no file declares module {top}")


def unread_inputs(configuration):
    """Design top and the inputs that a sign-off configuration allows to go unread."""
    import tomllib
    try:
        settings = tomllib.loads(read_text(configuration))
        top = json.loads(read_text(settings["design"]))["top"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{configuration}: {error}")
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names |= set(entry.get("names", []))
    return top, names


def read_back(path):
    """Facts of one read-back session."""
    facts = {"lef_pin": {}, "lib_cell": {}, "sdc_clocks": {}, "slack": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
        try:
            if key == "lef_pin":
                name, direction, use, layers = fields[1:5]
                facts["lef_pin"][name] = (direction, use, set(layers.split(",")) - {""})
            elif key == "lef_size":
                facts["lef_size"] = (float(fields[1]), float(fields[2]))
            elif key == "lef_obstructions":
                facts["lef_obstructions"] = set(fields[1].split(",")) - {""}
            elif key == "lib_cell":
                facts["lib_cell"][fields[1]] = (fields[2], int(fields[3]))
            elif key in ("netlist_ports", "netlist_instances"):
                facts[key] = int(fields[1])
            elif key == "spef_annotation":
                found = re.search(r"Found (\d+) unannotated drivers.*Found (\d+) partially", fields[1])
                if not found:
                    raise ValueError(f"annotation summary not understood: {fields[1]!r}")
                facts["spef_unannotated"] = (int(found.group(1)), int(found.group(2)))
            elif key == "sdc_clocks":
                facts["sdc_clocks"][fields[1]] = set(fields[2].split(",")) - {""}
            elif key == "slack":
                facts["slack"][fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError(f"unknown line {key!r}")
        except (ValueError, IndexError) as error:
            raise InputError(f"{path}:{number}: {error}")
    for key in ("lef_size", "lef_obstructions", "netlist_ports", "netlist_instances", "spef_unannotated"):
        if key not in facts:
            raise InputError(f"{path}: no '{key}' line")
    return facts


def liberty(path):
    """Library name, cell name and {pin: (direction, [(related pin, timing type, first cell_rise value)])}."""
    text = read_text(path)
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library or len(cells) != 1:
        raise InputError(f"{path}: expected one library with one cell, found {len(cells)} cells")
    pins = {}
    current = None
    arc = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            current = match.group(1)
            pins[current] = {"direction": None, "arcs": []}
            continue
        if current is None:
            continue
        match = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
        if match and pins[current]["direction"] is None:
            pins[current]["direction"] = match.group(1)
            continue
        match = re.match(r'related_pin\s*:\s*"([^"]+)"\s*;', stripped)
        if match:
            arc = {"related": match.group(1), "type": "combinational", "rise": None}
            pins[current]["arcs"].append(arc)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match and arc is not None:
            arc["type"] = match.group(1)
            continue
        if stripped.startswith("cell_rise") and arc is not None and arc["rise"] is None:
            arc["rise"] = "next"
            continue
        match = re.match(r'values\s*\(\s*"([-\d.eE+]+)', stripped)
        if match and arc is not None and arc["rise"] == "next":
            arc["rise"] = float(match.group(1))
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise InputError(f"{path}: pin {name} has no direction")
    return library.group(1), cells[0], pins


def verilog_ports(path):
    """{bit name: direction} of the netlist's module, and its instance count."""
    ports = {}
    instances = 0
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in read_text(path).splitlines():
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);", line)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if instance and instance.group(1) not in keywords:
            instances += 1
    if not ports:
        raise InputError(f"{path}: no port declarations")
    return ports, instances


def gds_cells(path, top):
    """Instances of each child cell under the top cell, and which cells hold no shape."""
    try:
        import klayout.db as db
    except ImportError as error:
        raise InputError(f"cannot read GDS without the klayout module: {error}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise InputError(f"{path}: top cells {tops}, expected [{top}]")
    counts = {}
    for instance in layout.cell(layout.cell_by_name(top)).each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty() or cell.bbox().empty()}
    return counts, empty


def names(items, limit=6):
    items = sorted(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def check_level(level, folder, rtl, unread, results):
    expected = LEVELS[level]
    folder = pathlib.Path(folder)

    def record(what, problems, detail):
        if problems:
            results.append(("FAIL", f"{level} {what}: " + "; ".join(problems)))
        else:
            results.append(("PASS", f"{level} {what}: {detail}"))

    sessions = {mode: read_back(folder / f"read_back_{mode}.tsv") for mode in MODES}
    facts = sessions["func"]
    rtl_bits = rtl[level]

    # Abstract
    signal = {name: entry for name, entry in facts["lef_pin"].items() if entry[1] not in ("power", "ground")}
    problems = []
    missing = set(rtl_bits) - set(signal)
    extra = set(signal) - set(rtl_bits)
    if missing:
        problems.append(f"no pin for {len(missing)} RTL port bits ({names(missing)})")
    if extra:
        problems.append(f"{len(extra)} pins that the RTL lacks ({names(extra)})")
    turned = [name for name in set(signal) & set(rtl_bits) if signal[name][0] != rtl_bits[name]]
    if turned:
        problems.append(f"{len(turned)} pins of the wrong direction ({names(turned)})")
    unplaced = [name for name, entry in signal.items() if not entry[2]]
    if unplaced:
        problems.append(f"{len(unplaced)} pins without a shape ({names(unplaced)})")
    width, height = facts["lef_size"]
    record("abstract", problems, f"{len(signal)} signal pins for {len(rtl_bits)} RTL port bits, {width} x {height} um")

    problems = []
    for supply, use in (("VDD", "power"), ("VSS", "ground")):
        entry = facts["lef_pin"].get(supply)
        if entry is None:
            problems.append(f"no {supply} pin")
            continue
        if entry[1] != use:
            problems.append(f"{supply} is of use {entry[1]}, not {use}")
        layers = entry[2]
        if layers != expected["supply_layers"]:
            have = ", ".join(sorted(layers)) or "no layer"
            lacking = sorted(expected["supply_layers"] - layers)
            stray = sorted(layers - expected["supply_layers"])
            problem = f"{supply} on {have}"
            if lacking:
                problem += ", not on " + ", ".join(lacking)
            if stray:
                problem += ", and on " + ", ".join(stray) + " as well"
            problems.append(problem)
    record("supply pins", problems, f"VDD and VSS on {', '.join(sorted(expected['supply_layers']))}")

    lacking = expected["obstructed"] - facts["lef_obstructions"]
    record("obstructions", [f"routing layers without obstruction: {', '.join(sorted(lacking))}"] if lacking else [],
           f"on {', '.join(sorted(facts['lef_obstructions'], key=lambda layer: int(layer[1:])))}")

    # Timing views
    clock_to_output = {}
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.lib"
        library, cell, pins = liberty(path)
        problems = []
        if library != f"{level}_{corner}" or cell != level:
            problems.append(f"library {library}, cell {cell}")
        found = sessions["func"]["lib_cell"].get(corner)
        if found is None:
            problems.append("not read back by the timer")
        missing = set(rtl_bits) - set(pins)
        extra = set(pins) - set(rtl_bits)
        if missing:
            problems.append(f"no pin for {len(missing)} RTL port bits ({names(missing)})")
        if extra:
            problems.append(f"{len(extra)} pins that the RTL lacks ({names(extra)})")
        turned = [name for name in set(pins) & set(rtl_bits) if pins[name]["direction"] != rtl_bits[name]]
        if turned:
            problems.append(f"{len(turned)} pins of the wrong direction ({names(turned)})")
        clocks = expected["clocks"]["func"] | {"test_clk"}
        for name in sorted(set(pins) & set(rtl_bits)):
            if rtl_bits[name] == "output" and not pins[name]["arcs"]:
                problems.append(f"{name} has no timing arc")
            if (rtl_bits[name] == "input" and name not in clocks | STATIC_INPUTS | unread[level]
                    and not pins[name]["arcs"]):
                problems.append(f"input {name} has no timing arc")
        rises = [arc["rise"] for pin in pins.values() for arc in pin["arcs"]
                 if arc["type"] == "rising_edge" and isinstance(arc["rise"], float)]
        if not rises:
            problems.append("no clock-to-output arc")
        else:
            clock_to_output[corner] = max(rises)
        arcs = sum(len(pin["arcs"]) for pin in pins.values())
        idle = sorted(name for name in unread[level] if name in pins and not pins[name]["arcs"])
        record(f"{corner} view", problems, f"{len(pins)} pins, {arcs} arcs"
               + (f", {len(idle)} unread inputs without arcs" if idle else "")
               + (f", latest clock to output {clock_to_output[corner]:.1f} ps" if corner in clock_to_output else ""))
    if len(clock_to_output) == len(CORNERS):
        order = [clock_to_output[corner] for corner in CORNERS]
        record("corner order", [] if order[0] > order[1] > order[2] else
               ["latest clock to output not slow > typical > fast: "
                + ", ".join(f"{corner} {clock_to_output[corner]:.1f} ps" for corner in CORNERS)],
               "latest clock to output falls from slow to typical to fast")

    # Netlists
    ports, instances = verilog_ports(folder / f"{level}.v")
    physical_ports, physical_instances = verilog_ports(folder / f"{level}_physical.v")
    problems = []
    if ports != rtl_bits:
        problems.append(f"ports differ from the RTL's ({names(set(ports) ^ set(rtl_bits))})")
    if set(physical_ports) - set(ports) != {"VDD", "VSS"} or not set(ports) <= set(physical_ports):
        problems.append("the physical netlist's ports are not the RTL's with VDD and VSS")
    if facts["netlist_ports"] != len(rtl_bits):
        problems.append(f"the linked netlist has {facts['netlist_ports']} ports for {len(rtl_bits)} RTL port bits")
    if instances != facts["netlist_instances"]:
        problems.append(f"{instances} instances counted, {facts['netlist_instances']} linked")
    if physical_instances <= instances:
        problems.append(f"the physical netlist has {physical_instances} instances, no more than the logical one")
    record("netlists", problems, f"{instances} instances linked, {physical_instances} with physical-only cells")

    # Parasitics and constraints
    unannotated, partial = facts["spef_unannotated"]
    record("parasitics", [f"{partial} partly annotated drivers"] if partial else [],
           f"read onto the linked netlist, {unannotated} drivers without a wire (not judged)")
    problems = []
    for mode in MODES:
        clocks = sessions[mode]["sdc_clocks"].get(mode)
        if clocks is None:
            problems.append(f"{mode}: not read")
            continue
        if clocks != expected["clocks"][mode]:
            problems.append(f"{mode}: clocks {names(clocks ^ expected['clocks'][mode])} differ")
        if mode not in sessions[mode]["slack"]:
            problems.append(f"{mode}: no timing after reading")
    slack = "; ".join(f"{mode} setup {sessions[mode]['slack'][mode][0]:.1f}, hold {sessions[mode]['slack'][mode][1]:.1f} ps"
                      for mode in MODES if mode in sessions[mode]["slack"])
    record("constraints", problems, f"both modes read and timed at slow ({slack}, not judged)")

    # GDS
    counts, empty = gds_cells(folder / f"{level}.gds", level)
    problems = []
    for name, count in expected["blocks"].items():
        if counts.get(name) != count:
            problems.append(f"{counts.get(name, 0)} instances of {name}, {count} expected")
        if name in empty:
            problems.append(f"{name} holds no shape")
    for name, count in expected["black_boxes"].items():
        if counts.get(name) != count:
            problems.append(f"{counts.get(name, 0)} instances of {name}, {count} expected")
        if name not in empty:
            problems.append(f"{name} is not an empty named cell")
    stray = empty - set(expected["black_boxes"])
    if stray:
        problems.append(f"empty cells {names(stray)}")
    record("GDS", problems, f"{sum(counts.values())} instances under {level}"
           + (", black boxes " + ", ".join(f"{name} x{count}" for name, count in expected["black_boxes"].items())
              if expected["black_boxes"] else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="append", required=True, help="design JSON of one level")
    parser.add_argument("--signoff", action="append", default=[],
                        help="sign-off configuration of one level, for the inputs that the design leaves unread")
    parser.add_argument("--views", action="append", required=True, help="hand-off folder of one level, named after it")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    results = []
    try:
        rtl = {}
        for design in arguments.rtl:
            top, ports = rtl_ports(design)
            rtl[top] = ports
        unread = {level: set() for level in LEVELS}
        for configuration in arguments.signoff:
            top, names = unread_inputs(configuration)
            unread[top] = names
        for folder in arguments.views:
            level = pathlib.Path(folder).name
            if level not in LEVELS or level not in rtl:
                raise InputError(f"{folder}: no level of that name")
            check_level(level, folder, rtl, unread, results)
    except InputError as error:
        results.append(("FAIL", f"input unusable: {error}"))

    failures = [text for verdict, text in results if verdict == "FAIL"]
    verdict = "FAIL" if failures else "PASS"
    summary = f"{verdict} handoff: {len(results) - len(failures)} of {len(results)} checks passed"
    lines = [f"{state}  {text}" for state, text in results]
    lines.append(summary)
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
