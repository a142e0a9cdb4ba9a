#!/usr/bin/env python3
"""Inline the small modules of a synthesized netlist into its top, with the
names that the layout gives their cells (instance/cell)."""

import argparse
import re
import sys

MODULE = re.compile(r'^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule', re.S | re.M)
INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\((.*?)\)(?=\s*,|\s*$)', re.S)
DECLARATION = re.compile(r'^\s*(input|output|wire)\b[^;]*;', re.M)


def plain(name):
    return name.strip().lstrip('\\').strip()


def connections(text):
    return {pin: expr.strip() for pin, expr in PIN.findall(text)}


def single(expr):
    """A one-bit connection, given as a name or as a one-element concatenation."""
    expr = expr.strip()
    match = re.fullmatch(r'\{\s*(.*?)\s*\}', expr, re.S)
    if match:
        expr = match.group(1)
    if ',' in expr:
        raise ValueError(f'a connection of several bits: {expr}')
    return expr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('netlist')
    options = parser.parse_args()

    text = open(options.netlist).read()
    modules = {name: (ports, body) for name, ports, body in MODULE.findall(text)}
    if options.top not in modules:
        sys.exit(f'{options.netlist}: no module {options.top}')
    inner = {name: body for name, (ports, body) in modules.items() if name != options.top}
    for name, body in inner.items():
        if re.search(r'^\s*assign\b', body, re.M):
            sys.exit(f'module {name} has assignments, which this script does not inline')

    top_ports, top_body = modules[options.top]
    wires = []
    cells = []
    inlined = 0

    def replace(match):
        nonlocal inlined
        cell, instance, pins = match.group(1), match.group(2), match.group(3)
        if cell not in inner:
            return match.group(0)
        outer = {port: single(expr) for port, expr in connections(pins).items()}
        prefix = plain(instance) + '/'
        body = inner[cell]
        local = set()
        for declaration in DECLARATION.finditer(body):
            if declaration.group(1) == 'wire':
                local.update(re.findall(r'(\\\S+|\b[A-Za-z_][\w$]*)\s*;', declaration.group(0)))

        def net(expr):
            expr = expr.strip()
            bit = re.fullmatch(r'(\w+)\[0\]', expr)
            name = bit.group(1) if bit else expr
            if name in outer:
                return outer[name]
            if name in local:
                return f'\\{prefix}{plain(name)} '
            raise ValueError(f'{cell} {instance.strip()}: unknown net {expr}')

        for wire in sorted(local):
            wires.append(f'  wire \\{prefix}{plain(wire)} ;')
        for inner_cell, inner_name, inner_pins in INSTANCE.findall(body):
            pins_text = ', '.join(f'.{pin}({net(expr)})' for pin, expr in connections(inner_pins).items())
            cells.append(f'  {inner_cell} \\{prefix}{plain(inner_name)}  ({pins_text});')
        inlined += 1
        return ''

    body = INSTANCE.sub(replace, top_body)
    body = body.rstrip() + '\n' + '\n'.join(wires + cells) + '\n'
    with open(options.out, 'w') as handle:
        handle.write(f'module {options.top}({top_ports});{body}endmodule\n')
    print(f'{options.netlist}: {inlined} instances of {len(inner)} modules inlined into {options.top}')


if __name__ == '__main__':
    main()
