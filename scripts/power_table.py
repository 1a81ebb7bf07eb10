#!/usr/bin/env python3
"""Workload power of the signed-off layout by unit and kind, and how often each register group loads."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

import numpy as np

UNITS = ["u_poly", "u_xform", "u_binbuf", "u_disc", "u_stereo", "u_rds", "u_out", "u_regs", "u_fifo", "u_bist"]
GATES = ["u_gate_chan", "u_gate_demod"]
GATE_ROW = "clock gates"
TOP_ROW = "top level"
SHARED_ROW = "shared"
ROOT_CLOCKS = ["clk_core", "clk_fe", "clk_reg"]
GATED_CLOCKS = {"u_gate_chan": "clk_chan", "u_gate_demod": "clk_demod"}
TOLERANCE = 0.005
MIN_FLOPS = 8

KINDS = ["flop internal", "flop other", "clock tree", "SRAM", "logic", "buffers", "fill, tie"]
COLUMNS = ["Flops (mW)", "Flop internal", "Clock tree", "SRAM", "Logic", "Buffers", "Fill, tie"]
REPORT_GROUPS = {
    "sequential_power_mw": ["flop internal", "flop other"],
    "clock_power_mw": ["clock tree"],
    "macro_power_mw": ["SRAM"],
    "combinational_power_mw": ["logic", "buffers", "fill, tie"],
}


def fail(message):
    sys.exit(f"power_table: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    return path


def plain(name):
    return name.replace("\\", "")


def is_flop(cell):
    return cell.startswith("sg13g2_sdfrbpq")


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp")


def is_macro(cell):
    return cell.startswith("RM_IHPSG13_")


def is_filler(cell):
    return re.match(r"sg13g2_(fill|decap|antenna|tiehi|tielo)", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_clock_pin(cell, pin):
    return (is_flop(cell) or is_gate(cell) or is_macro(cell)) and pin.endswith("CLK")


# sign-off power per instance
def read_power(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure does not parse")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not the sum of its parts")
            name = plain(fields[0])
            if name in rows:
                fail(f"{path}:{number}: {name} appears twice")
            rows[name] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    try:
        with open(need(path)) as stream:
            figures = json.load(stream)["figures"]
        return {key: float(figures[key]) for key in ["power_mw", *REPORT_GROUPS]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no usable figures ({error})")


# pin directions from Liberty
def read_liberty(paths):
    directions = defaultdict(dict)
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|direction\s*:\s*\"?(\w+)")
    for path in paths:
        with open(need(path)) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        stack = []
        for match in token.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
            elif match.group(0) == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
            elif len(stack) >= 2 and stack[-2][0] == "cell" and stack[-1][0] in ("pin", "bus"):
                directions[stack[-2][1]][stack[-1][1]] = match.group(3)
        if stack:
            fail(f"{path}: unbalanced braces")
    if not directions:
        fail("no cells in the Liberty files")
    return directions


# flat netlist of the top module
class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.outputs = set()
        self.inputs = set()


def net_names(tokens):
    names = []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        position += 1
        if word in "{},":
            continue
        if re.match(r"\d+'", word) or re.match(r"\d+$", word):
            continue
        if position + 2 < len(tokens) and tokens[position] == "[":
            word += "[" + tokens[position + 1] + "]"
            position += 3
        names.append(plain(word))
    return names


def read_netlist(path, top, directions):
    with open(need(path)) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {top} has no end")
    netlist = Netlist()
    token = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){},.\[\]:=]")
    body = text[start.end():end]
    for statement in body.split(";")[1:]:
        tokens = token.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            width = None
            if len(tokens) > 5 and tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                names = [word for word in tokens[6:] if word != ","]
            else:
                names = [word for word in tokens[1:] if word != ","]
            for name in names:
                name = plain(name)
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                (netlist.outputs if keyword == "output" else netlist.inputs).update(bits)
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled ({' '.join(tokens[:6])})")
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: statement does not parse: {' '.join(tokens[:8])}")
        cell, name = tokens[0], plain(tokens[1])
        if cell not in directions:
            fail(f"{path}: cell {cell} of {name} is in no Liberty file")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{path}: pin {pin} of {name} does not parse")
            depth, close = 1, position + 3
            while depth:
                if close >= len(tokens):
                    fail(f"{path}: pin {pin} of {name} does not close")
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                close += 1
            if pin not in directions[cell]:
                fail(f"{path}: {cell} has no pin {pin} ({name})")
            pins[pin] = net_names(tokens[position + 3:close - 1])
            position = close
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        netlist.cells[name] = cell
        netlist.pins[name] = pins
    if not netlist.cells:
        fail(f"{path}: no instances in {top}")
    return netlist


# clock tree, clock roots and units by connectivity
class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.sinks = defaultdict(list)
        self.out_nets = defaultdict(list)
        self.root_of = {}
        for name, pins in netlist.pins.items():
            cell = netlist.cells[name]
            for pin, nets in pins.items():
                for net in nets:
                    if directions[cell][pin] == "output":
                        self.driver[net] = (name, pin)
                        self.out_nets[name].append(net)
                    else:
                        self.sinks[net].append((name, pin))
        self.clock_tree = self.find_clock_tree()

    def find_clock_tree(self):
        cells = self.netlist.cells
        clock_net = {}

        def candidate(name):
            cell = cells[name]
            return is_gate(cell) or re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None

        def visit(net):
            if net in clock_net:
                return clock_net[net]
            clock_net[net] = False
            sinks = self.sinks.get(net, [])
            result = bool(sinks) and net not in self.netlist.outputs
            for name, pin in sinks:
                if not result:
                    break
                if is_clock_pin(cells[name], pin):
                    continue
                # a gate passes the clock from its CLK pin only, never from its enable
                result = (candidate(name) and not is_gate(cells[name])
                          and all(visit(out) for out in self.out_nets[name]))
            clock_net[net] = result
            return result

        sys.setrecursionlimit(100000)
        tree = set()
        for name in cells:
            outs = self.out_nets.get(name)
            if outs and candidate(name) and all(visit(net) for net in outs):
                tree.add(name)
        return tree

    def clock_of_net(self, net, what):
        gate = None
        for _ in range(1000):
            if net in self.netlist.inputs:
                label = net if gate is None else GATED_CLOCKS.get(gate, f"{gate} gates")
                self.root_of[label] = net
                return label
            if net not in self.driver:
                fail(f"clock of {what} ends at undriven net {net}")
            name, _pin = self.driver[net]
            if name not in self.clock_tree:
                fail(f"clock of {what} passes through {name}, which is not clock tree")
            if is_gate(self.netlist.cells[name]):
                gate = name.split(".")[0]
            net = self.netlist.pins[name][self.clock_input(name)][0]
        fail(f"clock of {what} loops")

    def clock_input(self, name):
        if is_gate(self.netlist.cells[name]):
            return "CLK"
        inputs = [pin for pin in self.netlist.pins[name] if pin not in ("X", "Y")]
        if len(inputs) != 1:
            fail(f"clock tree cell {name} has inputs {inputs}")
        return inputs[0]

    def clock_of(self, flop):
        return self.clock_of_net(self.netlist.pins[flop]["CLK"][0], flop)

    def clock_of_cell(self, name):
        """Clock that a clock tree cell carries; a gate counts on its own output clock."""
        if is_gate(self.netlist.cells[name]):
            top = name.split(".")[0]
            upstream = self.clock_of_net(self.netlist.pins[name]["CLK"][0], name)
            if top in GATED_CLOCKS or upstream not in self.netlist.inputs:
                return GATED_CLOCKS.get(top, upstream)
            label = f"{top} gates"
            self.root_of[label] = upstream
            return label
        return self.clock_of_net(self.netlist.pins[name][self.clock_input(name)][0], name)

    def unit_masks(self, unit_of_anchor, bits):
        """Units whose registers, memories or ports each net's forward cone reaches."""
        cells = self.netlist.cells
        masks = {}
        top = bits[TOP_ROW]
        for net in self.netlist.outputs:
            masks[net] = top
        for net in list(self.sinks):
            if net in masks:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in masks and not expanded:
                    continue
                follow = []
                mask = top if current in self.netlist.outputs else 0
                for name, pin in self.sinks.get(current, []):
                    cell = cells[name]
                    if is_flop(cell) or is_macro(cell):
                        mask |= bits[unit_of_anchor(name)]
                    elif is_gate(cell) and pin != "CLK":
                        mask |= top
                    else:
                        follow.extend(self.out_nets.get(name, []))
                pending = [out for out in follow if out not in masks]
                if pending and not expanded:
                    masks[current] = 0
                    stack.append((current, True))
                    stack.extend((out, False) for out in pending)
                    continue
                for out in follow:
                    mask |= masks.get(out, 0)
                masks[current] = mask
        return masks


def unit_rows(power, design):
    rows = UNITS + [GATE_ROW, TOP_ROW, SHARED_ROW]
    bits = {row: 1 << index for index, row in enumerate(rows)}

    def by_name(name):
        head = name.split(".")[0] if "." in name else None
        if head in GATES:
            return GATE_ROW
        return head if head in UNITS else TOP_ROW

    masks = design.unit_masks(by_name, bits)
    units = {}
    for name, (cell, *_values) in power.items():
        if "." in name or is_flop(cell) or is_macro(cell) or is_gate(cell) or name not in design.netlist.cells:
            units[name] = by_name(name)
            continue
        mask = 0
        for net in design.out_nets.get(name, []):
            mask |= masks.get(net, 0)
        if mask == 0:
            units[name] = TOP_ROW
        elif mask & (mask - 1):
            units[name] = SHARED_ROW
        else:
            units[name] = rows[mask.bit_length() - 1]
    return rows, units


def kind_of(name, cell, design):
    if is_flop(cell):
        return "flop"
    if name in design.clock_tree:
        return "clock tree"
    if is_macro(cell):
        return "SRAM"
    if is_filler(cell):
        return "fill, tie"
    if is_buffer(cell):
        return "buffers"
    return "logic"


# register record of synthesis
def read_registers(path, power):
    sources = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            if fields[1] == "kept":
                sources[plain(fields[2])] = fields[0]
    flops = [name for name, row in power.items() if is_flop(row[0])]
    unmapped = [name for name in flops if name not in sources]
    if unmapped:
        fail(f"{len(unmapped)} flops map to no register group, first {unmapped[:3]}")
    return {name: sources[name] for name in flops}


def split_source(source):
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", source)
    return match.group(1), [int(index) for index in re.findall(r"\d+", match.group(2))]


# value-change dump of the workload
def read_vcd_header(stream, path, scope):
    variables = {}
    stack = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            path_name = ".".join(stack)
            if path_name == scope or path_name.startswith(scope + "."):
                local = path_name[len(scope) + 1:]
                name = (local + "." if local else "") + words[4]
                low, high = 0, int(words[2]) - 1
                if len(words) > 6 and words[5].startswith("["):
                    bounds = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    first = int(bounds.group(1))
                    second = int(bounds.group(2)) if bounds.group(2) is not None else first
                    low, high = min(first, second), max(first, second)
                variables[name] = (words[3], low, high)
        elif words[0] == "$enddefinitions":
            return variables
    fail(f"{path}: header does not end")


def locate(source, variables):
    base, indices = split_source(source)
    for kept in range(len(indices), -1, -1):
        name = base + "".join(f"[{index}]" for index in indices[:kept])
        if name not in variables:
            continue
        code, low, high = variables[name]
        rest = indices[kept:]
        if not rest and low == high:
            return code, 0
        if len(rest) == 1 and low <= rest[0] <= high:
            return code, rest[0] - low
    return None


def read_trace(path, scope, tracked):
    """Change times of each tracked key, and rising edges of the root clocks."""
    with open(need(path)) as stream:
        variables = read_vcd_header(stream, path, scope)
        clock_codes = {}
        for clock in ROOT_CLOCKS:
            if clock not in variables:
                fail(f"{path}: no {scope}.{clock}")
            clock_codes[variables[clock][0]] = clock
        watch = defaultdict(lambda: defaultdict(int))
        missing = []
        for key, sources in tracked.items():
            for source in sources:
                place = locate(source, variables)
                if place is None:
                    missing.append(source)
                    continue
                watch[place[0]][key] |= 1 << place[1]
        if missing:
            fail(f"{path}: {len(missing)} registers are not in the trace, first {missing[:3]}")
        watch = {code: list(keys.items()) for code, keys in watch.items()}
        values = {}
        changes = defaultdict(list)
        edges = {clock: [] for clock in ROOT_CLOCKS}
        time = None
        first = None
        translate = str.maketrans("xXzZ", "0000")
        for number, line in enumerate(stream):
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                if first is None:
                    first = time
                continue
            if head == "b":
                bits, _space, code = line[1:].rstrip("\n").partition(" ")
            elif head in "01xzXZ" and head:
                bits, code = head, line[1:].rstrip("\n")
            else:
                continue
            if code in clock_codes:
                if bits == "1" and values.get(code) == 0 and time != first:
                    edges[clock_codes[code]].append(time)
                values[code] = 1 if bits == "1" else 0
                continue
            keys = watch.get(code)
            if keys is None:
                continue
            value = int(bits.translate(translate), 2)
            old = values.get(code)
            values[code] = value
            if old is None or time == first:
                continue
            difference = old ^ value
            if difference:
                for key, mask in keys:
                    if difference & mask:
                        changes[key].append(time)
    if time is None:
        fail(f"{path}: no time steps")
    edges = {clock: np.array(times, dtype=np.int64) for clock, times in edges.items()}
    for clock, times in edges.items():
        if len(times) < 2:
            fail(f"{path}: {clock} does not toggle")
    return changes, edges, first, time


def loaded_cycles(times, edges):
    if not times:
        return np.zeros(0, dtype=np.int64)
    cycles = np.searchsorted(edges, np.array(times, dtype=np.int64), side="right")
    return np.unique(cycles[cycles > 0])


# reStructuredText
def table(header, rows, title):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if re.match(r"[-+\d.]+$", cell) else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    out = [title, "-" * len(title), "", rule, line(text[0]), rule]
    out += [line(row) for row in text[1:]]
    out += [rule, ""]
    return "\n".join(out)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power of the sign-off")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--registers", required=True, help="register record of synthesis")
    parser.add_argument("--vcd", required=True, help="workload trace of the RTL testbench")
    parser.add_argument("--scope", default="fmd_tb.dut")
    parser.add_argument("--top", default="fmd")
    arguments = parser.parse_args()

    for path in [arguments.power, arguments.report, arguments.netlist, arguments.registers, arguments.vcd,
                 *arguments.liberty]:
        need(path)
    power = read_power(arguments.power)
    figures = read_figures(arguments.report)
    directions = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist, arguments.top, directions)

    placed = set(netlist.cells)
    # filler and decap cells are physical only and not in the netlist
    only_power = [name for name, row in power.items()
                  if name not in placed and not re.match(r"sg13g2_(fill|decap)_", row[0])]
    only_netlist = [name for name in placed if name not in power]
    if only_power or only_netlist:
        fail(f"netlist and power table differ: {len(only_power)} instances only in the table "
             f"{only_power[:3]}, {len(only_netlist)} only in the netlist {only_netlist[:3]}")
    for name, (cell, *_values) in power.items():
        if name in placed and netlist.cells[name] != cell:
            fail(f"{name} is {cell} in the power table and {netlist.cells[name]} in the netlist")

    design = Design(netlist, directions)
    rows, units = unit_rows(power, design)

    # power by unit and kind
    sums = defaultdict(float)
    counts = defaultdict(int)
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = kind_of(name, cell, design)
        unit = units[name]
        counts[unit, kind] += 1
        if kind == "flop":
            sums[unit, "flop internal"] += internal
            sums[unit, "flop other"] += switching + leakage
        else:
            sums[unit, kind] += total

    total = sum(row[4] for row in power.values())
    checks = [("power_mw", total)]
    for key, kinds in REPORT_GROUPS.items():
        checks.append((key, sum(sums[unit, kind] for unit in rows for kind in kinds)))
    mismatched = []
    for key, watts in checks:
        stated = figures[key]
        if abs(watts * 1e3 - stated) > TOLERANCE * max(abs(stated), 1e-9):
            mismatched.append(f"{key} {watts * 1e3:.3f} mW against {stated:.3f} mW")
    if mismatched:
        fail("the instance table disagrees with report.json by more than 0.5%: " + ", ".join(mismatched))

    header_a = ["Unit", "Flops", *COLUMNS, "Total"]
    body_a = []

    def columns(line):
        return [mw(line[0] + line[1]), mw(line[0]), *[mw(value) for value in line[2:]], mw(sum(line))]

    for unit in rows:
        flops = counts[unit, "flop"]
        line = [sums[unit, kind] for kind in KINDS]
        if flops or any(line):
            body_a.append([unit, flops, *columns(line)])
    totals = [sum(sums[unit, kind] for unit in rows) for kind in KINDS]
    body_a.append(["total", sum(counts[unit, "flop"] for unit in rows), *columns(totals)])

    body_check = []
    for key, watts in checks:
        stated = figures[key]
        body_check.append([key.replace("_power_mw", "").replace("_mw", ""), f"{watts * 1e3:.3f}", f"{stated:.3f}",
                           f"{(watts * 1e3 - stated) / stated * 100:+.3f}"])

    # register groups
    sources = read_registers(arguments.registers, power)
    clocks = {name: design.clock_of(name) for name in sources}

    # clock tree by the clock it carries
    by_clock = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name in design.clock_tree:
        line = by_clock[design.clock_of_cell(name)]
        line[0] += 1
        line[3] += power[name][4]
    for name, clock in clocks.items():
        by_clock[clock][1] += 1
        by_clock[clock][4] += power[name][1]
    for name, cell in netlist.cells.items():
        if is_macro(cell):
            for pin, nets in netlist.pins[name].items():
                if pin.endswith("CLK") and nets:
                    by_clock[design.clock_of_net(nets[0], name)][2] += 1
    clock_order = ["clk_core", *GATED_CLOCKS.values(), "clk_fe", "clk_reg"]
    clock_order += sorted(set(by_clock) - set(clock_order))
    body_clock = [[clock, *by_clock[clock][:3], mw(by_clock[clock][3]), mw(by_clock[clock][4])]
                  for clock in clock_order if clock in by_clock]
    groups = defaultdict(list)
    entries = defaultdict(list)
    for name, source in sources.items():
        base, indices = split_source(source)
        groups[base].append(name)
        if len(indices) >= 2:
            entries[base, tuple(indices[:-1])].append(name)
    tracked = {}
    for (base, index), names in entries.items():
        tracked[base, index] = [sources[name] for name in names]
    for base, names in groups.items():
        if not any(key[0] == base for key in entries):
            tracked[base, ()] = [sources[name] for name in names]

    changes, edges, first, last = read_trace(arguments.vcd, arguments.scope, tracked)
    def describe(names, keys):
        group_clocks = sorted({clocks[name] for name in names})
        roots = {design.root_of[clock] for clock in group_clocks}
        if len(roots) != 1:
            return "/".join(group_clocks), None
        clock_edges = edges[roots.pop()]
        cycles = np.unique(np.concatenate([loaded_cycles(changes.get(key, []), clock_edges) for key in keys]))
        return "/".join(group_clocks), 100.0 * len(cycles) / len(clock_edges)

    body_b = []
    small = defaultdict(lambda: [0, 0, 0.0, 0.0])
    order = []
    for base, names in groups.items():
        internal = sum(power[name][1] for name in names)
        watts = sum(power[name][4] for name in names)
        if len(names) < MIN_FLOPS:
            unit = units[names[0]]
            small[unit][0] += 1
            small[unit][1] += len(names)
            small[unit][2] += watts
            small[unit][3] += internal
            continue
        keys = [key for key in tracked if key[0] == base]
        clock, share = describe(names, keys)
        lines = [[base, len(names), clock, mw(watts), mw(internal), "-" if share is None else f"{share:.2f}"]]
        parts = sorted((key for key in entries if key[0] == base), key=lambda key: key[1])
        for key in parts:
            part = entries[key]
            if len(part) < MIN_FLOPS:
                continue
            clock, share = describe(part, [key])
            label = base + "".join(f"[{index}]" for index in key[1])
            lines.append([label, len(part), clock, mw(sum(power[name][4] for name in part)),
                          mw(sum(power[name][1] for name in part)), "-" if share is None else f"{share:.2f}"])
        order.append((watts, base, lines))
    for _watts, _base, lines in sorted(order, key=lambda item: (-item[0], item[1])):
        body_b.extend(lines)
    for unit in rows:
        if unit in small:
            count, flops, watts, internal = small[unit]
            body_b.append([f"{unit}, {count} groups under {MIN_FLOPS} flops", flops, "", mw(watts), mw(internal), ""])

    # output
    period = {clock: np.median(np.diff(times)) for clock, times in edges.items()}
    print(table(["Report figure", "Instances (mW)", "Report (mW)", "Difference (%)"],
                body_check, "Agreement with the sign-off report"))
    print(table(header_a, body_a, "Power by unit and kind (mW)"))
    print("Flop internal power is part of the flop figure and includes the clock pin's, which the sign-off "
          "does not report apart. Buffers are those outside the clock tree (repair, hold and synthesis buffers).")
    print()
    print("Cells without a hierarchical name belong to the unit whose registers, memories or ports their "
          "output cone reaches, and to 'shared' where it reaches several. The top level holds the core reset "
          "synchronizer, gated_tick, the fill cells and the cones that end at output ports.")
    print()
    print(table(["Clock", "Tree cells", "Flops", "SRAM clock pins", "Tree (mW)", "Flop internal (mW)"],
                body_clock, "Clock tree by clock"))
    print("clk_chan and clk_demod are the outputs of u_gate_chan and u_gate_demod, whose cells count with them.")
    print()
    print(f"Trace from {first / 1e3:.1f} ns to {last / 1e3:.1f} ns: "
          + ", ".join(f"{len(edges[clock])} cycles of {clock} ({period[clock] / 1e3:.2f} ns)" for clock in ROOT_CLOCKS)
          + ". New value is the share of those cycles in which any bit of the group changes; clk_chan and "
          + "clk_demod count in cycles of clk_core.")
    print()
    print(table(["Register group", "Flops", "Clock", "Power (mW)", "Internal (mW)", "New value (%)"], body_b,
                "Register groups by power"))


if __name__ == "__main__":
    main()
