#!/usr/bin/env python3
"""Finish the top's hand-off views and compare its timing model with the routed top."""

import argparse
import fnmatch
import re
import sys
import tomllib


def fail(problems, what):
    for problem in problems:
        print(f"{what}: {problem}", file=sys.stderr)
    sys.exit(1)


# parasitics

def scale_spef(args):
    """Capacitances of the nominal extraction times the corner's factor."""
    section = None
    with open(args.nominal) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                words[2] = f"{float(words[2]) * args.scale:.6g}"
                line = " ".join(words) + "\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * args.scale:.6g}"
                line = " ".join(words) + "\n"
            target.write(line)


# abstract

def finish_lef(args):
    """Replace the writer's obstructions with the block's own by layer."""
    text = open(args.lef).read()
    shapes = {}
    for line in open(args.shapes):
        kind, layer, *box = line.split()
        shapes.setdefault(kind, []).append((layer, [float(value) for value in box]))
    die = shapes["die"][0][1]
    converter = shapes["converter"][0][1]
    keepout = shapes["keepout"][0][1][0]
    blocked = [max(die[0], converter[0] - keepout), max(die[1], converter[1] - keepout),
               min(die[2], converter[2] + keepout), min(die[3], converter[3] + keepout)]

    lines = ["  OBS"]
    for layer in args.closed_layers.split():
        lines += [f"    LAYER {layer} ;", "      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*die)]
    for layer in args.open_layers.split():
        lines += [f"    LAYER {layer} ;", "      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*blocked)]
        for strap_layer, box in shapes.get("strap", []):
            if strap_layer == layer:
                lines.append("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box))
    lines.append("  END")

    found = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not found:
        fail(["the written abstract has no OBS section"], "handoff lef")
    text = text[:found.start()] + "\n".join(lines) + "\n" + text[found.end():]
    open(args.out, "w").write(text)


# timing model

def groups(text, kind):
    """Name, start and end of each group of a kind, the end after its closing brace."""
    for match in re.finditer(rf'\b{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*{{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def ports(text):
    """Name, direction, bits (high, low) or None, start and end of every pin and bus of the cell."""
    widths = {}
    for name, start, end in groups(text, "type"):
        body = text[start:end]
        widths[name] = (int(re.search(r"bit_from\s*:\s*(\d+)", body)[1]), int(re.search(r"bit_to\s*:\s*(\d+)", body)[1]))
    found = []
    for kind in ("pin", "bus"):
        for name, start, end in groups(text, kind):
            body = text[start:end]
            direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
            if "[" in name or not direction:
                continue
            bits = widths[re.search(r'bus_type\s*:\s*"?(\w+)"?', body)[1]] if kind == "bus" else None
            found.append((name, direction[1], bits, start, end))
    return sorted(found, key=lambda port: port[3])


def matches(name, patterns):
    return any(fnmatch.fnmatch(name, pattern) for pattern in patterns.split())


def finish_liberty(args):
    """Mark the analog pins and give every pin its supply pair."""
    text = open(args.model).read()
    with open(args.config, "rb") as config:
        analog_ports = [name for entry in tomllib.load(config)["timing"]["analog_port"] for name in entry["name"]]
    problems = []
    pg_pins = {name for name, _, _ in groups(text, "pg_pin")}
    for rail in (args.power, args.ground, args.analog_power, args.analog_ground):
        if rail not in pg_pins:
            problems.append(f"no pg_pin {rail}")

    inserts = []
    for name, direction, bits, start, end in ports(text):
        body = text[start:end]
        analog = name in analog_ports
        if analog:
            if "timing()" in body:
                problems.append(f"analog pin {name} has a timing arc")
            lines = ["is_analog : true;", f'related_power_pin : "{args.analog_power}";',
                     f'related_ground_pin : "{args.analog_ground}";']
        else:
            if "related_pin" not in body and "clock_tree_path" not in body and not matches(name, args.untimed):
                problems.append(f"{direction} {name} has no arc against a clock")
            lines = [f'related_power_pin : "{args.power}";', f'related_ground_pin : "{args.ground}";']
        inserts.append((text.index("{", start) + 1, "".join(f"\n      {line}" for line in lines)))
    if problems:
        fail(problems, "handoff liberty")

    # from the last pin to the first, so that earlier offsets hold
    for offset, insert in sorted(inserts, reverse=True):
        text = text[:offset] + insert + text[offset:]
    open(args.out, "w").write(text)


def scale_arc(args):
    """A damaged copy of a model: one pin's arcs against a clock scaled."""
    text = open(args.model).read()
    for name, _, _, start, end in ports(text):
        if name != args.pin:
            continue
        body = re.sub(r'values\(([^)]*)\)',
                      lambda values: "values(" + re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                                        lambda number: f"{float(number[0]) * args.scale:.5f}",
                                                        values[1]) + ")",
                      text[start:end])
        open(args.out, "w").write(text[:start] + body + text[end:])
        return
    fail([f"no pin {args.pin}"], "scale arc")


def wrapper(args):
    """A netlist that holds the model once, each pin on a port of its own name."""
    text = open(args.model).read()
    cell = next(name for name, _, _ in groups(text, "cell"))
    found = ports(text)
    lines = [f"module {args.name} ({', '.join(port[0] for port in found)});"]
    for name, direction, bits, _, _ in found:
        lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name};")
    lines += ["", f"  {cell} u_block ("]
    lines.append(",\n".join(f"    .{port[0]}({port[0]})" for port in found))
    lines += ["  );", "endmodule", ""]
    open(args.out, "w").write("\n".join(lines))


# port slacks

def read_slacks(path):
    slacks = {}
    for line in open(path):
        if not line.startswith("#"):
            port, side, slack = line.split()[:3]
            slacks[(port, side)] = float(slack)
    return slacks


def read_arrivals(path):
    return [line.split()[1:3] for line in open(path) if line.startswith("#")]


def compare(args):
    """Port slacks of the model against the routed top's, by port and by group."""
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    uncompared = args.uncompared.split()
    problems = [f"{port} {side}: only the routed top has a path" for port, side in sorted(flat.keys() - model.keys())]
    problems += [f"{port} {side}: only the model has a path" for port, side in sorted(model.keys() - flat.keys())]

    budgets = read_slacks(args.budgets) if args.budgets else {}
    table = {}
    compared = 0
    for port, side in sorted(flat.keys() & model.keys()):
        difference = model[(port, side)] - flat[(port, side)]
        if port not in uncompared:
            compared += 1
            if abs(difference) > args.tolerance:
                problems.append(f"{port} {side}: model {model[(port, side)]:.3f} ns, routed top {flat[(port, side)]:.3f} ns")
        group = (re.sub(r"\[\d+\]$", "", port), side)
        worst_flat, worst_model, widest, worst_budget = table.get(group, (float("inf"),) * 2 + (0.0, float("inf")))
        table[group] = (min(worst_flat, flat[(port, side)]), min(worst_model, model[(port, side)]),
                        max(widest, abs(difference)), min(worst_budget, budgets.get((port, side), float("inf"))))

    with open(args.out, "w") as report:
        heading = f"{'port':16} {'check':6} {'routed top':>11} {'model':>8} {'largest difference':>19}"
        report.write(heading + (f" {'as sign-off':>12}\n" if budgets else "\n"))
        for (group, side), (worst_flat, worst_model, widest, worst_budget) in sorted(table.items()):
            check = "setup" if side == "max" else "hold"
            line = f"{group:16} {check:6} {worst_flat:11.3f} {worst_model:8.3f} {widest:19.3f}"
            if budgets:
                line += f" {worst_budget:12.3f}"
            report.write(line + ("  not compared\n" if group in uncompared else "\n"))
        for clock, arrival in read_arrivals(args.flat):
            report.write(f"{clock} reaches the routed top's registers {float(arrival):.3f} ns after its port, on average\n")
        verdict = "passes" if not problems else f"fails on {len(problems)}"
        report.write(f"{args.corner}: {compared} port checks against {args.tolerance:.3f} ns: {verdict}\n")
        for problem in problems:
            report.write(f"  {problem}\n")
    print(open(args.out).read(), end="")
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("spef")
    command.add_argument("nominal")
    command.add_argument("out")
    command.add_argument("--scale", type=float, required=True)
    command.set_defaults(run=scale_spef)

    command = commands.add_parser("lef")
    command.add_argument("lef")
    command.add_argument("shapes")
    command.add_argument("out")
    command.add_argument("--closed-layers", required=True)
    command.add_argument("--open-layers", required=True)
    command.set_defaults(run=finish_lef)

    command = commands.add_parser("liberty")
    command.add_argument("model")
    command.add_argument("out")
    command.add_argument("--config", required=True, help="sign-off configuration that lists the analog ports")
    command.add_argument("--untimed", default="")
    command.add_argument("--power", default="VDD")
    command.add_argument("--ground", default="VSS")
    command.add_argument("--analog-power", default="AVDD")
    command.add_argument("--analog-ground", default="AVSS")
    command.set_defaults(run=finish_liberty)

    command = commands.add_parser("scale-arc")
    command.add_argument("model")
    command.add_argument("out")
    command.add_argument("--pin", required=True)
    command.add_argument("--scale", type=float, required=True)
    command.set_defaults(run=scale_arc)

    command = commands.add_parser("wrapper")
    command.add_argument("model")
    command.add_argument("out")
    command.add_argument("--name", required=True)
    command.set_defaults(run=wrapper)

    command = commands.add_parser("compare")
    command.add_argument("flat")
    command.add_argument("model")
    command.add_argument("out")
    command.add_argument("--corner", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--uncompared", default="")
    command.add_argument("--budgets", help="the routed top's port slacks from the mean clock arrival")
    command.set_defaults(run=compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
