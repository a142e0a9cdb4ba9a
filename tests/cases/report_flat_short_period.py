#!/usr/bin/env python3
"""Writes a copy of a constraints file with one clock's period cut short, for flat timing to fail on."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", required=True, help="new period in the file's time unit")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.sdc).read()
    pattern = re.compile(r"(create_clock\s+-name\s+" + re.escape(arguments.clock) + r"\s+-period\s+)(\S+)")
    text, count = pattern.subn(lambda match: match.group(1) + arguments.period, text)
    if count != 1:
        sys.exit(f"report_flat_short_period: {count} create_clock lines for {arguments.clock}, expected 1")
    open(arguments.out, "w").write(text)
    print(f"report_flat_short_period: {arguments.clock} at {arguments.period}")


if __name__ == "__main__":
    main()
