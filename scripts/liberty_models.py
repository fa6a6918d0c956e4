#!/usr/bin/env python3
import argparse
import re
import sys

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[A-Za-z0-9_.!\-+\[\]\']+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    words = [word for word in LIBERTY_TOKEN.findall(text) if not word.startswith("/*") and word != "\\\n"]
    stack = [Group("file", [])]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            value = words[position + 2]
            stack[-1].attributes[word] = value.strip('"')
            position += 3
            if position < len(words) and words[position] == ";":
                position += 1
            continue
        if following == "(":
            end = words.index(")", position)
            arguments = [item.strip('"') for item in words[position + 2:end] if item != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            elif position < len(words) and words[position] == ";":
                position += 1
            continue
        position += 1
    return stack[0]


class Expression:
    """Liberty's Boolean functions, written as Verilog."""

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&|+]", text)
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def parse(self):
        result = self.either()
        if self.peek() is not None:
            raise ValueError(f"cannot read '{' '.join(self.items)}'")
        return result

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.at += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == "^":
            self.at += 1
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def both(self):
        terms = [self.factor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.at += 1
            terms.append(self.factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor(self):
        item = self.peek()
        self.at += 1
        if item == "!":
            result = "~" + self.factor()
        elif item == "(":
            result = self.either()
            if self.peek() != ")":
                raise ValueError(f"unbalanced '{' '.join(self.items)}'")
            self.at += 1
            result = "(" + result + ")"
        elif item in ("0", "1"):
            result = "1'b" + item
        elif item is not None and re.match(r"[A-Za-z_]", item):
            result = item
        else:
            raise ValueError(f"cannot read '{' '.join(self.items)}'")
        while self.peek() == "'":
            self.at += 1
            result = "~" + result
        return result


def verilog(text):
    return Expression(text).parse()


def edge(text, what, cell):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*('?)\s*", text)
    if not match:
        raise ValueError(f"{cell}: {what} '{text}' is not a single pin")
    low = bool(match.group(1)) != bool(match.group(3))
    return ("negedge" if low else "posedge"), match.group(2), ("!" if low else "") + match.group(2)


def model(cell):
    name = cell.arguments[0]
    pins = [pin for pin in cell.find("pin") if pin.attributes.get("direction") in ("input", "output")]
    for bus in cell.find("bus"):
        raise ValueError(f"{name}: bus pins are not modelled")
    ports = ", ".join(f"{pin.attributes['direction']} wire {pin.arguments[0]}" for pin in pins)
    lines = [f"module {name} ({ports});"]
    for flop in cell.find("ff"):
        state, inverse = flop.arguments[0], flop.arguments[1]
        clock_edge, clock, _ = edge(flop.attributes["clocked_on"], "clock", name)
        events = [f"{clock_edge} {clock}"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in flop.attributes:
                kind_edge, pin, condition = edge(flop.attributes[kind], kind, name)
                events.append(f"{kind_edge} {pin}")
                branches.append(f"if ({condition}) {state} <= {value};")
        if "clear" in flop.attributes and "preset" in flop.attributes:
            raise ValueError(f"{name}: a flop with clear and preset is not modelled")
        branches.append(f"{state} <= {verilog(flop.attributes['next_state'])};")
        lines.append(f"  always @({' or '.join(events)}) " + " else ".join(branches))
    if cell.find("latch"):
        raise ValueError(f"{name}: latches are not modelled")
    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate {gating} is not modelled")
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.attributes.get(key) == "true":
                    role[key] = pin.arguments[0]
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        test = role.get("clock_gate_test_pin")
        opened = f"{enable} | {test}" if test else enable
        lines.append("  reg enable_held;")
        lines.append(f"  always @* if (!{clock}) enable_held = {opened};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enable_held;")
    for pin in pins:
        function = pin.attributes.get("function")
        if pin.attributes["direction"] == "output" and function:
            lines.append(f"  assign {pin.arguments[0]} = {verilog(function)};")
        elif pin.attributes["direction"] == "output" and not gating:
            raise ValueError(f"{name}: output {pin.arguments[0]} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


def used_masters(netlists, prefix):
    found = set()
    pattern = re.compile(r"^\s*(" + re.escape(prefix) + r"\w+)\s+\S+\s*\(", re.M)
    for path in netlists:
        with open(path) as handle:
            found.update(pattern.findall(handle.read()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="sg13g2_")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    cells = {}
    for top in library.groups:
        for cell in top.find("cell"):
            cells[cell.arguments[0]] = cell
    wanted = used_masters(arguments.netlists, arguments.prefix)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"liberty models: {arguments.liberty} has no {', '.join(missing)}", file=sys.stderr)
        return 1
    try:
        text = [model(cells[name]) for name in sorted(wanted)]
    except (KeyError, ValueError) as error:
        print(f"liberty models: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as out:
        out.write("/* verilator tracing_off */\n`timescale 1ns/1ps\n")
        out.write("\n".join(text) + "\n")
    print(f"liberty models: {len(text)} cells from {arguments.liberty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
