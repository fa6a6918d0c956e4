#!/usr/bin/env python3
"""Antenna figures of the lane's abstract against the routed lane and the kit's views.

Partial metal and cut areas count only what joins the pin below each layer,
so they are held under the net's whole drawn area on that layer.
"""

import argparse
import collections
import re
import sys

GATE_TOLERANCE = 0.01
# the abstract counts via enclosures on top of the wire, which drawn
# segments alone do not
METAL_MARGIN = 1.10
METAL_SLACK_UM2 = 0.1


def read_tech(path):
    text = open(path).read()
    kinds = {}
    widths = {}
    order = []
    for name, body in re.findall(r'^LAYER (\S+)\n(.*?)^END \1', text, re.S | re.M):
        kind = re.search(r'TYPE\s+(\w+)', body)
        kinds[name] = kind.group(1) if kind else None
        if kinds[name] in ('ROUTING', 'CUT'):
            order.append(name)
        width = re.search(r'^\s+WIDTH\s+([\d.]+)\s*;', body, re.M)
        if width:
            widths[name] = float(width.group(1))

    cut_areas = {}
    for name, body in re.findall(r'^VIA\s+(\S+).*?\n(.*?)END \1', text, re.S | re.M | re.I):
        layer = None
        for line in body.splitlines():
            found = re.match(r'\s*LAYER (\S+)', line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r'\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)', line)
            if found and kinds.get(layer) == 'CUT':
                x1, y1, x2, y2 = map(float, found.groups())
                cut_areas[name] = (layer, cut_areas.get(name, (layer, 0.0))[1] + (x2 - x1) * (y2 - y1))
    return order, kinds, widths, cut_areas


def read_cell_antennas(paths):
    figures = {}
    for path in paths:
        text = open(path).read()
        for macro, macro_body in re.findall(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M):
            for pin, pin_body in re.findall(r'PIN (\S+)\n(.*?)END \1', macro_body, re.S):
                gate = [float(value) for value in re.findall(r'ANTENNAGATEAREA ([\d.]+)', pin_body)]
                diff = [float(value) for value in re.findall(r'ANTENNADIFFAREA ([\d.]+)', pin_body)]
                figures[(macro, pin)] = (max(gate, default=0.0), max(diff, default=0.0))
    return figures


def section(text, name):
    start = text.index('\n' + name + ' ')
    return text[start:text.index('\nEND ' + name, start)]


def read_layout(path, widths, cut_areas):
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

    # generated vias: cut size times rows and columns
    vias = dict(cut_areas)
    if '\nVIAS ' in text:
        for name, body in re.findall(r'^\s+- (\S+) (.*?);\s*$', section(text, 'VIAS'), re.S | re.M):
            size = re.search(r'CUTSIZE (\d+) (\d+)', body)
            grid = re.search(r'ROWCOL (\d+) (\d+)', body)
            layers = re.search(r'LAYERS \S+ (\S+) \S+', body)
            rows, columns = (int(grid.group(1)), int(grid.group(2))) if grid else (1, 1)
            vias[name] = (layers.group(1), int(size.group(1)) * int(size.group(2)) / dbu / dbu * rows * columns)

    masters = dict(re.findall(r'^\s+- (\S+) (\S+)', section(text, 'COMPONENTS'), re.M))

    nets = {}
    for found in re.finditer(r'^\s+- (\S+)(.*?);\s*$', section(text, 'NETS'), re.S | re.M):
        name, body = found.groups()
        head, _, routing = body.partition('+ ROUTED')
        pins = [(inst, pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head) if inst != 'PIN']
        port = [pin for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head) if inst == 'PIN']
        metal, cut = wire_areas(routing.split('+ USE')[0], widths, vias, dbu)
        for port_name in port:
            nets[port_name] = (name, pins, metal, cut)
    return masters, nets


def wire_areas(routing, widths, vias, dbu):
    metal = collections.Counter()
    cut = collections.Counter()
    for piece in re.split(r'\bNEW\b', routing):
        tokens = piece.split()
        if not tokens:
            continue
        layer = tokens[0]
        width = widths[layer]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                points.append(tokens[index + 1:close])
                index = close + 1
            elif token == 'RECT':
                x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:index + 6])
                metal[layer] += (x2 - x1) * (y2 - y1) / dbu / dbu
                index += 7
            elif token in ('MASK', 'STYLE', 'TAPER', 'TAPERRULE', 'VIRTUAL'):
                index += 1 if token == 'TAPER' else 2
            else:
                cut_layer, area = vias[token]
                cut[cut_layer] += area
                index += 1
        previous = None
        for point in points:
            x = previous[0] if point[0] == '*' else int(point[0])
            y = previous[1] if point[1] == '*' else int(point[1])
            if previous is not None:
                length = (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                metal[layer] += length * width + width * width
            previous = (x, y)
    return metal, cut


def read_abstract(path):
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r'^  PIN (\S+)\n(.*?)\n  END \1', text, re.S | re.M):
        use = re.search(r'USE (\w+)', body)
        if use and use.group(1) in ('POWER', 'GROUND'):
            continue
        figures = {}
        for key, value, layer in re.findall(r'(ANTENNA\w+) ([-\d.eE+]+) LAYER (\S+)', body):
            figures.setdefault(key, {})[layer] = float(value)
        port_layers = re.findall(r'^\s+LAYER (\S+) ;', body.split('PORT', 1)[-1], re.M)
        pins[name] = (re.search(r'DIRECTION (\w+)', body).group(1), figures, port_layers)
    return pins


def close(a, b):
    return abs(a - b) <= GATE_TOLERANCE * max(abs(a), abs(b)) + 1e-4


def check_pin(name, direction, figures, port_layers, net, cells, masters, order, kinds):
    net_name, pins, metal, cut = net
    faults = []
    gate = sum(cells.get((masters[inst], pin), (0.0, 0.0))[0] for inst, pin in pins)
    diff = sum(cells.get((masters[inst], pin), (0.0, 0.0))[1] for inst, pin in pins)

    if not figures:
        return [f'{name}: no antenna figures'] if gate > 0 or diff > 0 else []

    written_gate = sum(figures.get('ANTENNAGATEAREA', {}).values())
    if direction == 'INPUT' and gate > 0 and 'ANTENNAGATEAREA' not in figures:
        faults.append(f'{name}: input without ANTENNAGATEAREA')
    if not close(written_gate, gate):
        faults.append(f'{name}: ANTENNAGATEAREA {written_gate:.4f}, the loads of {net_name} give {gate:.4f}')

    written_diff = sum(figures.get('ANTENNADIFFAREA', {}).values())
    if diff > 0 and 'ANTENNADIFFAREA' not in figures:
        faults.append(f'{name}: drivers or diodes of {diff:.4f} um2 but no ANTENNADIFFAREA')
    if not close(written_diff, diff):
        faults.append(f'{name}: ANTENNADIFFAREA {written_diff:.4f}, the drivers and diodes of {net_name} give {diff:.4f}')

    lowest = min(order.index(layer) for layer in port_layers)
    for key in ('ANTENNAGATEAREA', 'ANTENNADIFFAREA'):
        for layer in figures.get(key, {}):
            if layer not in order or order.index(layer) < lowest:
                faults.append(f'{name}: {key} on {layer}, below the pin')

    for key, drawn in (('ANTENNAPARTIALMETALAREA', metal), ('ANTENNAPARTIALCUTAREA', cut)):
        for layer, value in figures.get(key, {}).items():
            if value <= 0:
                faults.append(f'{name}: {key} {value} on {layer}')
            elif value > drawn[layer] * METAL_MARGIN + METAL_SLACK_UM2:
                faults.append(f'{name}: {key} {value:.4f} on {layer}, more than the {drawn[layer]:.4f} um2 drawn on {net_name}')
    for layer in figures.get('ANTENNAPARTIALMETALAREA', {}):
        if kinds.get(layer) != 'ROUTING':
            faults.append(f'{name}: ANTENNAPARTIALMETALAREA on {layer}, not a routing layer')
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--abstract', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--lef', action='append', default=[], help='cell or macro LEF of the lane')
    parser.add_argument('--show', action='append', default=[], help='print the figures of this pin')
    arguments = parser.parse_args()

    order, kinds, widths, cut_areas = read_tech(arguments.tech_lef)
    cells = read_cell_antennas(arguments.lef)
    masters, nets = read_layout(arguments.layout, widths, cut_areas)
    pins = read_abstract(arguments.abstract)

    faults = []
    for name, (direction, figures, port_layers) in sorted(pins.items()):
        if name not in nets:
            faults.append(f'{name}: no net in the layout')
            continue
        faults += check_pin(name, direction, figures, port_layers, nets[name], cells, masters, order, kinds)

    for name in arguments.show:
        direction, figures, _ = pins[name]
        net_name, net_pins, metal, cut = nets[name]
        gate = sum(cells.get((masters[inst], pin), (0.0, 0.0))[0] for inst, pin in net_pins)
        diff = sum(cells.get((masters[inst], pin), (0.0, 0.0))[1] for inst, pin in net_pins)
        print(f'{name} ({direction}), net {net_name}, loads {" ".join(f"{inst}/{pin}" for inst, pin in net_pins)}')
        print(f'  gate area {gate:.4f} from the kit, abstract {figures.get("ANTENNAGATEAREA", {})}')
        print(f'  diffusion {diff:.4f} from the kit, abstract {figures.get("ANTENNADIFFAREA", {})}')
        print(f'  metal drawn {dict((k, round(v, 4)) for k, v in sorted(metal.items()))}')
        print(f'  partial metal {figures.get("ANTENNAPARTIALMETALAREA", {})}')
        print(f'  cut drawn {dict((k, round(v, 4)) for k, v in sorted(cut.items()))}, partial {figures.get("ANTENNAPARTIALCUTAREA", {})}')

    for fault in faults[:20]:
        print('FAIL', fault)
    if len(faults) > 20:
        print(f'FAIL ... and {len(faults) - 20} more')
    inputs = sum(1 for direction, _, _ in pins.values() if direction == 'INPUT')
    print(f'check_lane_antenna: {len(pins)} signal pins ({inputs} inputs), {len(faults)} faults')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
