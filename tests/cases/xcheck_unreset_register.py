#!/usr/bin/env python3
"""Writes a copy of an RTL file in which one register loses its reset, for the X check to reject.

The register's reset assignment (REGISTER <= constant;) must appear exactly
once, so that a change of the RTL stops the case instead of passing it.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True)
    parser.add_argument("--register", required=True, help="left-hand side as written, e.g. lane_valid[lane]")
    parser.add_argument("--out", required=True, help="folder for the copy, which keeps the file's name")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.source).read_text()
    pattern = re.compile(r"^[ \t]*" + re.escape(arguments.register) + r"\s*<=\s*(?:1'b0|'0|\d+'[bdh]0+);[ \t]*\n", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"xcheck_unreset_register: {len(found)} reset assignments of {arguments.register} "
                 f"in {arguments.source}, expected 1")
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / pathlib.Path(arguments.source).name).write_text(pattern.sub("", text))
    print(f"xcheck_unreset_register: {arguments.register} in {arguments.source} has no reset")


if __name__ == "__main__":
    main()
