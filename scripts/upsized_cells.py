#!/usr/bin/env python3
"""Logic cells and those above the smallest drive, in netlists or DEFs.

Buffers, inverters, delay cells, flops, clock gates, ties, fill and diodes
are left out, so that the count shows what sizing did to the logic.
"""

import re
import sys

LEFT_OUT = re.compile(r"sg13g2_(buf|inv|dlygate|fill|decap|tie|antenna|slgcp|lgcp|dfr|sdfr|dllr)")


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        start = text.index("\nCOMPONENTS")
        return re.findall(r"^\s*- \S+ (sg13g2_\S+)", text[start:text.index("END COMPONENTS", start)], re.M)
    return re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: upsized_cells.py NETLIST_OR_DEF ...")
    for path in sys.argv[1:]:
        logic = [master for master in masters(path) if not LEFT_OUT.match(master)]
        if not logic:
            sys.exit(f"upsized cells: no logic cell in {path}")
        upsized = [master for master in logic if not master.endswith("_1")]
        print(f"{path}: {len(logic)} logic cells, {len(upsized)} above the smallest drive")


if __name__ == "__main__":
    main()
