#!/usr/bin/env python3
"""Fraction of core cycles in which each SRAM clock pin gets a rising edge, from a sign-off power run."""

import argparse
import re
import sys
from pathlib import Path

CORE_HZ = 1e9 / 0.888
DRIVER_PINS = ('Y', 'GCLK')


def instances(netlist):
    text = Path(netlist).read_text()
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.MULTILINE | re.DOTALL)
    for master, name, body in pattern.findall(text):
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)', body))
        yield master, name.lstrip('\\').strip(), {pin: net.strip() for pin, net in pins.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help="sign-off's final netlist (layout/final.v)")
    parser.add_argument('--activity', required=True, help="sign-off's activity file (activity/activity.tcl)")
    parser.add_argument('--out', required=True, type=Path)
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.activity):
        if not Path(path).is_file():
            sys.exit(f'sram clocks: no {path}')

    activity = {}
    for line in Path(arguments.activity).read_text().splitlines():
        match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1)] = float(match.group(2))

    srams = {}
    drivers = {}
    for master, name, pins in instances(arguments.netlist):
        if master == 'fakeregfile_128x64':
            srams[name] = (pins.get('wclk'), pins.get('rclk'))
        for pin in DRIVER_PINS:
            if pin in pins:
                drivers[pins[pin]] = f'{name}.{pin}'
    if len(srams) != 32:
        sys.exit(f'expected 32 SRAMs in {arguments.netlist}, found {len(srams)}')

    rows = []
    for name in sorted(srams):
        fractions = []
        for net in srams[name]:
            driver = drivers.get(net)
            if driver is None or driver not in activity:
                sys.exit(f'{name}: no activity for the driver of clock net {net} ({driver})')
            fractions.append(activity[driver] / 2 / CORE_HZ)
        rows.append((name, *fractions))

    lines = [f'{"SRAM":32} {"wclk":>6} {"rclk":>6}']
    lines += [f'{name:32} {write:6.3f} {read:6.3f}' for name, write, read in rows]
    for column, label in ((1, 'wclk'), (2, 'rclk')):
        values = [row[column] for row in rows]
        lines.append(f'{label}: mean {sum(values) / len(values):.3f}, min {min(values):.3f}, max {max(values):.3f}'
                     ' of core cycles with a rising edge')
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[-2:]))


if __name__ == '__main__':
    main()
