#!/usr/bin/env python3
"""Group the endpoints of a path table (scripts/path_classes.tcl) by class.

Each class is a pair of patterns on the startpoint and the endpoint; an
endpoint falls in the first class that matches. Endpoints on output ports
are left to the sign-off's port budgets, whose loads the table's session
does not read in the same units, and are counted apart. Prints one row a
class: endpoints, worst slack and total negative slack.
"""

import argparse
import re
import sys

CLASSES = {
    "lane": [
        ("correlator first stage into the MAC accumulators", r"u_corr\.first_stage", r"u_cmac\.acc_"),
        ("correlator products into the MAC accumulators", r"u_cmac\.(product|term)_", r"u_cmac\.acc_"),
        ("correlator operands into the products", r".", r"u_cmac\.(product|term)_|u_corr\..*operand_"),
        ("correlator accumulators into the rounding", r"u_cmac\.acc_", r"u_corr\.g_component.*rounded"),
        ("down-converter phase accumulator", r".", r"u_ddc\.(phase|angle)"),
        ("down-converter mixer", r".", r"u_ddc\.(mixed|partial)"),
        ("down-converter integrators and combs", r".", r"u_ddc\.(integrator|comb|previous)"),
        ("scan_en_in tree into the clock gates' test pins", r"^scan_en_in$", r"."),
        ("other input ports", r"^[^./]+(\[\d+\])?$", r"."),
    ],
    "top": [
        ("scan_en tree", r"^scan_en$", r"."),
        ("canceller", r".", r"u_canceller\."),
        ("motion and range output", r".", r"u_motion\."),
        ("centre node", r".", r"u_centre\."),
        ("converter interface", r".", r"u_conv_if\."),
        ("ring nodes", r".", r"u_ring"),
        ("lane pins", r".", r"^u_lane\d/"),
        ("other input ports", r"^[^./]+(\[\d+\])?$", r"."),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    rows = []
    with open(arguments.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack", "startpoint", "endpoint"]:
            sys.exit(f"path classes: {arguments.table} has no table header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"path classes: {arguments.table}:{number} is not a row of three fields")
            rows.append((float(fields[0]), fields[1], fields[2]))

    groups = {}
    outputs = 0
    for slack, start, end in rows:
        pin = end.rsplit("/", 1)[0] if "/" in end else end
        if "/" not in end:
            outputs += 1
            continue
        start_name = start.rsplit("/", 1)[0] if "/" in start else start
        for name, start_pattern, end_pattern in CLASSES[arguments.level]:
            if re.search(start_pattern, start_name) and re.search(end_pattern, pin):
                break
        else:
            name = "other: " + re.sub(r"\[\d+\]", "[*]", start_name) + " to " + re.sub(r"\[\d+\]", "[*]", pin)
        group = groups.setdefault(name, [0, float("inf"), 0.0])
        group[0] += 1
        group[1] = min(group[1], slack)
        group[2] += min(slack, 0.0)

    if arguments.title:
        print(arguments.title)
    print(f"{'class':62s} {'endpoints':>9s} {'worst ns':>9s} {'total ns':>9s}")
    for name, (count, worst, total) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{name[:62]:62s} {count:9d} {worst:9.3f} {total:9.2f}")
    print(f"{'(output ports, judged by the sign-off budgets)':62s} {outputs:9d}")


if __name__ == "__main__":
    main()
