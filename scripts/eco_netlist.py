#!/usr/bin/env python3
"""Build the netlist of a functional ECO on a routed database.

The routed netlist stays as it is, but for the registers and clock gates of
the changed block, whose inputs get the fan-in cones of the new synthesized
netlist. The cones end at register outputs, macro and partition outputs and
ports. New registers become scan flops, each new clock branch joins the scan
chain right after the branch that it sits beside, and a new clock gate takes
its clock from the net that feeds that branch's gate. Gates that the change
leaves without a reader are dropped. The router then pairs the new netlist
with the database and keeps every cell whose signal stays.
"""

import argparse
import collections
import gzip
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|\[[^\]]*\]|[(){},;.:]|'[^\s,)]*|\S")


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.wires = {}
        self.instances = []
        self.assigns = []


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statement = []
    depth = 0
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            yield statement
            statement = []
        elif token == "endmodule" and depth == 0:
            yield statement
            statement = []


def bits_of(tokens, module):
    """Net names of one connection, most significant first."""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        name = unescape(token)
        if index + 1 < len(tokens) and tokens[index + 1].startswith("[") and ":" in tokens[index + 1]:
            high, low = (int(value) for value in tokens[index + 1][1:-1].split(":"))
            step = -1 if high >= low else 1
            names += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            index += 2
            continue
        if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
            names.append(f"{name}{tokens[index + 1]}")
            index += 2
            continue
        if name in module.widths and module.widths[name] is not None:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            names += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names.append(name)
        index += 1
    return names


def parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in split_statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(unescape(statement[1]))
            modules[module.name] = module
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = statement[1:-1]
            if rest and rest[0].startswith("["):
                high, low = (int(value) for value in rest[0][1:-1].split(":"))
                width = (high, low)
                rest = rest[1:]
            for token in rest:
                if token == ",":
                    continue
                name = unescape(token)
                module.widths[name] = width
                if head == "wire":
                    module.wires[name] = width
                else:
                    module.directions[name] = head
                    module.ports.append(name)
            continue
        if head == "assign":
            equals = statement.index("=")
            module.assigns.append((bits_of(statement[1:equals], module), bits_of(statement[equals + 1:-1], module)))
            continue
        master = unescape(head)
        name = unescape(statement[1])
        pins = {}
        index = 2
        while index < len(statement):
            if statement[index] == "." :
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                depth = 1
                while depth:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                    end += 1
                pins[pin] = bits_of(statement[start:end - 1], module)
                index = end
            else:
                index += 1
        module.instances.append(Instance(master, name, pins))
    return modules


def flatten(modules, top):
    """One flat list of cells, with hierarchical names joined by '/'."""
    cells = []

    def walk(module, prefix, nets):
        def net(name):
            if name in nets:
                return nets[name]
            return prefix + name

        for instance in module.instances:
            name = prefix + instance.name
            if instance.master in modules:
                child = modules[instance.master]
                binding = {}
                for pin, bits in instance.pins.items():
                    width = child.widths.get(pin)
                    if width is None:
                        targets = [pin]
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        targets = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                    for target, bit in zip(targets, bits):
                        binding[target] = net(bit)
                walk(child, name + "/", binding)
            else:
                cells.append(Instance(instance.master, name,
                                      {pin: [net(bit) for bit in bits] for pin, bits in instance.pins.items()}))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                cells.append(Instance("assign", f"{prefix}assign:{target}", {"Y": [net(target)], "A": [net(source)]}))

    walk(modules[top], "", {})
    return cells


def read_directions(lef_paths, liberty_paths):
    directions = collections.defaultdict(dict)
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)|\bpin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)|\bdirection\s*:\s*(\w+)", text):
            if match.group(1):
                cell = match.group(1)
                pin = None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin and pin not in directions[cell]:
                directions[cell][pin] = match.group(3)
    return directions


def is_output(directions, master, pin):
    if master == "assign":
        return pin == "Y"
    pins = directions.get(master, {})
    if pin in pins:
        return pins[pin] == "output"
    return pins.get(pin + "[0]") == "output"


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", default="xbar_top")
    parser.add_argument("--block", required=True, help="instance prefix of the changed block, such as u_registers.")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--out", required=True, help="netlist for the router")
    parser.add_argument("--summary", required=True, help="JSON summary of the change")
    parser.add_argument("--stitch-log", required=True, help="the base's stitching messages")
    parser.add_argument("--stitch-out", required=True, help="the same messages for the chains after the change")
    parser.add_argument("--clock-buffer", default="BUFx4f_ASAP7_75t_SL",
                        help="cell that takes the place of a gate whose registers the change ungates")
    args = parser.parse_args()

    directions = read_directions(args.lef, args.liberty)
    routed_modules = parse(args.routed)
    new_cells = flatten(parse(args.new), args.top)
    routed_cells = flatten(routed_modules, args.top)
    routed_by_name = {cell.name: cell for cell in routed_cells}

    # Drivers and readers of both netlists
    def index(cells):
        drivers = {}
        readers = collections.defaultdict(list)
        for cell in cells:
            for pin, bits in cell.pins.items():
                for bit in bits:
                    if is_output(directions, cell.master, pin):
                        drivers[bit] = (cell, pin)
                    else:
                        readers[bit].append((cell, pin))
        return drivers, readers

    new_drivers, new_readers = index(new_cells)
    routed_drivers, routed_readers = index(routed_cells)

    def in_block(name):
        return name.startswith(args.block) and "/" not in name

    # Registers of the block, and the clock gates in front of them
    def gated(cell, readers, drivers):
        """Registers behind a clock gate's output, through clock buffers."""
        found = []
        stack = [cell.pins["GCLK"][0]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for reader, pin in readers.get(net, []):
                # Scan lockup latches ride on a branch's clock and keep it
                if pin == "CLK" and not reader.master.startswith(("ICG", "DFFL")):
                    found.append(reader.name)
                elif reader.master.startswith(("BUF", "CKINV", "INV")) or reader.master.startswith("HB"):
                    for out_pin, bits in reader.pins.items():
                        if is_output(directions, reader.master, out_pin):
                            stack += bits
        return frozenset(found)

    new_registers = [cell for cell in new_cells if is_register(cell.master) and not cell.master.startswith("ICG")
                     and in_block(cell.name)]
    new_gates = {}
    for cell in new_cells:
        if cell.master.startswith("ICG"):
            flops = gated(cell, new_readers, new_drivers)
            if flops and all(in_block(name) for name in flops):
                new_gates[cell.name] = (cell, flops)
    routed_gates = {}
    for cell in routed_cells:
        if cell.master.startswith("ICG"):
            flops = gated(cell, routed_readers, routed_drivers)
            if flops and all(in_block(name) for name in flops):
                routed_gates[flops] = cell

    # Which new gate is which routed gate: the same registers behind it
    gate_partner = {}
    for name, (cell, flops) in new_gates.items():
        if flops in routed_gates:
            gate_partner[name] = routed_gates[flops]

    # A routed gate whose registers the new netlist clocks ungated becomes a
    # clock buffer in its place. Left as a gate with its old enable, it kept
    # the 16-bit counters' saturation: the lower halves stopped at all ones.
    new_by_name = {cell.name: cell for cell in new_cells}
    paired = {id(cell) for cell in gate_partner.values()}
    retyped = {}
    for flops, cell in routed_gates.items():
        if id(cell) in paired:
            continue
        # Registers that a new gate clocks move to it below; the gate is
        # dropped when none is left, and made a buffer for those left ungated.
        ungated = []
        for flop in flops:
            new_flop = new_by_name.get(flop)
            if new_flop is None:
                raise SystemExit(f"routed gate {cell.name} clocks {flop}, which the new netlist lacks")
            driver = new_drivers.get(new_flop.pins["CLK"][0])
            if not driver or not driver[0].master.startswith("ICG"):
                ungated.append(flop)
        if ungated:
            retyped[cell.name] = args.clock_buffer

    # Sinks whose cones are copied: D of every register of the block, ENA of its gates
    sinks = [(cell, "D") for cell in new_registers] + [(cell, "ENA") for cell, _ in new_gates.values()]

    # Boundary nets: outputs of registers, macros, partitions and ports
    def boundary(net):
        if net not in new_drivers:
            return True
        cell, pin = new_drivers[net]
        return is_register(cell.master) or cell.master not in directions or cell.master.startswith(
            ("fakeregfile", "xbar_port")) or not any(directions.get(cell.master, {}).values())

    added_registers = {cell.name for cell in new_registers if cell.name not in routed_by_name}
    added_gates = {name for name in new_gates if name not in gate_partner}

    def routed_net(net):
        """The routed design's net that carries a boundary net of the new netlist."""
        if net not in new_drivers:
            if net in routed_drivers or net in routed_readers:
                return net
            raise SystemExit(f"no routed net for port or undriven net {net}")
        cell, pin = new_drivers[net]
        if cell.name in added_registers or cell.name in added_gates:
            return "eco_" + net
        partner = routed_by_name.get(cell.name)
        if partner is None and cell.master.startswith("ICG") and cell.name in gate_partner:
            partner = gate_partner[cell.name]
        if partner is None:
            raise SystemExit(f"no routed cell for {cell.name} ({cell.master}), which drives {net}")
        bits = partner.pins.get(pin)
        if not bits:
            raise SystemExit(f"routed cell {partner.name} has no pin {pin}")
        return bits[0]

    copied = {}
    order = []

    def copy_cone(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if boundary(current):
                continue
            cell, _ = new_drivers[current]
            if cell.name in copied:
                continue
            copied[cell.name] = cell
            order.append(cell)
            for pin, bits in cell.pins.items():
                if not is_output(directions, cell.master, pin):
                    stack += bits

    for cell, pin in sinks:
        for net in cell.pins.get(pin, []):
            copy_cone(net)

    def mapped(net):
        if boundary(net):
            return routed_net(net)
        return "eco_" + net

    # Edits of the routed netlist: pin -> new net
    edits = collections.defaultdict(dict)
    old_nets = set()
    for cell, pin in sinks:
        if cell.name in added_registers or cell.name in added_gates:
            continue
        target = routed_by_name.get(cell.name) if not cell.master.startswith("ICG") else gate_partner[cell.name]
        if target is None:
            raise SystemExit(f"register {cell.name} is missing from the routed netlist")
        old_nets.add(target.pins[pin][0])
        edits[target.name][pin] = mapped(cell.pins[pin][0])

    def bit_index(name):
        match = re.search(r"\[([0-9]+)\]\$", name)
        return int(match.group(1)) if match else -1

    def group(name):
        """Registers of one counter, both halves, or else of one register."""
        stem = re.sub(r"\[[0-9]+\]\$.*$", "", name).replace("counter_high", "counter")
        match = re.search(r"\[([0-9]+)\]\$", name)
        if stem.endswith("counter") and match:
            return stem, int(match.group(1)) // 16
        return stem, None

    routed_gate_of_group = {}
    for flops, cell in sorted(routed_gates.items(), key=lambda item: item[1].name):
        for flop in flops:
            routed_gate_of_group.setdefault(group(flop), cell)

    new_instances = []
    chain_inserts = collections.defaultdict(list)
    for name in sorted(added_gates, key=lambda item: min(bit_index(flop) for flop in new_gates[item][1])):
        cell, flops = new_gates[name]
        sibling = routed_gate_of_group.get(group(next(iter(flops))))
        if sibling is None:
            raise SystemExit(f"no routed clock gate beside the new gate {name}")
        gclk = "eco_" + cell.pins["GCLK"][0]
        pins = {
            "CLK": sibling.pins["CLK"][0],
            "SE": sibling.pins["SE"][0],
            "ENA": mapped(cell.pins["ENA"][0]),
            "GCLK": gclk,
        }
        # The base's tree sized its gates, so a new gate takes its sibling's cell
        new_instances.append((sibling.master, "eco_" + name, pins))
        for flop in sorted(flops, key=bit_index):
            if flop in routed_by_name:
                old_nets.add(routed_by_name[flop].pins["CLK"][0])
                edits[flop]["CLK"] = gclk
            else:
                chain_inserts[group(flop)].append(flop)

    new_register_cells = {cell.name: cell for cell in new_registers if cell.name in added_registers}
    scan_enable = {}
    for cell in new_register_cells.values():
        low = routed_by_name.get(cell.name.replace("counter_high[", "counter["))
        scan_enable[cell.name] = low.pins["SE"][0] if low is not None and "SE" in low.pins else None

    # Scan links: from a register's QN through buffers to the next SI, to the D
    # of a lockup flop, or to a scan_out port
    def chain_step(net):
        """(first reader on net that leads on, next register or None, scan_out bit or None)"""
        for first, first_pin in routed_readers.get(net, []):
            stack = [(first, first_pin)]
            seen = set()
            while stack:
                reader, pin = stack.pop()
                if pin == "SI" or (pin == "D" and reader.master.startswith("DFFL")):
                    return (first.name, first_pin), reader.name, None
                if reader.master.startswith(("BUF", "HB")) or reader.master == "assign":
                    for out_pin, bits in reader.pins.items():
                        if not is_output(directions, reader.master, out_pin) or bits[0] in seen:
                            continue
                        seen.add(bits[0])
                        match = re.fullmatch(r"scan_out\[([0-9]+)\]", bits[0])
                        if match:
                            return (first.name, first_pin), None, int(match.group(1))
                        stack += routed_readers.get(bits[0], [])
        return None, None, None

    # Scan: the new branches of a counter go in after the last register of its
    # other half that the chain passes
    stitched = {}
    chain_of_insert = []
    for key, flops in sorted(chain_inserts.items()):
        sibling_flops = {name for name in routed_by_name if group(name) == key and name.startswith(args.block)
                         and "SI" in routed_by_name[name].pins}
        last = None
        for name in sorted(sibling_flops, key=bit_index):
            _, following, _ = chain_step(routed_by_name[name].pins["QN"][0])
            if following not in sibling_flops:
                last = name
                break
        if last is None:
            raise SystemExit("a sibling branch with no way out of the chain")
        qn_net = routed_by_name[last].pins["QN"][0]
        link, _, _ = chain_step(qn_net)
        if link is None:
            raise SystemExit(f"no scan link after {last}")
        chain_of_insert.append((last, len(flops)))
        previous = qn_net
        for flop in flops:
            stitched[flop] = previous
            previous = "eco_" + new_register_cells[flop].pins["QN"][0]
        edits[link[0]][link[1]] = previous

    for name, cell in sorted(new_register_cells.items(), key=lambda item: item[0]):
        master = cell.master.replace("DFFHQNx", "SDFHx")
        pins = {
            "CLK": mapped(cell.pins["CLK"][0]),
            "D": mapped(cell.pins["D"][0]),
            "QN": "eco_" + cell.pins["QN"][0],
            "SE": scan_enable[name],
            "SI": stitched[name],
        }
        if pins["SE"] is None:
            raise SystemExit(f"no scan enable for {name}")
        new_instances.append((master, name, pins))

    for cell in order:
        pins = {pin: mapped(bits[0]) if not is_output(directions, cell.master, pin) else "eco_" + bits[0]
                for pin, bits in cell.pins.items()}
        new_instances.append((cell.master, "eco_" + cell.name.replace("/", "_"), pins))

    # Gates left without a reader
    reads = collections.Counter()
    for cell in routed_cells:
        for pin, bits in cell.pins.items():
            if not is_output(directions, cell.master, pin):
                for bit in bits:
                    reads[bit] += 1
    for cell_name, pins in edits.items():
        cell = routed_by_name[cell_name]
        for pin, net in pins.items():
            reads[cell.pins[pin][0]] -= 1
    for cell_name in retyped:
        cell = routed_by_name[cell_name]
        for pin in ("ENA", "SE"):
            reads[cell.pins[pin][0]] -= 1
            old_nets.add(cell.pins[pin][0])
    outputs = set(routed_modules[args.top].ports)
    removed = set()
    stack = sorted(old_nets)
    while stack:
        net = stack.pop()
        if reads[net] > 0 or net in outputs or net not in routed_drivers:
            continue
        cell, _ = routed_drivers[net]
        if cell.name in removed or (is_register(cell.master) and not cell.master.startswith("ICG")) \
                or cell.master.startswith(("fakeregfile", "xbar_port")):
            continue
        if any(reads[bits[0]] > 0 for pin, bits in cell.pins.items() if is_output(directions, cell.master, pin)):
            continue
        removed.add(cell.name)
        for pin, bits in cell.pins.items():
            if not is_output(directions, cell.master, pin):
                for bit in bits:
                    reads[bit] -= 1
                    stack.append(bit)

    # Chain lengths after the change: each insert adds to the chain whose
    # scan_out the register before it reaches
    def chain_number(name):
        seen = set()
        current = name
        while True:
            _, following, port = chain_step(routed_by_name[current].pins["QN"][0])
            if port is not None:
                return port
            if following is None or following in seen:
                raise SystemExit(f"the chain through {name} reaches no scan_out")
            seen.add(following)
            current = following

    with open(args.stitch_log) as handle:
        stitch_text = handle.read()
    lengths = {int(chain): int(length) for chain, length in re.findall(r"Scan: chain (\d+) has (\d+) flops", stitch_text)}
    lockups = re.findall(r"Scan: (\d+) lockup flops", stitch_text)
    if not lengths or len(lockups) != 1:
        raise SystemExit(f"no chain lengths or lockup total in {args.stitch_log}")
    added_per_chain = collections.Counter()
    for last, count in chain_of_insert:
        added_per_chain[chain_number(last)] += count
    with open(args.stitch_out, "w") as handle:
        for chain in sorted(lengths):
            handle.write(f"Scan: chain {chain} has {lengths[chain] + added_per_chain[chain]} flops, "
                         f"{added_per_chain[chain]} of them added by the ECO.\n")
        handle.write(f"Scan: {lockups[0]} lockup flops between clock domains.\n")

    write(args.routed, args.out, args.top, edits, removed, new_instances, retyped)
    summary = {
        "registers_added": len(added_registers),
        "clock_gates_added": len(added_gates),
        "clock_gates_made_buffers": len(retyped),
        "registers_rewired": sum(1 for name in edits if name in routed_by_name and is_register(routed_by_name[name].master)),
        "cone_cells_copied": len(order),
        "cells_dropped": len(removed),
        "scan_links_cut": len(chain_inserts),
        "chain_additions": {str(chain): count for chain, count in sorted(added_per_chain.items())},
        "dropped": sorted(removed),
        "added_registers": sorted(added_registers),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(json.dumps({key: value for key, value in summary.items() if not isinstance(value, list)}))


def write(source, target, top, edits, removed, new_instances, retyped):
    """Rewrites the routed netlist's text: edited pins, dropped cells, new cells,
    and clock gates that become clock buffers (CLK to A, GCLK to Y)."""
    with open(source) as handle:
        text = handle.read()
    blocks = re.split(r"(?<=;)\n", text)
    out = []
    new_nets = set()
    for _, _, pins in new_instances:
        new_nets.update(net for net in pins.values() if net.startswith("eco_"))
    for pins in edits.values():
        new_nets.update(net for net in pins.values() if net.startswith("eco_"))
    in_top = False
    for block in blocks:
        stripped = block.strip()
        if stripped.startswith("module "):
            in_top = re.match(r"module\s+\\?" + re.escape(top) + r"\b", stripped) is not None
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", block)
        if in_top and match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            name = unescape(match.group(2))
            if name in removed:
                continue
            if name in retyped:
                clock = re.search(r"\.CLK\(([^()]*)\)", block)
                gated_clock = re.search(r"\.GCLK\(([^()]*)\)", block)
                if not clock or not gated_clock:
                    raise SystemExit(f"clock gate {name} has no CLK or GCLK in the routed netlist")
                block = (f" {retyped[name]} {match.group(2)} (.A({clock.group(1).strip()} ),\n"
                         f"    .Y({gated_clock.group(1).strip()} ));")
            if name in edits:
                for pin, net in edits[name].items():
                    block, count = re.subn(r"\.(" + re.escape(pin) + r")\((?:[^()]*)\)",
                                           lambda found: f".{found.group(1)}({escape(net).strip()} )", block, count=1)
                    if count != 1:
                        raise SystemExit(f"pin {pin} of {name} not found in the routed netlist")
        if in_top and stripped.startswith("endmodule"):
            for net in sorted(new_nets):
                out.append(f" wire {escape(net).strip()} ;")
            for master, name, pins in new_instances:
                joined = ",\n    ".join(f".{pin}({escape(net).strip()} )" for pin, net in pins.items())
                out.append(f" {master} {escape(name)} ({joined});")
            in_top = False
        out.append(block)
    with open(target, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
