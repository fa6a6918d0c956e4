#!/usr/bin/env python3
"""Write the lane's port budgets of each mode as SDC, from its sign-off configuration."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# The clock and its spine carry no data and get no port budget. The spine's
# buffers are held to the 0.8 ns from pin to pin of the other feedthroughs.
CLOCK_PORTS = {"clk", "clk_thru_in", "clk_thru_out"}
CLOCK = "clk"
SPINE = ("clk_thru_in", "clk_thru_out")
SPINE_NS = 0.8


def read_config(path):
    config = tomllib.loads(path.read_text())
    entries = {"clock": [], "port": []}
    included = config.get("include")
    if included:
        for file in [included] if isinstance(included, str) else included:
            for kind, found in read_config(Path(file)).items():
                entries[kind] += found
    timing = config.get("timing", {})
    entries["clock"] += timing.get("clock", [])
    entries["port"] += timing.get("port", [])
    return entries


def netlist_ports(path, module):
    ports = {}
    inside = False
    for line in path.open():
        if line.startswith(f"module {module} "):
            inside = True
        elif inside:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, None if high is None else (int(high), int(low)))
            elif re.match(r"\s*(wire|\w+\s+\S+\s*\()", line):
                break
    if not ports:
        sys.exit(f"{path}: no ports of {module}")
    return ports


def binding(entries, mode, name, key):
    """The first entry of the mode that matches the name and gives the key."""
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key in entry and fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    return None


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def port_list(ports, names):
    return "[get_ports {" + " ".join(name if ports[name][1] is None else f"{name}[*]" for name in names) + "}]"


def budget_sdc(entries, ports, mode, source):
    clock = binding(entries["clock"], mode, CLOCK, "period_ns")
    if clock is None:
        sys.exit(f"{source}: no period of {CLOCK} in mode {mode}")
    hold_uncertainty, setup_uncertainty = clock["uncertainty_ns"]
    lines = [f"# Port budgets of aphid_lane in mode {mode}, from {source}, one set for all four instances.",
             "# Every delay counts from the mean clock arrival at the lane's registers.",
             "",
             f"create_clock -name {CLOCK} -period {number(clock['period_ns'])} [get_ports {CLOCK}]",
             f"set_clock_uncertainty -setup {number(setup_uncertainty)} [get_clocks {CLOCK}]",
             f"set_clock_uncertainty -hold {number(hold_uncertainty)} [get_clocks {CLOCK}]"]

    # ports grouped by the entry whose budget binds them, in the order of the entries
    groups = {}
    for name, (direction, _) in sorted(ports.items()):
        if name in CLOCK_PORTS:
            continue
        key = "input_ns" if direction == "input" else "output_ns"
        entry = binding(entries["port"], mode, name, key)
        if entry is None:
            sys.exit(f"{source}: no budget for the {direction} {name} in mode {mode}")
        electrical = "driver" if direction == "input" else "load_ff"
        electrical_entry = binding(entries["port"], mode, name, electrical)
        if electrical_entry is None:
            sys.exit(f"{source}: no {electrical} for {name} in mode {mode}")
        group = (entries["port"].index(entry), direction, tuple(entry[key]), electrical_entry[electrical])
        groups.setdefault(group, []).append(name)

    for (index, direction, (least, most), electrical), names in sorted(groups.items()):
        pattern = entries["port"][index]["name"]
        selection = port_list(ports, names)
        lines += ["", f"# {direction}s matching {pattern}"]
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines.append(f"{command} -clock {CLOCK} -max {number(most)} {selection}")
        lines.append(f"{command} -clock {CLOCK} -min {number(least)} {selection}")
        if direction == "input":
            lines.append(f"set_driving_cell -lib_cell {electrical} {selection}")
        else:
            lines.append(f"set_load {number(electrical / 1000)} {selection}")

    lines += ["", "# clock spine",
              f"set_max_delay {number(SPINE_NS)} -from [get_ports {SPINE[0]}] -to [get_ports {SPINE[1]}]"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, required=True, help="the lane's sign-off configuration")
    parser.add_argument("--netlist", type=Path, required=True, help="the lane's netlist, for its ports")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    entries = read_config(args.config)
    ports = netlist_ports(args.netlist, "aphid_lane")
    modes = sorted({mode for entry in entries["port"] for mode in entry.get("modes", [])})
    if not modes:
        sys.exit(f"{args.config}: no port budgets by mode")
    args.out.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        path = args.out / f"aphid_lane.budgets.{mode}.sdc"
        path.write_text(budget_sdc(entries, ports, mode, args.config))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
