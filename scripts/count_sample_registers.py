#!/usr/bin/env python3
"""Count the registers between the converter's output pins and each lane's first register."""

import argparse
import re
import sys
from collections import deque

SOURCE_PINS = ("dout_port", "dout_stbd", "dvalid")
SEARCH_DEPTH = 16
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")


class CheckError(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def read_liberty(path, cells):
    try:
        with open(path) as handle:
            tokens = liberty_tokens(handle.read())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    # open groups as (kind, pin names), innermost last
    stack = []
    cell = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if stack and stack.pop()[0] == "cell":
                cell = None
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""

        # group or complex attribute
        if following == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                names = []
                if token == "cell":
                    cell = {"pins": {}, "clocks": set(), "asynchronous": set(), "sequential": False}
                    cells[arguments[0]] = cell
                elif token in ("pin", "bus", "bundle"):
                    names = [re.sub(r"\[.*\]$", "", name) for name in arguments]
                elif cell is not None and token in SEQUENTIAL_GROUPS:
                    cell["sequential"] = True
                stack.append((token, names))
                index = close + 2
            else:
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue

        # simple attribute
        if following == ":":
            value = tokens[index + 2].strip('"') if index + 2 < len(tokens) else ""
            kind, names = stack[-1] if stack else ("", [])
            if cell is not None:
                if token == "direction" and names:
                    for name in names:
                        cell["pins"][name] = value
                elif token == "clock" and value == "true" and names:
                    cell["clocks"].update(names)
                    cell["sequential"] = True
                elif token in ("clear", "preset") and kind in SEQUENTIAL_GROUPS:
                    cell["asynchronous"].update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
                elif token == "enable" and kind in ("latch", "latch_bank"):
                    cell["clocks"].update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        index += 1


# structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X | re.S)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",", "input", "output", "inout", "wire"):
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, kind):
        bounds = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == "=":
                raise CheckError(f"{self.path}: net assignment in a declaration of {name}")
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on an instance of {cell}")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    # an expression becomes its bits, most significant first, as names or None for constants
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take()
            self.take("}")
            return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            text = self.take()
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [("vector", name)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return Parser(verilog_tokens(text, path), path).modules()


def widen(module, bits):
    result = []
    for bit in bits:
        if isinstance(bit, tuple):
            name = bit[1]
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                result.append(name)
        else:
            result.append(bit)
    return result


# flat graph of leaf cells

class Graph:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.net_ids = {}
        self.alias = []
        self.fanout = {}
        self.instances = []
        self.partitions = {}

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.alias)
            self.alias.append(len(self.alias))
        return self.find(self.net_ids[name])

    def find(self, net):
        while self.alias[net] != net:
            self.alias[net] = self.alias[self.alias[net]]
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def flatten(self, module_name, prefix, bound, partition):
        module = self.modules[module_name]

        def local(bit):
            if bit is None:
                return None
            if bit in bound:
                return bound[bit]
            return self.net(prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(widen(module, left), widen(module, right)):
                if target is not None and source is not None:
                    self.join(local(target), local(source))

        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in connections.items():
                    bits = widen(module, bits)
                    if pin not in child.directions:
                        raise CheckError(f"{path}: module {cell} has no port {pin}")
                    inner_bits = widen(child, [("vector", pin)])
                    if len(inner_bits) != len(bits):
                        raise CheckError(f"{path}.{pin}: {len(bits)} bits for a port of {len(inner_bits)}")
                    for inner_bit, outer_bit in zip(inner_bits, bits):
                        net = local(outer_bit)
                        if net is not None:
                            inner[inner_bit] = net
                self.partitions.setdefault(cell, []).append(path)
                self.flatten(cell, path + "/", inner, path if partition is None else partition)
                continue
            if cell not in self.cells:
                raise CheckError(f"{path}: no Liberty view or module for cell {cell}")
            view = self.cells[cell]
            inputs, outputs = [], []
            for pin, bits in connections.items():
                direction = view["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{path}: cell {cell} has no pin {pin}")
                nets = [local(bit) for bit in widen(module, bits)]
                nets = [net for net in nets if net is not None]
                if direction == "output":
                    outputs.extend(nets)
                elif pin not in view["clocks"] and pin not in view["asynchronous"]:
                    inputs.extend(nets)
            self.instances.append({
                "name": path,
                "cell": cell,
                "inputs": inputs,
                "outputs": outputs,
                "sequential": view["sequential"],
                "partition": partition,
            })

    def index(self):
        self.fanout = {}
        for number, instance in enumerate(self.instances):
            instance["inputs"] = [self.find(net) for net in instance["inputs"]]
            instance["outputs"] = [self.find(net) for net in instance["outputs"]]
            for net in instance["inputs"]:
                self.fanout.setdefault(net, []).append(number)

    # Registers on the shortest path from a net to the first register of every partition. A
    # search never passes a register inside a partition, which is where the sample bus ends.
    def search(self, source):
        distance = {source: 0}
        before = {source: None}
        reached = {}
        queue = deque([source])
        while queue:
            net = queue.popleft()
            level = distance[net]
            for number in self.fanout.get(net, []):
                instance = self.instances[number]
                step = level + 1 if instance["sequential"] else level
                if step > SEARCH_DEPTH:
                    continue
                if instance["sequential"] and instance["partition"] is not None:
                    best = reached.get(instance["partition"])
                    if best is None or step < best[0]:
                        reached[instance["partition"]] = (step, number, net)
                    continue
                for output in instance["outputs"]:
                    if output not in distance or step < distance[output]:
                        distance[output] = step
                        before[output] = (number, net)
                        if step == level:
                            queue.appendleft(output)
                        else:
                            queue.append(output)
        return reached, before

    def registers_on(self, reached, before):
        _, number, net = reached
        names = [self.instances[number]["name"]]
        while before.get(net) is not None:
            number, net = before[net]
            if self.instances[number]["sequential"]:
                names.append(self.instances[number]["name"])
        return list(reversed(names))


def bit_label(pin, position, width):
    return pin if width == 1 else f"{pin}[{width - 1 - position}]"


def group_rows(rows):
    grouped = []
    for label, counts in rows:
        base, _, bit = label.partition("[")
        if grouped and grouped[-1][0] == base and grouped[-1][2] == counts and bit:
            grouped[-1][1].append(bit.rstrip("]"))
        else:
            grouped.append([base, [bit.rstrip("]")] if bit else [], counts])
    lines = []
    for base, bits, counts in grouped:
        if len(bits) > 1:
            label = f"{base}[{bits[0]}:{bits[-1]}]"
        elif bits:
            label = f"{base}[{bits[0]}]"
        else:
            label = base
        lines.append((label, counts))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="netlist of the top, with the lane as an instance")
    parser.add_argument("--lane", required=True, help="netlist of the lane partition")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells and macros")
    parser.add_argument("--top-module", default="aphid_ssp")
    parser.add_argument("--lane-module", default="aphid_lane")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--converter", default="u_conv")
    parser.add_argument("--limit", type=int, default=5)
    parser.add_argument("--expect", type=int, help="the count that every pin must give, as in an earlier release")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    modules = read_netlist(arguments.top)
    lane_modules = read_netlist(arguments.lane)
    if arguments.lane_module not in lane_modules:
        raise CheckError(f"{arguments.lane}: no module {arguments.lane_module}")
    if arguments.top_module not in modules:
        raise CheckError(f"{arguments.top}: no module {arguments.top_module}")
    modules[arguments.lane_module] = lane_modules[arguments.lane_module]
    for name, module in lane_modules.items():
        modules.setdefault(name, module)

    graph = Graph(cells, modules)
    graph.flatten(arguments.top_module, "", {}, None)
    graph.index()

    lanes = sorted(graph.partitions.get(arguments.lane_module, []))
    if len(lanes) != arguments.lanes:
        raise CheckError(f"{len(lanes)} instances of {arguments.lane_module}, expected {arguments.lanes}")

    top = modules[arguments.top_module]
    converter = [c for c in top.instances if c[1] == arguments.converter]
    if not converter:
        raise CheckError(f"{arguments.top}: no instance {arguments.converter}")
    connections = converter[0][2]

    # one search per converter output bit
    rows = []
    failures = []
    examples = []
    for pin in SOURCE_PINS:
        if pin not in connections:
            raise CheckError(f"{arguments.converter}: pin {pin} is not connected")
        bits = widen(top, connections[pin])
        for position, bit in enumerate(bits):
            label = bit_label(pin, position, len(bits))
            if bit is None:
                raise CheckError(f"{arguments.converter}.{label} is tied to a constant")
            reached, before = graph.search(graph.find(graph.net(bit)))
            counts = tuple(reached[lane][0] if lane in reached else None for lane in lanes)
            rows.append((label, counts))
            if position == 0 and len(bits) > 1 and lanes[-1] in reached:
                examples.append((label, graph.registers_on(reached[lanes[-1]], before)))
            if None in counts:
                missing = [lane for lane, count in zip(lanes, counts) if count is None]
                failures.append(f"{label} reaches no register in {' '.join(missing)}")
            elif len(set(counts)) != 1:
                failures.append(f"{label} has unequal counts {counts}")
            elif counts[0] > arguments.limit:
                failures.append(f"{label} passes {counts[0]} registers, above {arguments.limit}")
            elif arguments.expect is not None and counts[0] != arguments.expect:
                failures.append(f"{label} passes {counts[0]} registers, not {arguments.expect}")

    width = max(len(label) for label, _ in group_rows(rows))
    print(f"{'pins':<{width}}  " + "  ".join(f"{lane:>8}" for lane in lanes))
    for label, counts in group_rows(rows):
        print(f"{label:<{width}}  " + "  ".join(f"{'-' if c is None else c:>8}" for c in counts))
    for label, names in examples:
        print(f"{arguments.converter}.{label} to {lanes[-1]}: {' -> '.join(names)}")

    if failures:
        for failure in failures[:20]:
            print(f"count-sample-registers: {failure}")
        print(f"count-sample-registers: FAIL, {len(failures)} of {len(rows)} pins")
        return 1
    counts = sorted({counts[0] for _, counts in rows})
    expected = "" if arguments.expect is None else f", {arguments.expect} expected"
    print(f"count-sample-registers: PASS, {' or '.join(map(str, counts))} registers from each pin, "
          f"equal in every lane (limit {arguments.limit}{expected})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"count-sample-registers: cannot run: {error}")
        sys.exit(2)
