#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
                   r"|\[(\d+)(?::(\d+))?\]|(\d+)|([().,;{}=])|(\S)")


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, high, low, number, mark, other = match.groups()
        if other is not None:
            raise Failure(f"{path}: cannot read '{other}' at offset {match.start()}")
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("constant", constant)
        elif high is not None:
            yield ("range", (int(high), int(low) if low is not None else None))
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path, modules):
    stream = tokens(path)
    current = None
    pushed = []

    def take():
        if pushed:
            return pushed.pop()
        return next(stream, ("end", None))

    def expect(kind, value=None):
        token = take()
        if token[0] != kind or (value is not None and token[1] != value):
            raise Failure(f"{path}: expected {value or kind} in module {current.name if current else '-'}, found {token[1]}")
        return token[1]

    def expression():
        token = take()
        if token == ("mark", "{"):
            parts = []
            while True:
                parts.extend(expression())
                token = take()
                if token == ("mark", "}"):
                    return parts
                if token != ("mark", ","):
                    raise Failure(f"{path}: bad concatenation in {current.name}")
        if token[0] == "constant":
            return [None]
        if token[0] != "id":
            raise Failure(f"{path}: bad connection '{token[1]}' in {current.name}")
        name = token[1]
        following = take()
        if following[0] == "range":
            high, low = following[1]
            if low is None:
                return [f"{name}[{high}]"]
            return [f"{name}[{bit}]" for bit in bits_of(high, low)]
        pushed.append(following)
        if name in current.ranges:
            msb, lsb = current.ranges[name]
            return [f"{name}[{bit}]" for bit in bits_of(msb, lsb)]
        return [name]

    while True:
        token = take()
        if token[0] == "end":
            break
        if token == ("id", "module"):
            current = Module(expect("id"))
            while take() != ("mark", ";"):
                pass
            continue
        if token == ("id", "endmodule"):
            modules[current.name] = current
            current = None
            continue
        if current is None:
            raise Failure(f"{path}: '{token[1]}' outside a module")
        if token[0] == "id" and token[1] in ("input", "output", "inout", "wire"):
            kind = token[1]
            span = None
            while True:
                item = take()
                if item[0] == "range":
                    span = item[1]
                elif item[0] == "id":
                    if span is not None:
                        current.ranges[item[1]] = span
                    if kind != "wire":
                        current.ports[item[1]] = (kind, span)
                elif item == ("mark", ";"):
                    break
            continue
        if token[0] != "id":
            raise Failure(f"{path}: unexpected '{token[1]}' in module {current.name}")
        master = token[1]
        name = expect("id")
        expect("mark", "(")
        pins = {}
        token = take()
        while token != ("mark", ")"):
            if token == ("mark", ","):
                token = take()
                continue
            if token != ("mark", "."):
                raise Failure(f"{path}: instance {name} of {master} is not connected by name")
            pin = expect("id")
            expect("mark", "(")
            token = take()
            if token == ("mark", ")"):
                token = take()
                continue
            pushed.append(token)
            pins[pin] = expression()
            expect("mark", ")")
            token = take()
        expect("mark", ";")
        current.instances.append((master, name, pins))
    return modules


def pin_bits(pin, nets, width_of=None):
    if len(nets) == 1 and not (width_of and width_of(pin)):
        return [(pin, nets[0])]
    if width_of and width_of(pin):
        msb, lsb = width_of(pin)
        names = [f"{pin}[{bit}]" for bit in bits_of(msb, lsb)]
    else:
        names = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
    if len(names) != len(nets):
        raise Failure(f"pin {pin} has {len(names)} bits and {len(nets)} nets")
    return list(zip(names, nets))


class Design:
    """The top with each lane instance opened, as leaf cells, nets and ports."""

    def __init__(self, top_path, lane_path, top_name, lane_name):
        modules = {}
        read_netlist(lane_path, modules)
        read_netlist(top_path, modules)
        if top_name not in modules:
            raise Failure(f"{top_path} holds no module {top_name}")
        if lane_name not in modules:
            raise Failure(f"{lane_path} holds no module {lane_name}")
        self.top = modules[top_name]
        self.lane = modules[lane_name]
        self.lanes = sorted(name for master, name, _ in self.top.instances if master == lane_name)
        if not self.lanes:
            raise Failure(f"{top_path} places no {lane_name}")
        self.lane_name = lane_name

        def lane_port(pin):
            kind, span = self.lane.ports.get(pin, (None, None))
            return span

        self.cells = {}
        self.level_of = {}
        self.connections = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        def join(one, other):
            one, other = find(one), find(other)
            if one != other:
                parent[other] = one

        for master, name, pins in self.top.instances:
            if master == lane_name:
                for pin, nets in pins.items():
                    for bit_name, net in pin_bits(pin, nets, lane_port):
                        if net is not None:
                            join(("", net), (name, bit_name))
                continue
            self.add_cell("", master, name, pins)
        for lane in self.lanes:
            for master, name, pins in self.lane.instances:
                self.add_cell(lane, master, name, pins)

        for cell, pins in self.connections.items():
            for pin, net in pins.items():
                pins[pin] = find(net)
        self.find = find
        self.top_ports = {}
        for port, (kind, span) in self.top.ports.items():
            names = [port] if span is None else [f"{port}[{bit}]" for bit in bits_of(*span)]
            for bit_name in names:
                self.top_ports[bit_name] = (kind, find(("", bit_name)))
        self.lane_ports = {}
        for lane in self.lanes:
            for port, (kind, span) in self.lane.ports.items():
                names = [port] if span is None else [f"{port}[{bit}]" for bit in bits_of(*span)]
                for bit_name in names:
                    self.lane_ports[(lane, bit_name)] = (kind, find((lane, bit_name)))

    def add_cell(self, level, master, name, pins):
        full = f"{level}/{name}" if level else name
        connected = {}
        for pin, nets in pins.items():
            for bit_name, net in pin_bits(pin, nets):
                if net is not None:
                    connected[bit_name] = (level, net)
        if not connected:
            return
        self.cells[full] = master
        self.level_of[full] = level
        self.connections[full] = connected


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


TICKS = {1: "ns", 1000: "ps", 1000000: "fs"}
NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def read_activity(path, scope):
    """Net activity of the simulator's trace under scope, by (lane or "", net)."""
    counts = {}
    timescale = None
    path_now = []
    depth_of = []
    depth = 0
    wanted = scope.split("/")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = NET_LINE.match(line)
            if match:
                if path_now[:len(wanted)] == wanted and len(path_now) <= len(wanted) + 1:
                    level = "/".join(path_now[len(wanted):])
                    name = match.group(1).replace("\\", "")
                    t0, t1, tz, tx, tb, tc = (int(value) for value in match.groups()[1:])
                    counts[(level, name)] = (tc, t1, tx + tz)
                continue
            if stripped.startswith("(TIMESCALE"):
                timescale = stripped[len("(TIMESCALE"):].strip(" )")
            if stripped.startswith("(INSTANCE "):
                path_now.append(stripped.split()[1].replace("\\", ""))
                depth_of.append(depth)
            depth += stripped.count("(") - stripped.count(")")
            while depth_of and depth <= depth_of[-1]:
                path_now.pop()
                depth_of.pop()
    if depth != 0:
        raise Failure(f"{path} ends inside a group, so the trace was not closed")
    if not counts:
        raise Failure(f"{path} holds no net under {scope}")
    per_ns = {f"1{unit}": count for count, unit in TICKS.items()}
    per_ns.update({f"1 {unit}": count for count, unit in TICKS.items()})
    if timescale not in per_ns:
        raise Failure(f"{path} has the time scale {timescale}")
    return per_ns[timescale], counts


def write_saif(arguments):
    design = Design(arguments.top, arguments.lane, arguments.top_module, arguments.lane_module)
    ticks_per_ns, counts = read_activity(arguments.activity, arguments.trace_scope)
    duration = round((arguments.to_ns - arguments.from_ns) * ticks_per_ns)
    if duration <= 0:
        raise Failure("the window is empty")
    for (level, name), (toggles, high, unknown) in counts.items():
        if high + unknown > duration:
            raise Failure(f"{level}/{name} is high for longer than the window, so the trace is not of it")

    by_level = collections.defaultdict(list)
    missing = collections.Counter()
    pins = collections.Counter()
    for cell, connected in design.connections.items():
        level = design.level_of[cell]
        entries = []
        for pin, net in connected.items():
            pins[level] += 1
            count = counts.get(net)
            if count is None:
                missing[level] += 1
                continue
            entries.append((pin, count))
        local = cell.split("/", 1)[1] if level else cell
        by_level[level].append((local, entries))

    def state(count):
        toggles, high, unknown = count
        return f"(T0 {duration - high - unknown}) (T1 {high}) (TX {unknown}) (TC {toggles})"

    with open(arguments.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        out.write(f"(DESIGN \"{arguments.top_module}\")\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE 1 {TICKS[ticks_per_ns]})\n")
        out.write(f"(DURATION {duration})\n")
        scopes = arguments.scope.split("/")
        for scope in scopes:
            out.write(f"(INSTANCE {saif_name(scope)}\n")
        out.write("(NET\n")
        for port, (kind, net) in sorted(design.top_ports.items()):
            count = counts.get(net)
            if count is not None:
                out.write(f"({saif_name(port)} {state(count)})\n")
        out.write(")\n")
        for level in [""] + design.lanes:
            if level:
                out.write(f"(INSTANCE {saif_name(level)}\n")
            for local, entries in by_level[level]:
                if not entries:
                    continue
                nets = " ".join(f"({saif_name(pin)} {state(count)})" for pin, count in entries)
                out.write(f"(INSTANCE {saif_name(local)} (NET {nets}))\n")
            if level:
                out.write(")\n")
        out.write(")\n" * len(scopes))
        out.write(")\n")

    print(f"flat power: activity of {arguments.from_ns:.1f} to {arguments.to_ns:.1f} ns, {len(counts)} net bits traced")
    for level in [""] + design.lanes:
        share = 1.0 - missing[level] / max(pins[level], 1)
        print(f"flat power: {level or 'top'}: {pins[level] - missing[level]} of {pins[level]} cell pins on traced nets "
              f"({100 * share:.2f}%)")


# units by the names that the RTL gives its instances, longest prefix first
TOP_UNITS = [
    ("u_conv_if", "converter interface", None),
    ("u_conv", "converter macro", None),
    ("u_canceller.u_decide_", "canceller", "canc_decide"),
    ("u_canceller.u_threshold", "canceller", "canc_threshold"),
    ("u_canceller.u_cmul_", "canceller", "canc_cmul"),
    ("u_canceller.u_envelope_", "canceller", "canc_envelope"),
    ("u_canceller.u_saturate_", "canceller", "canc_saturate"),
    ("u_canceller.u_residual_", "canceller", "residual memories"),
    ("u_canceller.u_kernel_memory", "canceller", "kernel memory"),
    ("u_canceller", "canceller", "window, leakage and control"),
    ("u_motion", "motion stage", None),
    ("u_ring_node", "ring and centre node", "ring_node with ring_fifo"),
    ("u_centre_node", "ring and centre node", "centre_node"),
]
LANE_UNITS = [
    ("u_ddc", "down-converter", None),
    ("u_corr.g_two_macs", "correlator", "MAC units"),
    ("u_corr.u_even_bank", "correlator", "delay-line and replica memories"),
    ("u_corr.u_odd_bank", "correlator", "delay-line and replica memories"),
    ("u_corr.u_replica", "correlator", "delay-line and replica memories"),
    ("u_corr", "correlator", "control and accumulation"),
    ("u_link", "link", None),
    ("u_cfg", "configuration", None),
]

# cell classes by the names that the flow's steps give their cells
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf_|clkload|clk_|sram_clock_)")
BUFFER_NAMES = re.compile(r"^(hold|input|output|lane_output|scan_|fanout|max_cap|max_length|load_slew|wire|rebuffer|split)")

GROUPS = ["SRAM macros", "clock network", "registers", "combinational logic",
          "repair, hold and port buffers", "ties", "converter macro", "other"]

# buckets of cells that serve no unit of their own level
TOP_BUCKETS = {"boundary": "pins and feedthroughs", "lanes": "clock and straps of the lanes"}
LANE_BUCKETS = {"boundary": "pins and feedthroughs", "lanes": "clock spine through the lane"}


def named_unit(level, name):
    table = LANE_UNITS if level else TOP_UNITS
    for prefix, unit, part in table:
        if name == prefix or name.startswith(prefix + ".") or (prefix.endswith("_") and name.startswith(prefix)):
            return (unit, part)
    return None


def read_table(path):
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if len(rows) < 2:
        raise Failure(f"{path} holds no rows")
    return rows[0], rows[1:]


def report(arguments):
    design = Design(arguments.top, arguments.lane, arguments.top_module, arguments.lane_module)
    levels = [""] + design.lanes

    _, rows = read_table(f"{arguments.power}/instances.tsv")
    power = {}
    for row in rows:
        if len(row) != 6:
            raise Failure(f"instances.tsv: cannot read {row}")
        power[row[0]] = [float(value) for value in row[2:5]]
    _, rows = read_table(f"{arguments.power}/flop_clock_pins.tsv")
    clock_pin = {row[0]: float(row[1]) for row in rows}

    masters = collections.defaultdict(dict)
    with open(f"{arguments.power}/masters.tsv") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            cell, pin, direction, register_clock, clock, buffer, inverter, gate, sequential, memory = row
            masters[cell][pin] = direction
            masters[cell]["/kind"] = {"buffer": buffer == "1", "inverter": inverter == "1",
                                      "clock_gate": gate == "1", "sequential": sequential == "1",
                                      "memory": memory == "1"}
            if clock == "1":
                masters[cell].setdefault("/clocks", set()).add(pin)

    with open(f"{arguments.power}/power.rpt") as handle:
        figures = dict(re.findall(r"^(\S+)\s+(.*\S)", handle.read(), re.M))
    reported_mw = float(figures["reported_power_mw"].split()[0])

    cells = sorted(design.cells)
    missing = [cell for cell in cells if cell not in power]
    extra = [name for name in power if name not in design.cells]
    if missing or extra:
        raise Failure(f"the power table and the netlists differ: {len(missing)} cells without power "
                      f"({', '.join(missing[:3])}), {len(extra)} unknown ({', '.join(extra[:3])})")

    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for cell in cells:
        master = design.cells[cell]
        if master not in masters:
            raise Failure(f"{cell}: no Liberty view of {master}")
        for pin, net in design.connections[cell].items():
            direction = masters[master].get(pin)
            if direction == "output":
                drivers[net] = cell
                outputs[cell].append(net)
            elif direction == "input":
                loads[net].append((cell, pin))
                inputs[cell].append((pin, net))
            else:
                raise Failure(f"{cell}: pin {pin} of {master} has direction {direction}")

    def local(cell):
        return cell.split("/", 1)[1] if design.level_of[cell] else cell

    def kind(cell):
        return masters[design.cells[cell]]["/kind"]

    # clock network: cells that reach a clock pin through buffers, inverters
    # and clock gates alone, and the clock tree by the flow's names
    clock_cells = {cell for cell in cells if CLOCK_TREE_NAMES.match(local(cell)) or kind(cell)["clock_gate"]}
    pending = [net for cell in cells for pin, net in inputs[cell]
               if pin in masters[design.cells[cell]].get("/clocks", ())]
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        cell = drivers.get(net)
        if cell is None:
            continue
        flags = kind(cell)
        if flags["buffer"] or flags["inverter"] or flags["clock_gate"]:
            clock_cells.add(cell)
            clocks = masters[design.cells[cell]].get("/clocks", ())
            for pin, source in inputs[cell]:
                if not flags["clock_gate"] or pin in clocks:
                    pending.append(source)

    def group_of(cell):
        flags = kind(cell)
        master = design.cells[cell]
        if flags["memory"] or master.startswith("RM_"):
            return "SRAM macros"
        if not master.startswith(arguments.cell_prefix):
            return "converter macro"
        if cell in clock_cells:
            return "clock network"
        if flags["sequential"]:
            return "registers"
        if not outputs[cell]:
            return "other"
        if not inputs[cell]:
            return "ties" if master.startswith("sg13g2_tie") else "other"
        if BUFFER_NAMES.match(local(cell)):
            return "repair, hold and port buffers"
        return "combinational logic"

    group = {cell: group_of(cell) for cell in cells}
    converters = sorted({design.cells[cell] for cell in cells if group[cell] == "converter macro"})
    if converters != [arguments.converter]:
        raise Failure(f"the macros outside the kit are {', '.join(converters) or 'none'}, not {arguments.converter}")

    # units: by name, then by the nearest named cell that an output reaches
    unit = {}
    for cell in cells:
        found = named_unit(design.level_of[cell], local(cell))
        if found:
            unit[cell] = found
    named = sorted(unit)
    free = {cell for cell in cells if cell not in unit and cell not in clock_cells and group[cell] != "ties"}

    queue = collections.deque(named)
    while queue:
        cell = queue.popleft()
        for pin, net in inputs[cell]:
            source = drivers.get(net)
            if source in free and source not in unit and design.level_of[source] == design.level_of[cell]:
                unit[source] = unit[cell]
                queue.append(source)
    queue = collections.deque(named)
    while queue:
        cell = queue.popleft()
        for net in outputs[cell]:
            for sink, pin in loads[net]:
                if sink in free and sink not in unit and design.level_of[sink] == design.level_of[cell]:
                    unit[sink] = unit[cell]
                    queue.append(sink)

    def bucket(level, which):
        return ((LANE_BUCKETS if level else TOP_BUCKETS)[which], None)

    for cell in free:
        if cell not in unit:
            unit[cell] = bucket(design.level_of[cell], "boundary")

    # clock cells and ties share their power out over the units they serve
    shares = {}
    sink_memo = {}

    def clock_sinks(cell):
        if cell in sink_memo:
            return sink_memo[cell]
        sink_memo[cell] = collections.Counter()
        found = collections.Counter()
        level = design.level_of[cell]
        for net in outputs[cell]:
            for sink, pin in loads[net]:
                if design.level_of[sink] != level:
                    found[bucket(level, "lanes")] += 1
                elif sink in clock_cells and sink not in unit:
                    found.update(clock_sinks(sink))
                else:
                    found[unit.get(sink, bucket(level, "boundary"))] += 1
        if not found:
            found[bucket(level, "lanes" if cell in clock_cells else "boundary")] += 1
        sink_memo[cell] = found
        return found

    for cell in cells:
        if cell in unit:
            shares[cell] = {unit[cell]: 1.0}
            continue
        level = design.level_of[cell]
        if cell in clock_cells:
            found = clock_sinks(cell)
        else:
            found = collections.Counter()
            for net in outputs[cell]:
                for sink, pin in loads[net]:
                    if design.level_of[sink] != level:
                        found[bucket(level, "lanes")] += 1
                    else:
                        found[unit.get(sink, bucket(level, "boundary"))] += 1
            if not found:
                found[bucket(level, "boundary")] += 1
        total = sum(found.values())
        shares[cell] = {key: count / total for key, count in found.items()}

    # power by level, group and unit, in mW
    by_group = collections.defaultdict(float)
    by_unit = collections.defaultdict(float)
    by_level = collections.defaultdict(float)
    kinds = collections.defaultdict(float)
    estimated = collections.defaultdict(float)
    for cell in cells:
        internal, switching, leakage = power[cell]
        level = design.level_of[cell]
        total = 1e3 * (internal + switching + leakage)
        by_level[level] += total
        kinds["internal"] += 1e3 * internal
        kinds["switching"] += 1e3 * switching
        kinds["leakage"] += 1e3 * leakage
        if group[cell] == "registers":
            clock_share = 1e3 * min(clock_pin.get(cell, 0.0), internal)
            by_group[(level, "clock network")] += clock_share
            by_group[(level, "registers")] += total - clock_share
            estimated[level] += clock_share
        else:
            by_group[(level, group[cell])] += total
        for key, share in shares[cell].items():
            by_unit[(level, key)] += share * total
            if share < 1.0:
                estimated[(level, "split")] += share * total

    flops = [cell for cell in cells if group[cell] == "registers"]
    lacking = [cell for cell in flops if cell not in clock_pin]
    if lacking:
        raise Failure(f"{len(lacking)} flops have no clock-pin figure, such as {lacking[0]}")

    return design, levels, by_level, by_group, by_unit, kinds, estimated, reported_mw, figures


def write_report(arguments):
    design, levels, by_level, by_group, by_unit, kinds, estimated, reported_mw, figures = report(arguments)
    failures = []
    lines = []
    total_mw = sum(by_level.values())
    lane_reference = arguments.lane_reference_mw
    top_reference = arguments.top_reference_mw

    def name(level):
        return level or "top"

    with open(arguments.window) as handle:
        window = dict(line.split() for line in handle if line.strip())
    start, end, run_end = (float(window[key]) for key in ("measure_start_ns", "measure_end_ns", "run_end_ns"))

    lines.append("Flat power of the block at the top's workload")
    lines.append("")
    lines.append(f"window {start:.1f} to {end:.1f} ns ({(end - start) / 1000:.3f} us) of a run of {run_end / 1000:.3f} us "
                 f"({100 * (end - start) / run_end:.1f}% of it)")
    lines.append(f"energy in the window {total_mw * (end - start) / 1e6:.2f} uJ")
    lines.append("")
    lines.append(f"{'':<28}{'mW':>10}{'sign-off mW':>14}{'ratio':>8}")
    # without a sign-off figure of the top (its power check open) the
    # sign-off columns of the block and the top's own cells stay empty
    if top_reference is None:
        lines.append(f"{'block':<28}{total_mw:>10.3f}{'none':>14}{'':>8}")
    else:
        lines.append(f"{'block':<28}{total_mw:>10.3f}{top_reference:>14.3f}{total_mw / top_reference:>8.3f}")
    for level in design.lanes:
        lines.append(f"{level:<28}{by_level[level]:>10.3f}{lane_reference:>14.3f}{by_level[level] / lane_reference:>8.3f}")
    lanes_mw = sum(by_level[level] for level in design.lanes)
    lines.append(f"{'four lanes':<28}{lanes_mw:>10.3f}{4 * lane_reference:>14.3f}{lanes_mw / (4 * lane_reference):>8.3f}")
    if top_reference is None:
        lines.append(f"{'top, own cells':<28}{by_level['']:>10.3f}{'none':>14}{'':>8}")
    else:
        lines.append(f"{'top, own cells':<28}{by_level['']:>10.3f}{top_reference - 4 * lane_reference:>14.3f}"
                     f"{by_level[''] / (top_reference - 4 * lane_reference):>8.3f}")
    lines.append("")
    lines.append(f"internal {kinds['internal']:.3f} mW, switching {kinds['switching']:.3f} mW, "
                 f"leakage {kinds['leakage']:.4f} mW")
    lines.append("")

    header = f"{'group':<32}" + "".join(f"{name(level):>10}" for level in levels) + f"{'block':>10}{'share':>8}"
    lines.append(header)
    group_sum = 0.0
    for group in GROUPS:
        values = [by_group[(level, group)] for level in levels]
        group_sum += sum(values)
        lines.append(f"{group:<32}" + "".join(f"{value:>10.3f}" for value in values)
                     + f"{sum(values):>10.3f}{100 * sum(values) / total_mw:>7.1f}%")
    lines.append(f"{'sum':<32}" + "".join(f"{by_level[level]:>10.3f}" for level in levels) + f"{group_sum:>10.3f}")
    clock_pins = sum(estimated[level] for level in levels)
    lines.append(f"The clock network holds {clock_pins:.3f} mW of flop clock pins, an estimate.")
    lines.append("")

    unit_sum = 0.0
    for level in levels:
        table = LANE_UNITS if level else TOP_UNITS
        buckets = LANE_BUCKETS if level else TOP_BUCKETS
        order = [(unit, part) for prefix, unit, part in table] + [(label, None) for label in buckets.values()]
        rows = sorted((key for key in by_unit if key[0] == level),
                      key=lambda key: order.index(key[1]) if key[1] in order else len(order))
        lines.append(f"units of {name(level)}{'':<30}{'mW':>10}{'share':>8}")
        for _, (unit, part) in rows:
            value = by_unit[(level, (unit, part))]
            label = f"{unit}, {part}" if part else unit
            lines.append(f"  {label:<58}{value:>10.3f}{100 * value / by_level[level]:>7.1f}%")
        level_sum = sum(by_unit[key] for key in rows)
        unit_sum += level_sum
        lines.append(f"  {'sum':<58}{level_sum:>10.3f}")
        lines.append(f"  of which {estimated[(level, 'split')]:.3f} mW of clock tree, ties and shared cells is split, an estimate")
        lines.append("")

    lines.append("checks")
    for label, value in (("groups", group_sum), ("units", unit_sum), ("cells", total_mw)):
        deviation = abs(value - reported_mw) / reported_mw
        verdict = "pass" if deviation <= arguments.tolerance else "FAIL"
        lines.append(f"  sum of {label} {value:.3f} mW against the timer's total {reported_mw:.3f} mW: "
                     f"{100 * deviation:.3f}% ({verdict}, at most {100 * arguments.tolerance:.0f}%)")
        if verdict == "FAIL":
            failures.append(f"the {label} sum to {value:.3f} mW, {100 * deviation:.2f}% off the total")
    for key in sorted(figures):
        if key.endswith(("_with_activity", "_without_parasitics")):
            lines.append(f"  {key} {figures[key]}")

    text = "\n".join(lines)
    with open(arguments.out, "w") as out:
        out.write(text + "\n")
        if failures:
            out.write("fails: " + "; ".join(failures) + "\n")
    print(text)
    if failures:
        raise Failure("; ".join(failures))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("saif", "report"):
        sub = commands.add_parser(command)
        sub.add_argument("--top", required=True)
        sub.add_argument("--lane", required=True)
        sub.add_argument("--top-module", default="aphid_ssp")
        sub.add_argument("--lane-module", default="aphid_lane")
        sub.add_argument("--out", required=True)
    saif = commands.choices["saif"]
    saif.add_argument("--activity", required=True)
    saif.add_argument("--trace-scope", required=True)
    saif.add_argument("--scope", required=True)
    saif.add_argument("--from-ns", type=float, required=True)
    saif.add_argument("--to-ns", type=float, required=True)
    summary = commands.choices["report"]
    summary.add_argument("--power", required=True)
    summary.add_argument("--window", required=True)
    summary.add_argument("--lane-reference-mw", type=float, required=True)
    summary.add_argument("--top-reference-mw", type=float, default=None)
    summary.add_argument("--tolerance", type=float, default=0.01)
    summary.add_argument("--cell-prefix", default="sg13g2_")
    summary.add_argument("--converter", default="rx_converter")
    arguments = parser.parse_args()
    try:
        if arguments.command == "saif":
            write_saif(arguments)
        else:
            write_report(arguments)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"flat power: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
