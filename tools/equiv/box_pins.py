#!/usr/bin/env python3
"""Give the black boxes of a netlist or reference of the RTL the pins of the
same boxes in release 1.1. A box input that only the RTL has is taken off
every instance of that box, so that both designs of a proof hold one box
with one set of pins. Any other difference of the boxes' pins stops the
script. A box input named with --drop-input (INSTANCE.PIN) differs by design
and is taken off that instance in every design of the proof."""

import argparse
import re
import sys

BOX_MODULE = re.compile(r"\(\*\s*blackbox\s*\*\)\s*module\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)endmodule", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
CONNECTION = re.compile(r"^\.(\\\S+\s|\w+)\s*\((.*)\)$", re.S)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist or reference of the RTL")
    parser.add_argument("--boxes", required=True, help="the boxes of the RTL, as its reference lists them")
    parser.add_argument("--release-boxes", required=True, help="the same boxes in release 1.1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="gets one line for each pin taken off")
    parser.add_argument("--drop-input", action="append", default=[], metavar="INSTANCE.PIN",
                        help="a box input that differs by design, taken off that instance")
    return parser.parse_args()


def read_boxes(path):
    with open(path) as source:
        text = source.read()
    boxes = {}
    for match in BOX_MODULE.finditer(text):
        pins = {}
        for declaration in DECLARATION.finditer(match.group(3)):
            width = 1
            if declaration.group(2) is not None:
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
            pins[declaration.group(4).strip()] = (declaration.group(1), width)
        order = [pin.strip() for pin in match.group(2).split(",") if pin.strip()]
        if sorted(order) != sorted(pins):
            sys.exit("box_pins.py: %s: the pins of box %s are not all declared" % (path, match.group(1)))
        boxes[match.group(1)] = pins
    return boxes


def extra_pins(design, release):
    extra = {}
    for name, pins in sorted(design.items()):
        if name not in release:
            sys.exit("box_pins.py: box %s has no counterpart in release 1.1" % name)
        for pin in release[name]:
            if pin not in pins:
                sys.exit("box_pins.py: pin %s of box %s is in release 1.1 only" % (pin, name))
            if pins[pin] != release[name][pin]:
                sys.exit("box_pins.py: pin %s of box %s differs in direction or width" % (pin, name))
        for pin, (direction, width) in sorted(pins.items()):
            if pin in release[name]:
                continue
            if direction != "input":
                sys.exit("box_pins.py: pin %s of box %s is an %s that release 1.1 lacks" % (pin, name, direction))
            extra.setdefault(name, []).append(pin)
    return extra


def instance_end(text, start):
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    sys.exit("box_pins.py: an instance is not closed")


def split_connections(body):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def drop_pins(text, box, pins, instance=None):
    pattern = re.compile(r"^(\s*)%s\s+(\\\S+|\w+)\s*\(" % re.escape(box), re.M)
    pieces = []
    position = 0
    count = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        if instance is not None and match.group(2).strip() != instance:
            continue
        opening = match.end() - 1
        closing = instance_end(text, opening)
        connections = split_connections(text[opening + 1:closing])
        kept = []
        for connection in connections:
            parsed = CONNECTION.match(connection)
            if not parsed:
                sys.exit("box_pins.py: instance %s of %s has a connection by position" % (match.group(2), box))
            if parsed.group(1).strip() not in pins:
                kept.append(connection)
        pieces.append(text[position:opening + 1])
        pieces.append("\n    " + ",\n    ".join(kept) + "\n  ")
        position = closing
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    arguments = parse_arguments()
    design = read_boxes(arguments.boxes)
    release = read_boxes(arguments.release_boxes)
    extra = extra_pins(design, release)
    with open(arguments.netlist) as source:
        text = source.read()
    lines = []
    for box, pins in sorted(extra.items()):
        text, count = drop_pins(text, box, pins)
        if count == 0:
            sys.exit("box_pins.py: the netlist has no instance of box %s" % box)
        lines.append("%s: %s taken off, since release 1.1 lacks them (instances: %d)" % (box, " ".join(pins), count))
    for name in arguments.drop_input:
        instance, _, pin = name.rpartition(".")
        found = 0
        for box, pins in sorted(design.items()):
            if pin not in pins:
                continue
            if pins[pin][0] != "input":
                sys.exit("box_pins.py: %s is not a box input" % name)
            text, count = drop_pins(text, box, [pin], instance)
            found += count
        if found != 1:
            sys.exit("box_pins.py: %d box instances named %s have the input %s" % (found, instance, pin))
        lines.append("%s: taken off, since it differs by design" % name)
    with open(arguments.out, "w") as out:
        out.write(text)
    with open(arguments.report, "w") as report:
        report.write("".join(line + "\n" for line in lines))
    sys.stdout.write("".join("box_pins.py: " + line + "\n" for line in lines))


if __name__ == "__main__":
    main()
