#!/usr/bin/env python3
"""Tables of a block's pins by edge, from the PINS section of its DEF."""

import argparse
import re
import sys
from collections import defaultdict

# DEF pin orientations as maps of a shape's offset from the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGE_ORDER = ("west", "north", "south", "east")


class PinError(Exception):
    pass


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS (\d+)\s*;(.*?)^\s*END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise PinError(f"{path} lacks UNITS, a rectangular DIEAREA or a PINS section")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    pins = []
    for statement in re.split(r";", section.group(2)):
        tokens = re.findall(r"[()]|[^\s()]+", statement)
        if not tokens:
            continue
        if tokens[0] != "-":
            raise PinError(f"unexpected text in PINS: {' '.join(tokens[:6])}")
        pins.append(parse_pin(tokens))
    if len(pins) != int(section.group(1)):
        raise PinError(f"PINS declares {section.group(1)} pins, but {len(pins)} were read")
    return scale, die_box, pins


def parse_pin(tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+" and following == "PORT":
            port = {"shapes": [], "location": None}
            pin["ports"].append(port)
            index += 2
            continue
        if token == "+" and following in ("DIRECTION", "USE"):
            pin[following.lower()] = tokens[index + 2]
            index += 3
            continue
        if token == "+" and following == "LAYER":
            try:
                start = tokens.index("(", index + 3)
                numbers = [int(value) for value in tokens[start:start + 8] if value not in "()"]
            except ValueError:
                numbers = []
            if len(numbers) != 4:
                raise PinError(f"pin {pin['name']}: cannot read its LAYER shape")
            if port is None:
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            port["shapes"].append((tokens[index + 2], numbers))
            index += 3
            continue
        if token == "+" and following in ("FIXED", "PLACED", "COVER"):
            x, y = int(tokens[index + 3]), int(tokens[index + 4])
            orientation = tokens[index + 6]
            if orientation not in ORIENTATIONS:
                raise PinError(f"pin {pin['name']}: unknown orientation {orientation}")
            if port is None:
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            port["location"] = (x, y, orientation)
            index += 7
            continue
        index += 1
    return pin


def placed_shapes(pin):
    """Every shape of a pin in die coordinates, as (layer, x0, y0, x1, y1)."""
    shapes = []
    for port in pin["ports"]:
        if port["location"] is None:
            raise PinError(f"pin {pin['name']} has a port without a place")
        x, y, orientation = port["location"]
        turn = ORIENTATIONS[orientation]
        for layer, (ax, ay, bx, by) in port["shapes"]:
            (px, py), (qx, qy) = turn(ax, ay), turn(bx, by)
            shapes.append((layer, x + min(px, qx), y + min(py, qy), x + max(px, qx), y + max(py, qy)))
    if not shapes:
        raise PinError(f"pin {pin['name']} has no shape")
    return shapes


def edge_of(shape, die_box):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die_box
    edges = [name for name, hit in (("west", x0 == left), ("east", x1 == right),
                                    ("south", y0 == bottom), ("north", y1 == top)) if hit]
    if len(edges) != 1:
        return None
    return edges[0]


def along(shape, edge):
    """Centre of a shape along its edge: x on the north and south edges, y on the others."""
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2


def stem(name):
    return re.sub(r"\[\d+\]$", "", name)


def microns(value, scale):
    return f"{value / scale:,.2f}"


def collect(scale, die_box, pins):
    rows = {}
    for pin in pins:
        supply = pin["use"] in ("POWER", "GROUND")
        for shape in placed_shapes(pin):
            edge = edge_of(shape, die_box)
            if edge is None:
                raise PinError(f"pin {pin['name']} has a shape on no single die edge "
                               f"({shape[0]} at {microns(shape[1], scale)}, {microns(shape[2], scale)})")
            # A supply strap's end can carry a short and a long shape, which count as one pin.
            key = (pin["name"], edge, shape[0], along(shape, edge))
            rows[key] = {"name": pin["name"], "group": pin["name"] if supply else stem(pin["name"]),
                         "direction": pin["direction"].lower(), "supply": supply, "edge": edge,
                         "layer": shape[0], "position": key[3],
                         "size": (shape[3] - shape[1]) if edge in ("north", "south") else (shape[4] - shape[2])}
    return list(rows.values())


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def summary(rows, scale):
    groups = defaultdict(list)
    for row in rows:
        groups[(row["edge"], row["group"], row["layer"])].append(row)

    body = []
    for edge, group, layer in sorted(groups, key=lambda key: (EDGE_ORDER.index(key[0]),
                                                              min(r["position"] for r in groups[key]), key[1])):
        members = groups[(edge, group, layer)]
        positions = sorted(row["position"] for row in members)
        steps = {round(b - a) for a, b in zip(positions, positions[1:])}
        name = f"``{group}``" if members[0]["supply"] else \
            f"``{group}[{len(members) - 1}:0]``" if len(members) > 1 else f"``{group}``"
        span = microns(positions[0], scale) if len(positions) == 1 else \
            f"{microns(positions[0], scale)} to {microns(positions[-1], scale)}"
        pitch = "" if not steps else microns(min(steps), scale) if len(steps) == 1 else \
            f"{microns(min(steps), scale)} to {microns(max(steps), scale)}"
        body.append([name, "supply" if members[0]["supply"] else members[0]["direction"], edge, layer,
                     str(len(members)), span, pitch, microns(max(row["size"] for row in members), scale)])
    header = ["Pins", "Dir", "Edge", "Layer", "Count", "Centre along the edge (um)", "Pitch (um)", "Width (um)"]
    return list_table(header, body)


def full(rows, scale):
    body = []
    for row in sorted(rows, key=lambda r: (EDGE_ORDER.index(r["edge"]), r["position"], r["name"])):
        body.append([f"``{row['name']}``", "supply" if row["supply"] else row["direction"], row["edge"],
                     row["layer"], microns(row["position"], scale), microns(row["size"], scale)])
    header = ["Pin", "Dir", "Edge", "Layer", "Centre along the edge (um)", "Width (um)"]
    return list_table(header, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--summary", help="table by edge, group and layer")
    parser.add_argument("--full", help="table of every pin shape")
    arguments = parser.parse_args()

    try:
        scale, die_box, pins = read_def(arguments.def_file)
        rows = collect(scale, die_box, pins)
    except PinError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    left, bottom, right, top = die_box
    print(f"pin_table: {arguments.def_file}, die {microns(right - left, scale)} x {microns(top - bottom, scale)} um, "
          f"{len(pins)} pins, {len(rows)} pin shapes at the edges")
    for edge in EDGE_ORDER:
        signals = sum(1 for row in rows if row["edge"] == edge and not row["supply"])
        supplies = sum(1 for row in rows if row["edge"] == edge and row["supply"])
        print(f"pin_table: {edge:5} {signals:4} signal pins, {supplies:4} supply strap ends")
    for path, text in ((arguments.summary, summary(rows, scale) if arguments.summary else ""),
                       (arguments.full, full(rows, scale) if arguments.full else "")):
        if path:
            with open(path, "w") as handle:
                handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
