#!/usr/bin/env python3
"""Traces every scan chain of a stitched gate-level netlist from scan_in to scan_out."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_FLOP = re.compile(r"^DFFLQN")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
# The routed top has nine hold and rebuffer cells in a row ahead of a
# partition's first flop.
BUFFER_DEPTH = 32


def fail(message):
    sys.exit(f"scan_chains: {message}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    """Verilog tokens: escaped names, plain names with bit selects kept apart, punctuation."""
    pattern = re.compile(r"\\\S+|\d+'[bdhBDH][0-9a-fA-F_xzXZ]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{},;:.=]")
    return pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse(paths):
    modules = {}
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1).lstrip("\\"))
            body = match.group(2)
            header, _, rest = body.partition(";")
            module.ports = [name.lstrip("\\") for name in re.findall(r"\\\S+|\w+", header.strip("() \n"))]
            for statement in rest.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                words = tokens(statement)
                if words[0] in ("input", "output", "inout", "wire", "reg"):
                    parse_declaration(module, words)
                elif words[0] == "assign":
                    equal = words.index("=")
                    module.assigns.append((words[1:equal], words[equal + 1:]))
                elif len(words) > 2 and words[0] not in ("supply0", "supply1", "tri", "parameter", "localparam"):
                    parse_instance(module, words, statement)
            modules[module.name] = module
    if not modules:
        fail("no module in " + ", ".join(paths))
    return modules


def parse_declaration(module, words):
    width = None
    index = 1
    if index < len(words) and words[index] == "[":
        width = (int(words[index + 1]), int(words[index + 3]))
        index += 5
    for word in words[index:]:
        if word not in (",",) and word not in ("wire", "reg"):
            module.widths[word.lstrip("\\")] = width


def parse_instance(module, words, statement):
    master = words[0].lstrip("\\")
    name = words[1].lstrip("\\")
    if words[2] != "(":
        fail(f"unparsed statement in {module.name}: {statement[:120]}")
    pins = {}
    index = 3
    while index < len(words) and words[index] == ".":
        pin = words[index + 1].lstrip("\\")
        if words[index + 2] != "(":
            fail(f"unparsed pin of {name}: {statement[:120]}")
        depth = 1
        end = index + 3
        while depth:
            if end >= len(words):
                fail(f"unbalanced pin list of {name}")
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
        pins[pin] = words[index + 3:end - 1]
        index = end
        if index < len(words) and words[index] == ",":
            index += 1
    module.instances.append((master, name, pins))


def bits(module, expression):
    """Bit names, most significant first, of a net expression's tokens."""
    result = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        constant = re.fullmatch(r"(\d+)'([bdhBDH])([0-9a-fA-F_xzXZ]+)", word)
        if constant:
            size = int(constant.group(1))
            base = {"b": 2, "d": 10, "h": 16}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
            result += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
            index += 1
            continue
        name = word.lstrip("\\")
        if index + 1 < len(expression) and expression[index + 1] == "[":
            high = int(expression[index + 2])
            if expression[index + 3] == ":":
                low = int(expression[index + 4])
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                result.append(f"{name}[{high}]")
                index += 4
            continue
        width = module.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            result.append(name)
        index += 1
    return result


class Netlist:
    """Leaf cells of the elaborated design, with their pins on merged nets."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        if top not in modules:
            fail(f"no module {top}")
        self.top = modules[top]
        self.elaborate(self.top, "")
        self.loads = {}
        self.pins = []
        for index, (master, name, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                root = self.find(net)
                self.loads.setdefault(root, []).append((index, pin))

    def find(self, net):
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for item in path:
            self.parent[item] = net
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants stay roots, so that a tied net reads as the constant.
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def elaborate(self, module, prefix):
        for left, right in module.assigns:
            for outer, inner in zip(bits(module, left), bits(module, right)):
                self.union(prefix + outer, prefix + inner if not inner.startswith("1'b") else inner)
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, expression in pins.items():
                    inner = bits(child, [pin])
                    outer = bits(module, expression)
                    if len(inner) != len(outer):
                        fail(f"{path}.{pin}: {len(outer)} bits for a port of {len(inner)}")
                    for inner_bit, outer_bit in zip(inner, outer):
                        outer_net = outer_bit if outer_bit.startswith("1'b") else prefix + outer_bit
                        self.union(path + "/" + inner_bit, outer_net)
                self.elaborate(child, path + "/")
            else:
                leaf = {}
                for pin, expression in pins.items():
                    net_bits = bits(module, expression)
                    if len(net_bits) == 1:
                        bit = net_bits[0]
                        leaf[pin] = bit if bit.startswith("1'b") else prefix + bit
                    else:
                        for offset, bit in enumerate(reversed(net_bits)):
                            leaf[f"{pin}[{offset}]"] = bit if bit.startswith("1'b") else prefix + bit
                self.cells.append((master, path, leaf))

    def port_net(self, name):
        return self.find(name)


def successors(netlist, net, ports, depth=0, inverted=0):
    """Chain elements fed by NET: (kind, cell index or port, inversions on the way)."""
    found = []
    for port, port_net in ports.items():
        if port_net == net:
            found.append(("out", port, inverted))
    for index, pin in netlist.loads.get(net, []):
        master = netlist.cells[index][0]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", index, inverted))
        elif LOCKUP_FLOP.match(master) and pin == "D":
            found.append(("lockup", index, inverted))
        elif depth < BUFFER_DEPTH and pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            output = netlist.cells[index][2].get("Y")
            if output:
                flip = 1 if INVERTER.match(master) else 0
                found += successors(netlist, netlist.find(output), ports, depth + 1, inverted ^ flip)
    return found


def trace(netlist, chain, ports):
    start = netlist.port_net(f"scan_in[{chain}]")
    net = start
    elements = []
    inversions = 0
    seen = set()
    while True:
        found = successors(netlist, net, ports)
        if len(found) != 1:
            where = elements[-1][1] if elements else f"scan_in[{chain}]"
            what = "nothing" if not found else " and ".join(
                item[1] if item[0] == "out" else netlist.cells[item[1]][1] for item in found)
            fail(f"chain {chain} after {where} reaches {what}")
        kind, target, flips = found[0]
        inversions += flips
        if kind == "out":
            if target != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {target}")
            return elements, inversions % 2
        if target in seen:
            fail(f"chain {chain} runs in a loop at {netlist.cells[target][1]}")
        seen.add(target)
        master, name, pins = netlist.cells[target]
        elements.append((kind, name, master))
        inversions += 1
        output = pins.get("QN")
        if output is None:
            fail(f"{name} ({master}) has no QN connection")
        net = netlist.find(output)


def enabled_nets(netlist, start):
    """Nets that scan_en reaches through buffers, and through inverters an even number of times."""
    reached = {}
    pending = [(netlist.find(start), 0)]
    while pending:
        net, inverted = pending.pop()
        if reached.get(net, -1) == inverted:
            continue
        if net in reached:
            fail(f"scan_en reaches net {net} both inverted and not")
        reached[net] = inverted
        for index, pin in netlist.loads.get(net, []):
            master = netlist.cells[index][0]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.cells[index][2].get("Y")
                if output:
                    pending.append((netlist.find(output), inverted ^ (1 if INVERTER.match(master) else 0)))
    return {net for net, inverted in reached.items() if not inverted}


def stitched_counts(path):
    counts = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for chain, length in re.findall(r"Scan: chain (\d+) has (\d+) flops", text):
        counts[int(chain)] = int(length)
    if not counts:
        fail(f"no chain lengths in {path}")
    lockups = re.findall(r"Scan: (\d+) lockup flops", text)
    if len(lockups) != 1:
        fail(f"{len(lockups)} lockup totals in {path}")
    return counts, int(lockups[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, repeated for each")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch-log", action="append", default=[],
                        help="log with the stitching messages; PREFIX=FILE offsets its chain numbers by PREFIX")
    parser.add_argument("--expect", required=True, help="chain, flops, lockups, inverting, one line a chain")
    parser.add_argument("--report", required=True, help="every chain's elements in shift order")
    arguments = parser.parse_args()

    netlist = Netlist(parse(arguments.netlist), arguments.top)
    ports = {f"scan_out[{chain}]": netlist.port_net(f"scan_out[{chain}]") for chain in range(arguments.chains)}

    results = []
    for chain in range(arguments.chains):
        elements, inverting = trace(netlist, chain, ports)
        flops = sum(1 for element in elements if element[0] == "flop")
        if not flops:
            fail(f"chain {chain} holds no scan flop")
        results.append((chain, elements, flops, len(elements) - flops, inverting))

    # Lengths that the stitching printed
    mismatches = []

    # Every scan flop lies on a chain and takes SI whenever scan_en is high
    enabled = enabled_nets(netlist, "scan_en")
    chained = {name for _, elements, _, _, _ in results for kind, name, _ in elements if kind == "flop"}
    scan_flops = 0
    for master, name, pins in netlist.cells:
        if not SCAN_FLOP.match(master):
            continue
        scan_flops += 1
        if name not in chained:
            mismatches.append(f"{name} is on no chain")
        if "SE" not in pins or netlist.find(pins["SE"]) not in enabled:
            mismatches.append(f"{name}: SE does not follow scan_en")
    for item in arguments.stitch_log:
        offset, _, path = item.rpartition("=")
        counts, lockups = stitched_counts(path)
        traced_lockups = 0
        for chain, length in counts.items():
            chain += int(offset or 0)
            if chain >= len(results):
                mismatches.append(f"chain {chain} of {path} is not in the netlist")
                continue
            traced_lockups += results[chain][3]
            if results[chain][2] != length:
                mismatches.append(f"chain {chain}: {results[chain][2]} flops traced, {length} stitched ({path})")
        if traced_lockups != lockups:
            chains = ", ".join(str(chain + int(offset or 0)) for chain in sorted(counts))
            mismatches.append(f"chains {chains}: {traced_lockups} lockup flops traced, {lockups} stitched ({path})")

    with open(arguments.expect, "w") as expect:
        expect.write("# chain flops lockups inverting\n")
        for chain, elements, flops, lockups, inverting in results:
            expect.write(f"{chain} {flops} {lockups} {inverting}\n")
    with open(arguments.report, "w") as report:
        total = sum(item[2] for item in results)
        report.write(f"Scan chains of {arguments.top}: {total} scan flops in {len(results)} chains\n")
        for chain, elements, flops, lockups, inverting in results:
            report.write(f"\nChain {chain}: {flops} flops, {lockups} lockup flops, "
                         f"{'inverting' if inverting else 'not inverting'}\n")
            for position, (kind, name, master) in enumerate(elements, 1):
                report.write(f"  {position} {name} {kind}\n")

    for chain, elements, flops, lockups, inverting in results:
        print(f"scan_chains: chain {chain}: {flops} flops, {lockups} lockup flops, "
              f"{'inverting' if inverting else 'not inverting'}")
    print(f"scan_chains: {scan_flops} scan flops, {len(chained)} of them on a chain")
    if mismatches:
        fail("; ".join(mismatches))


if __name__ == "__main__":
    main()
