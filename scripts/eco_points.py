#!/usr/bin/env python3
"""Cut the registers that one of two netlists lacks, so that the rest pair by name.

Reads a golden and a revised gate-level netlist of the same top.  Every
register instance (a Liberty cell with a flip-flop or latch) whose name the
other netlist lacks is cut:

  - the instance is removed;
  - each of its outputs becomes a new input port, which drives the old net
    through a buffer;
  - each of its inputs, clock pins aside, becomes a new output port, driven
    from the old net through a buffer.

The other netlist gets the same ports: the new inputs are left unread and the
new outputs are driven by a tie-low cell.  A clock gate that the cuts leave
with no load is cut the same way, as it no longer clocks anything.

With --unfold-clock-gates every other clock gate is then replaced by the
enable it stands for: each flip-flop that it clocks takes the gate's clock and
a hold path, D' = enable ? D : Q, where the enable is the OR of the gate's
inputs other than its clock.  Clock gates are numbered apart by each
synthesis run and some enables move into logic, so gates do not pair by name;
their flip-flops do.  The unfolded netlists are to be proved equal to the ones
before the unfolding, gates read as enables, before their verdicts count.

A point that both sides hold and that proves equal with the outputs of the
cut registers free is equal whatever they hold; a point that differs may read
a cut register and then needs a look at the value it took.

Usage:
  eco_points.py --top NAME --liberty FILE... \
      --golden IN.v --revised IN.v --golden-out OUT.v --revised-out OUT.v \
      [--ports PORTS.tsv] [--unfold-clock-gates] [--buffer-cell CELL] [--tie-low-cell CELL]
      [--inverter-cell CELL] [--or-cell CELL] [--and-or-cell CELL]
"""

import argparse
import gzip
import re
import sys

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(
    r'^[ \t]*(?P<cell>[A-Za-z_][\w$]*)[ \t]+(?P<name>' + IDENTIFIER + r')\s*\((?P<pins>.*?)\);[ \t]*\n',
    re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)')
DECLARATION_WORDS = {'input', 'output', 'inout', 'wire', 'reg', 'assign', 'module', 'endmodule'}


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = 'logic'          # logic, register or clock_gate
        self.direction = {}          # pin -> input, output, internal
        self.clocks = set()

    def inputs(self):
        return [p for p, d in self.direction.items() if d == 'input']

    def outputs(self):
        return [p for p, d in self.direction.items() if d == 'output']


def read_liberty(paths):
    """Pin directions, clock pins and the kind of every cell."""
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        depth = 0
        cell = None
        cell_depth = pin_depth = -1
        pin = None
        with opener(path, 'rt', errors='replace') as stream:
            for line in stream:
                text = line.split('/*')[0]
                match = cell_pattern.match(text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = pin_pattern.match(text)
                    if match:
                        pin, pin_depth = match.group(1), depth
                    elif re.match(r'^\s*(ff|latch)\s*\(', text):
                        if cell.kind == 'logic':
                            cell.kind = 'register'
                    elif re.match(r'^\s*clock_gating_integrated_cell\s*:', text):
                        cell.kind = 'clock_gate'
                    elif pin is not None:
                        match = re.match(r'^\s*direction\s*:\s*(\w+)', text)
                        if match:
                            cell.direction[pin] = match.group(1)
                        elif re.match(r'^\s*(clock|clock_gate_clock_pin)\s*:\s*true', text):
                            cell.clocks.add(pin)
                depth += text.count('{') - text.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell, pin = None, None
    return cells


class Netlist:
    """The top module of a netlist, cut up into header, body and instances."""

    def __init__(self, path, top):
        self.text = open(path).read()
        match = re.search(r'^module\s+' + re.escape(top) + r'\s*\((.*?)\);[ \t]*\n(.*?)^endmodule',
                          self.text, re.S | re.M)
        if not match:
            sys.exit(f'{path}: no module {top}')
        self.path = path
        self.port_span = match.span(1)
        self.body_span = match.span(2)
        self.ports = [p.strip() for p in match.group(1).split(',')]
        body = match.group(2)
        self.instances = {}
        self.spans = {}
        for found in INSTANCE.finditer(body):
            if found.group('cell') in DECLARATION_WORDS:
                continue
            name = found.group('name')
            self.instances[name] = (found.group('cell'), dict(PIN.findall(found.group('pins'))))
            self.spans[name] = found.span()
        self.body = body
        self.removed = set()
        self.new_ports = []          # (direction, name)
        self.new_cells = []          # verilog text
        self.new_wires = []

    def loads(self, cells):
        """Net -> instances that read it."""
        readers = {}
        for name, (cell_name, pins) in self.instances.items():
            if name in self.removed:
                continue
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                if net and (cell is None or cell.direction.get(pin) != 'output'):
                    readers.setdefault(net, set()).add(name)
        return readers

    def write(self, path):
        body = []
        last = 0
        for name in sorted(self.removed, key=lambda n: self.spans[n][0]):
            start, end = self.spans[name]
            body.append(self.body[last:start])
            last = end
        body.append(self.body[last:])
        declarations = ''.join(f'  {direction} {port};\n' for direction, port in self.new_ports)
        declarations += ''.join(f'  wire {wire};\n' for wire in self.new_wires)
        ports = ', '.join(self.ports + [port for _, port in self.new_ports])
        text = (self.text[:self.port_span[0]] + ports + ');\n' + declarations + ''.join(body)
                + ''.join(self.new_cells) + self.text[self.body_span[1]:])
        with open(path, 'w') as stream:
            stream.write(text)


def instance_text(cell, name, pins):
    connections = ',\n'.join(f'    .{pin}({net})' for pin, net in pins.items())
    return f'  {cell} {name} (\n{connections}\n  );\n'


def unfold_clock_gates(netlist, cells, options):
    """Replace each clock gate left by the enable it stands for; returns the count."""
    inverter, or_cell, and_or = (cells.get(options.inverter_cell), cells.get(options.or_cell),
                                 cells.get(options.and_or_cell))
    if not inverter or not or_cell or not and_or:
        sys.exit('inverter, OR or AND-OR cell: not in the Liberty files')
    if len(inverter.inputs()) != 1 or len(or_cell.inputs()) != 2 or len(and_or.inputs()) != 4:
        sys.exit('inverter, OR or AND-OR cell: unexpected pins')
    inv_in, inv_out = inverter.inputs()[0], inverter.outputs()[0]
    or_a, or_b = sorted(or_cell.inputs())
    or_out = or_cell.outputs()[0]
    a1, a2, b1, b2 = sorted(and_or.inputs())
    and_or_out = and_or.outputs()[0]

    readers = netlist.loads(cells)
    serial = 0
    added = 0

    def net():
        nonlocal serial
        serial += 1
        return f'unfold_net_{serial}'

    def add(cell, pins):
        nonlocal added
        added += 1
        netlist.new_cells.append(instance_text(cell, f'unfold_cell_{added}', pins))

    count = 0
    for gate in sorted(n for n in netlist.instances if n not in netlist.removed
                       and cells.get(netlist.instances[n][0]) and cells[netlist.instances[n][0]].kind == 'clock_gate'):
        cell_name, pins = netlist.instances[gate]
        cell = cells[cell_name]
        clocks = [p for p in cell.inputs() if p in cell.clocks]
        enables = sorted(p for p in cell.inputs() if p not in cell.clocks)
        if len(clocks) != 1 or not enables or len(cell.outputs()) != 1:
            sys.exit(f'{gate}: clock gate with unexpected pins')
        gated = pins.get(cell.outputs()[0])
        enable = pins.get(enables[0])
        for other in enables[1:]:
            joined = net()
            add(or_cell.name, {or_a: enable, or_b: pins.get(other), or_out: joined})
            enable = joined
        enable_low = net()
        add(inverter.name, {inv_in: enable, inv_out: enable_low})
        for load in sorted(readers.get(gated, ())):
            load_cell_name, load_pins = netlist.instances[load]
            load_cell = cells.get(load_cell_name)
            if not load_cell or load_cell.kind != 'register' or len(load_cell.outputs()) != 1:
                sys.exit(f'{gate}: clocks {load}, which is no single-output flip-flop')
            output = load_cell.outputs()[0]
            data = [p for p in load_cell.inputs() if p not in load_cell.clocks]
            # A scan flop keeps its scan pins; only its data input is held
            if set(data) == {'D', 'SE', 'SI'}:
                data = ['D']
            if output not in ('Q', 'QN') or len(data) != 1:
                sys.exit(f'{load}: flip-flop with unexpected pins')
            held = load_pins[output]
            if output == 'QN':
                held = net()
                add(inverter.name, {inv_in: load_pins[output], inv_out: held})
            next_state = net()
            add(and_or.name, {a1: enable, a2: load_pins[data[0]], b1: enable_low, b2: held,
                              and_or_out: next_state})
            new_pins = dict(load_pins)
            new_pins[load_cell.clocks.intersection(load_pins).pop()] = pins[clocks[0]]
            new_pins[data[0]] = next_state
            netlist.removed.add(load)
            netlist.new_cells.append(instance_text(load_cell_name, load, new_pins))
        netlist.removed.add(gate)
        count += 1
    netlist.new_wires = [f'unfold_net_{n}' for n in range(1, serial + 1)]
    return count


def plain_name(text):
    return re.sub(r'[^A-Za-z0-9]+', '_', text.lstrip('\\')).strip('_')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--golden', required=True)
    parser.add_argument('--revised', required=True)
    parser.add_argument('--golden-out', required=True)
    parser.add_argument('--revised-out', required=True)
    parser.add_argument('--ports', help='table of the new ports')
    parser.add_argument('--buffer-cell', default='BUFx2_ASAP7_75t_R')
    parser.add_argument('--tie-low-cell', default='TIELOx1_ASAP7_75t_R')
    parser.add_argument('--lockup-prefix', default='DFFL', help='cells of the scan lockup latches')
    parser.add_argument('--unfold-clock-gates', action='store_true')
    parser.add_argument('--inverter-cell', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--or-cell', default='OR2x2_ASAP7_75t_R', help='two inputs')
    parser.add_argument('--and-or-cell', default='AO22x1_ASAP7_75t_R', help='A1&A2 | B1&B2')
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    for needed in (options.buffer_cell, options.tie_low_cell):
        if needed not in cells:
            sys.exit(f'{needed}: not in the Liberty files')
    buffer_cell = cells[options.buffer_cell]
    tie_cell = cells[options.tie_low_cell]
    if len(buffer_cell.inputs()) != 1 or len(buffer_cell.outputs()) != 1 or len(tie_cell.outputs()) != 1:
        sys.exit('the buffer needs one input and one output, the tie-low cell one output')
    buffer_in, buffer_out = buffer_cell.inputs()[0], buffer_cell.outputs()[0]
    tie_out = tie_cell.outputs()[0]

    netlists = {'golden': Netlist(options.golden, options.top),
                'revised': Netlist(options.revised, options.top)}
    for side, netlist in netlists.items():
        unknown = sorted({c for c, _ in netlist.instances.values() if c not in cells}
                         - {m for m in re.findall(r'^module\s+(\S+?)\s*\(', netlist.text, re.M)})
        if unknown:
            sys.exit(f'{side}: cells without Liberty: {" ".join(unknown[:10])}')

    def held(netlist, kinds):
        return {n for n, (c, _) in netlist.instances.items() if cells.get(c) and cells[c].kind in kinds}

    # Registers by name; clock gates are numbered apart and are left to the checker.
    registers = {side: held(n, {'register'}) for side, n in netlists.items()}
    cut = {'golden': registers['golden'] - registers['revised'],
           'revised': registers['revised'] - registers['golden']}

    # Clock gates whose every load is cut
    gates_cut = {}
    for side, netlist in netlists.items():
        gates = held(netlist, {'clock_gate'})
        netlist.removed = set(cut[side])
        gates_cut[side] = set()
        while True:
            readers = netlist.loads(cells)
            idle = set()
            for gate in gates - netlist.removed:
                cell_name, pins = netlist.instances[gate]
                out_nets = [pins.get(p) for p in cells[cell_name].outputs()]
                if not any(readers.get(net) or net in netlist.ports for net in out_nets if net):
                    idle.add(gate)
            if not idle:
                break
            netlist.removed |= idle
            gates_cut[side] |= idle
        cut[side] |= gates_cut[side]

    rows = []
    serial = 0
    for side, netlist in netlists.items():
        other = netlists['revised' if side == 'golden' else 'golden']
        taken = set(netlist.instances) | set(other.instances) | set(netlist.ports) | set(other.ports)
        for name in sorted(cut[side]):
            cell_name, pins = netlist.instances[name]
            cell = cells[cell_name]
            for pin in sorted(pins):
                net = pins[pin]
                direction = cell.direction.get(pin)
                if direction not in ('input', 'output') or pin in cell.clocks or not net:
                    continue
                # A scan lockup latch only passes chain data between flops:
                # its output becomes a free input, and its data input is not
                # compared, as the chains are out of the proof's scope.
                if direction == 'input' and cell_name.startswith(options.lockup_prefix):
                    continue
                port = 'cut_' + plain_name(name) + '_' + pin
                if port in taken:
                    sys.exit(f'{port}: name taken')
                taken.add(port)
                serial += 1
                if direction == 'output':
                    # Register output: a free input here, unread on the other side
                    netlist.new_ports.append(('input', port))
                    netlist.new_cells.append(f'  {buffer_cell.name} cut_buffer_{serial} (\n'
                                             f'    .{buffer_in}({port}),\n    .{buffer_out}({net})\n  );\n')
                    other.new_ports.append(('input', port))
                    rows.append((port, 'input', side, name, pin))
                else:
                    # Register input: compared here, tied low on the other side
                    netlist.new_ports.append(('output', port))
                    netlist.new_cells.append(f'  {buffer_cell.name} cut_buffer_{serial} (\n'
                                             f'    .{buffer_in}({net}),\n    .{buffer_out}({port})\n  );\n')
                    other.new_ports.append(('output', port))
                    other.new_cells.append(f'  {tie_cell.name} cut_tie_{serial} (\n'
                                           f'    .{tie_out}({port})\n  );\n')
                    rows.append((port, 'output', side, name, pin))

    unfolded = {side: 0 for side in netlists}
    if options.unfold_clock_gates:
        for side, netlist in netlists.items():
            unfolded[side] = unfold_clock_gates(netlist, cells, options)

    netlists['golden'].write(options.golden_out)
    netlists['revised'].write(options.revised_out)
    if options.ports:
        with open(options.ports, 'w') as stream:
            stream.write('port\tdirection\theld_by\tinstance\tpin\n')
            for row in rows:
                stream.write('\t'.join(row) + '\n')
    for side in netlists:
        print(f'{side}: {len(cut[side]) - len(gates_cut[side])} registers cut, '
              f'{len(gates_cut[side])} idle clock gates cut')
        if options.unfold_clock_gates:
            print(f'{side}: {unfolded[side]} clock gates unfolded into enables')
    print(f'ports added to both: {sum(1 for r in rows if r[1] == "input")} inputs, '
          f'{sum(1 for r in rows if r[1] == "output")} outputs')


if __name__ == '__main__':
    main()
