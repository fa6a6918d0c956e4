#!/usr/bin/env python3
"""Print the port budgets of one mode of a sign-off configuration as Tcl lists."""

import argparse
import sys
import tomllib


def entries(path, mode):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for entry in config.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        yield entry


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    # one line per entry, in the file's order: name, input range, output range
    found = 0
    for entry in entries(arguments.config, arguments.mode):
        print(entry["name"], tcl_list(entry.get("input_ns", [])), tcl_list(entry.get("output_ns", [])))
        found += 1
    if not found:
        sys.exit(f"lane budgets: {arguments.config} has no port budget for the mode {arguments.mode}")


if __name__ == "__main__":
    main()
