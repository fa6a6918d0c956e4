#!/usr/bin/env python3
"""Worst setup and hold slack of each mode and corner in two sign-off reports, side by side."""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^(setup|hold|output_setup|output_hold)/(\w+)/(\w+)$")


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("slack")
    if check is None:
        sys.exit(f"{path} has no slack check")
    found = {}
    for item in check["items"]:
        match = ITEM.match(item["name"])
        if not match:
            continue
        value = re.match(r"^(-?[0-9.eE+-]+) ns", item["text"])
        if not value:
            sys.exit(f"{path}: unreadable slack item {item['name']}: {item['text']}")
        found[match.groups()] = float(value.group(1))
    if not found:
        sys.exit(f"{path}: no setup or hold item in its slack check")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of the first run")
    parser.add_argument("after", help="report.json of the second run")
    arguments = parser.parse_args()

    before = slacks(arguments.before)
    after = slacks(arguments.after)
    if set(before) != set(after):
        sys.exit("the two reports time different checks: " + ", ".join(sorted("/".join(key) for key in set(before) ^ set(after))))

    print(f"{'check':14} {'mode':6} {'corner':16} {'before':>8} {'after':>8} {'change':>8}")
    for key in sorted(before, key=lambda key: (key[1], key[2], key[0])):
        check, mode, corner = key
        print(f"{check:14} {mode:6} {corner:16} {before[key]:8.3f} {after[key]:8.3f} {after[key] - before[key]:+8.3f}")


if __name__ == "__main__":
    main()
