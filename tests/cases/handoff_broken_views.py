#!/usr/bin/env python3
"""Writes a copy of the slice's hand-off views with one pin, the supply pins of one layer and one output's arcs removed."""

import argparse
import os
import pathlib
import re
import sys


def drop_lef(text, pin, layer):
    """The abstract without the signal pin and without the supply shapes on the layer."""
    out = []
    lines = text.splitlines()
    index = 0
    dropped_pin = 0
    dropped_shapes = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match and match.group(1) == pin:
            while not re.match(rf"\s*END\s+{re.escape(pin)}\s*$", lines[index]):
                index += 1
            index += 1
            dropped_pin += 1
            continue
        if match and match.group(1) in ("VDD", "VSS"):
            name = match.group(1)
            current = None
            while True:
                line = lines[index]
                layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
                if layer_match:
                    current = layer_match.group(1)
                if current == layer and re.match(r"\s*(LAYER|RECT)\b", line):
                    dropped_shapes += line.strip().startswith("RECT")
                else:
                    out.append(line)
                index += 1
                if re.match(rf"\s*END\s+{name}\s*$", line):
                    break
            continue
        out.append(line)
        index += 1
    # A PORT left without shapes is dropped with its END.
    text = "\n".join(out) + "\n"
    text = re.sub(r"\n\s*PORT\s*\n\s*END\s*\n", "\n", text)
    return text, dropped_pin, dropped_shapes


def drop_arcs(text, pin):
    """The Liberty view without any timing group of the pin."""
    out = []
    lines = text.splitlines()
    index = 0
    inside = False
    dropped = 0
    while index < len(lines):
        line = lines[index]
        if re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', line):
            inside = True
        elif inside and re.match(r"\s*pin\s*\(", line):
            inside = False
        if inside and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            dropped += 1
            continue
        out.append(line)
        index += 1
    return "\n".join(out) + "\n", dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder with xbar_port and xbar_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-lef-pin", required=True)
    parser.add_argument("--drop-power-layer", required=True)
    parser.add_argument("--drop-arcs", required=True, help="output pin whose arcs leave the slow view")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views).resolve()
    out = pathlib.Path(arguments.out)
    (out / "xbar_top").mkdir(parents=True, exist_ok=True)
    os.symlink(views / "xbar_port", out / "xbar_port")
    for path in (views / "xbar_top").iterdir():
        if path.name.startswith("read_back") or path.name in ("xbar_top.lef", "xbar_top_slow.lib"):
            continue
        os.symlink(path, out / "xbar_top" / path.name)

    lef, pins, shapes = drop_lef((views / "xbar_top" / "xbar_top.lef").read_text(),
                                 arguments.drop_lef_pin, arguments.drop_power_layer)
    lib, arcs = drop_arcs((views / "xbar_top" / "xbar_top_slow.lib").read_text(), arguments.drop_arcs)
    if pins != 1 or not shapes or not arcs:
        print(f"handoff_broken_views: dropped {pins} pins, {shapes} supply shapes, {arcs} arcs", file=sys.stderr)
        return 1
    (out / "xbar_top" / "xbar_top.lef").write_text(lef)
    (out / "xbar_top" / "xbar_top_slow.lib").write_text(lib)
    print(f"dropped pin {arguments.drop_lef_pin}, {shapes} supply shapes on {arguments.drop_power_layer}, "
          f"{arcs} arcs of {arguments.drop_arcs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
