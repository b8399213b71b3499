#!/usr/bin/env python3
"""Sign-off power of a level by unit, cell class, threshold voltage and drive strength."""

import functools
import json
import math
import os
import re
import sys

# units of the tile
OPERANDS = "operand registers (T1)"
ROTATION = "rotation path (T1 to M2)"
MULTIPLIERS = "multipliers (to M1)"
PRODUCT_SUM = "product sum (M1 to M2)"
ALIGNMENT = "alignment (to R and S)"
ACCUMULATORS = "accumulator file and read port"
ADDERS = "adders and drain rounding (to D)"
SIGN_COUNT = "sign count (L)"
STAGE_CONTROL = "stall and stage valid bits"
FEEDTHROUGH_A = "feedthroughs, operand A"
FEEDTHROUGH_B = "feedthroughs, operand B"
FEEDTHROUGH_RESULT = "feedthroughs, results"

# units of the top
SEQUENCER = "sequencer and P's control fields"
PORT_A = "port register P, operand A"
PORT_B = "port register P, operand B"
STRIP_A = "operand strip, A (P to row 0)"
STRIP_B = "operand strip, B (P to row 0)"
CHANNELS = "feedthroughs between tiles"
BUS = "bus registers"
RESULT = "result register Q"
EXPONENT = "block-exponent loop"

# units of both
SCAN_RESET = "scan and reset"
CLOCK_TREE = "clock tree"
OTHER = "other (drives no endpoint)"

# Registers by name, without the bit index and the cell-type suffix, with
# the unit of the register and, where it differs, the unit that the logic in
# front of it belongs to. Every register must match exactly one row.
REGISTERS = {
    "cbfp_tile": [
        (r"t1_(a|b)_(real|imag)|t1_negate_(by_real|imag_imag|real_imag)|t1_conjugate|t1_exp|t1_acc",
         OPERANDS, None),
        (r"t1_rotate|t1_rotated_(real|imag)|t1_swap|t1_negate_rotated_(real|imag)|m1_rotate|m1_rotated_(real|imag)",
         ROTATION, None),
        (r"m1_(real|imag)_(real|imag)_(sum|carry)|m1_exp|m1_acc", MULTIPLIERS, None),
        (r"m2_product_(real|imag)|m2_exp|m2_frame_minus_exp|m2_offset|m2_acc", PRODUCT_SUM, None),
        (r"r_product_(real|imag)|r_product_amount|r_stored_amount|r_exp|r_acc|r_empty",
         ALIGNMENT, None),
        (r"s_(stored|product)_(real|imag)|s_round_up|s_overflow|s_sign|s_frame|s_acc",
         ALIGNMENT, None),
        # The read multiplexer is the only logic in front of r_stored.
        (r"r_stored", ACCUMULATORS, None),
        # The write data comes straight from the adders.
        (r"accumulators/entry\[\d+\]\.stored_(mantissa|frame)", ACCUMULATORS, ADDERS),
        (r"d_sum_(real|imag)", ADDERS, None),
        (r"lane_count", SIGN_COUNT, None),
        (r"hold|(t1|m1|m2|r)_(update|drain)|(s|d)_update", STAGE_CONTROL, None),
    ],
    "cbfp_array": [
        (r"sequencer/g_column\[\d\]\.a_data", PORT_A, None),
        (r"sequencer/g_column\[\d\]\.b_data", PORT_B, None),
        (r"sequencer/(issue_\w+|history_\w+|hazard|hold|stall_first|op_ready|port_valid|port_issue"
         r"|clear_pending|count_issue)", SEQUENCER, None),
        (r"(ahb|handshake|registers)/.*", BUS, None),
        (r"result/.*", RESULT, None),
        (r"(exponent|tracking)/.*", EXPONENT, None),
        (r"compute_reset(_fabric)?/.*", SCAN_RESET, None),
    ],
}

# Output ports and the tiles' input pins by name, with the unit of the path
# that ends there: name pattern, first and last bit (None for all), unit.
# The tiles' pins are named instance/pin.
ENDPOINTS = {
    "cbfp_tile": [
        (r"lane_count", None, None, SIGN_COUNT),
        (r"lane_sat", None, None, ADDERS),
        (r"south_res", 0, 31, ADDERS),
        (r"south_res", 32, 127, FEEDTHROUGH_RESULT),
        (r"north_a", None, None, FEEDTHROUGH_A),
        (r"north_b", None, None, FEEDTHROUGH_B),
        (r"scan_out", None, None, SCAN_RESET),
    ],
    "cbfp_array": [
        (r"op_ready", None, None, SEQUENCER),
        (r"res_valid|res_exp|res_data", None, None, RESULT),
        (r"hrdata|hreadyout|hresp", None, None, BUS),
        (r"scan_out", None, None, SCAN_RESET),
        (r"g_column\[\d\]\.g_row\[0\]\.tile/south_a", None, None, STRIP_A),
        (r"g_column\[\d\]\.g_row\[0\]\.tile/south_b", None, None, STRIP_B),
        (r"g_column\[\d\]\.g_row\[[123]\]\.tile/south_(a|b)", None, None, CHANNELS),
        (r"g_column\[\d\]\.g_row\[\d\]\.tile/north_res", None, None, CHANNELS),
        (r"g_column\[\d\]\.g_row\[\d\]\.tile/ctl_(valid|code|acc|exp|stall)", None, None, SEQUENCER),
        (r"g_column\[\d\]\.g_row\[\d\]\.tile/ctl_(empty|shift|result_exp)", None, None, EXPONENT),
        (r"g_column\[\d\]\.g_row\[\d\]\.tile/(rst_n|scan_en|scan_in)", None, None, SCAN_RESET),
    ],
}

CLOCK_PORTS = {"cbfp_tile": ["clk"], "cbfp_array": ["clk", "hclk"]}

# standard cell pins
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E", "ENA", "SE", "SI", "CLK"}
SCAN_PINS = {"SI", "SE"}

PHYSICAL_FAMILIES = {"FILLER", "DECAP", "TAPCELL"}
TIE_FAMILIES = {"TIEHI", "TIELO"}
CLOCK_BUFFER_FAMILIES = {"BUF", "INV", "CKINVDC", "HB1", "HB2", "HB3", "HB4"}
MASTER = re.compile(r"([A-Z0-9]+)(x(?:p?\d+)(?:p\d+)?f?)?_ASAP7_75t_(R|L|SL)")

CLASSES = ["flops", "clock gates", "clock buffers and inverters", "combinational",
           "tie cells", "fill, decap and tap", "tiles"]

# sign-off's power groups and the cell classes that make them up
GROUPS = {
    "sequential_power_mw": ["flops"],
    "clock_power_mw": ["clock gates", "clock buffers and inverters"],
    "combinational_power_mw": ["combinational", "tie cells"],
}

TOLERANCE = 0.005


def fail(message):
    raise SystemExit(f"power_breakdown: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as file:
        return file.read()


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<range>\[\d+(:\d+)?\])
  | (?P<constant>\d+'[bhd][0-9a-fA-FxzXZ_]+)
  | (?P<mark>[(){},.;=])
""", re.VERBOSE)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space":
            line += value.count("\n")
        elif kind == "range":
            yield "range", value, line
        else:
            yield kind, value, line
        position = match.end()


def statements(path):
    statement = []
    for kind, value, line in tokens(read_text(path), path):
        if kind == "mark" and value == ";":
            yield statement
            statement = []
        elif kind == "name" and value == "endmodule":
            if statement:
                fail(f"{path}:{line}: statement left open before endmodule")
            return
        else:
            statement.append((kind, value, line))
    fail(f"{path}: no endmodule")


def bits(name, bus_range):
    if bus_range is None:
        return [name]
    high, low = (int(value) for value in bus_range.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_directions = {}
        self.port_widths = {}
        self.cells = {}
        self.alias = {}
        for statement in statements(path):
            self.add(statement)
        if self.module is None:
            fail(f"{path}: no module")

    def net(self, statement, index):
        kind, value, line = statement[index]
        if kind == "escaped":
            return value, index + 1
        if kind == "name":
            if index + 1 < len(statement) and statement[index + 1][0] == "range":
                return value + statement[index + 1][1], index + 2
            return value, index + 1
        if kind == "constant":
            return None, index + 1
        fail(f"{self.path}:{line}: expected a net, found {value!r}")

    def add(self, statement):
        if not statement:
            return
        first, line = statement[0][1], statement[0][2]
        if first == "module":
            self.module = statement[1][1]
        elif first in ("input", "output", "inout", "wire"):
            bus_range = None
            names = statement[1:]
            if names and names[0][0] == "range":
                bus_range = names[0][1]
                names = names[1:]
            for kind, value, name_line in names:
                if kind == "mark" and value == ",":
                    continue
                if kind not in ("name", "escaped"):
                    fail(f"{self.path}:{name_line}: unexpected {value!r} in a declaration")
                if first != "wire":
                    self.port_directions[value] = first
                    self.port_widths[value] = len(bits(value, bus_range))
                    for bit in bits(value, bus_range):
                        self.ports[bit] = first
        elif first == "assign":
            left, index = self.net(statement, 1)
            if statement[index][1] != "=":
                fail(f"{self.path}:{line}: unparsed assign")
            right, index = self.net(statement, index + 1)
            if index != len(statement) or left is None:
                fail(f"{self.path}:{line}: unparsed assign")
            self.alias[left] = right
        else:
            self.add_cell(statement)

    def add_cell(self, statement):
        line = statement[0][2]
        if len(statement) < 4 or statement[0][0] != "name" or statement[2][1] != "(":
            fail(f"{self.path}:{line}: unparsed statement")
        master = statement[0][1]
        name = statement[1][1]
        pins = {}
        index = 3
        while statement[index][1] != ")":
            if statement[index][1] == ",":
                index += 1
                continue
            if statement[index][1] != "." or statement[index + 2][1] != "(":
                fail(f"{self.path}:{statement[index][2]}: unparsed connection of {name}")
            pin = statement[index + 1][1]
            index += 3
            nets = []
            if statement[index][1] == "{":
                index += 1
                while statement[index][1] != "}":
                    if statement[index][1] == ",":
                        index += 1
                        continue
                    net, index = self.net(statement, index)
                    nets.append(net)
                index += 1
            elif statement[index][1] != ")":
                net, index = self.net(statement, index)
                nets.append(net)
            if statement[index][1] != ")":
                fail(f"{self.path}:{statement[index][2]}: unparsed connection of {name}")
            pins[pin] = nets
            index += 1
        if index != len(statement) - 1:
            fail(f"{self.path}:{line}: unparsed end of {name}")
        if name in self.cells:
            fail(f"{self.path}:{line}: {name} declared twice")
        self.cells[name] = (master, pins)

    def canonical(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                fail(f"{self.path}: assign loop at {net}")
        return net


# Power report

def read_instances(path):
    rows = {}
    lines = read_text(path).split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: unexpected header {lines[0]!r}")
    if lines[-1] != "":
        fail(f"{path}: last line is cut off")
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unreadable power figure")
        internal, switching, leakage, total = values
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            fail(f"{path}:{number}: parts do not add up to the total")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    report = json.loads(read_text(path))
    try:
        return report["top"], report["figures"]
    except KeyError as missing:
        fail(f"{path}: no {missing}")


# Classification

def master_parts(master):
    match = MASTER.fullmatch(master)
    if not match:
        return None
    return match.group(1), match.group(2) or "", match.group(3)


@functools.lru_cache(maxsize=None)
def register_unit(level, name):
    base = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
    found = [(unit, fan_in or unit) for pattern, unit, fan_in in REGISTERS[level]
             if re.fullmatch(pattern, base)]
    if len(found) != 1:
        fail(f"register {name} matches {len(found)} rows of the {level} table")
    return found[0]


def endpoint_unit(level, name):
    match = re.fullmatch(r"(.+?)(\[(\d+)\])?", name)
    base, bit = match.group(1), match.group(3)
    found = [unit for pattern, first, last, unit in ENDPOINTS[level]
             if re.fullmatch(pattern, base)
             and (first is None or (bit is not None and first <= int(bit) <= last))]
    if len(found) != 1:
        fail(f"endpoint {name} matches {len(found)} rows of the {level} table")
    return found[0]


class Level:
    def __init__(self, folder, netlist, macros):
        self.folder = folder
        self.top, self.figures = read_figures(folder)
        if self.top not in REGISTERS:
            fail(f"{folder}: no unit table for {self.top}")
        self.netlist = netlist
        if self.netlist.module != self.top:
            fail(f"{folder}: netlist is of {self.netlist.module}, report of {self.top}")
        self.power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.macros = macros
        self.match_instances()
        self.connect()
        self.find_clock_tree()
        self.assign_units()

    def match_instances(self):
        for name, (master, *_) in self.power.items():
            parts = master_parts(master)
            if name in self.netlist.cells:
                if self.netlist.cells[name][0] != master:
                    fail(f"{name} is {master} in instances.tsv and "
                         f"{self.netlist.cells[name][0]} in the netlist")
            elif not (parts and parts[0] in PHYSICAL_FAMILIES):
                fail(f"{name} ({master}) is in instances.tsv but not in the netlist")
            elif any(self.power[name][1:]):
                fail(f"{name} ({master}) has power but no connections")
        for name in self.netlist.cells:
            if name not in self.power:
                fail(f"{name} is in the netlist but not in instances.tsv")

    def pin_direction(self, name, master, pin):
        if master in self.macros:
            if pin not in self.macros[master].port_directions:
                fail(f"{name}: {master} has no port {pin}")
            return self.macros[master].port_directions[pin]
        if pin in OUTPUT_PINS:
            return "output"
        if pin in INPUT_PINS:
            return "input"
        fail(f"{name} ({master}): unknown pin {pin}")

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.netlist.cells.items():
            if master not in self.macros and master_parts(master) is None:
                fail(f"{name}: {master} is neither a kit cell nor a level given")
            for pin, nets in pins.items():
                direction = self.pin_direction(name, master, pin)
                if master in self.macros and self.macros[master].port_widths[pin] != len(nets):
                    fail(f"{name}/{pin}: {len(nets)} nets on a port of "
                         f"{self.macros[master].port_widths[pin]} bits")
                bus = master in self.macros and f"{pin}[0]" in self.macros[master].ports
                for position, net in enumerate(nets):
                    if net is None:
                        continue
                    net = self.netlist.canonical(net)
                    terminal = (name, f"{pin}[{len(nets) - 1 - position}]" if bus else pin)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(terminal)
                    else:
                        self.loads.setdefault(net, []).append(terminal)
        self.outputs = {}
        for bit, direction in self.netlist.ports.items():
            net = self.netlist.canonical(bit)
            if direction == "output":
                self.outputs.setdefault(net, []).append(bit)
            else:
                self.drivers.setdefault(net, []).append(("port", bit))

        for net, loads in self.loads.items():
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                fail(f"net {net} has {len(drivers)} drivers and {len(loads)} loads")

    def family(self, name):
        master = self.netlist.cells[name][0]
        if master in self.macros:
            return "tile"
        return master_parts(master)[0]

    def output_nets(self, name):
        master, pins = self.netlist.cells[name]
        return [self.netlist.canonical(net) for pin, nets in pins.items()
                if self.pin_direction(name, master, pin) == "output"
                for net in nets if net is not None]

    def is_flop(self, name):
        pins = self.netlist.cells[name][1]
        return "CLK" in pins and ("QN" in pins or "Q" in pins)

    def is_clock_gate(self, name):
        return "GCLK" in self.netlist.cells[name][1]

    def find_clock_tree(self):
        self.clock_cells = set()
        for port in CLOCK_PORTS[self.top]:
            if self.netlist.ports.get(port) != "input":
                fail(f"{self.top} has no clock input {port}")
        waiting = [self.netlist.canonical(port) for port in CLOCK_PORTS[self.top]]
        while waiting:
            net = waiting.pop()
            for name, pin in self.loads.get(net, []):
                family = self.family(name)
                if family == "tile" and pin == "clk":
                    continue
                if (self.is_flop(name) or self.is_clock_gate(name)) and pin == "CLK":
                    if self.is_clock_gate(name) and name not in self.clock_cells:
                        self.clock_cells.add(name)
                        waiting.extend(self.output_nets(name))
                    continue
                if family in CLOCK_BUFFER_FAMILIES:
                    if name not in self.clock_cells:
                        self.clock_cells.add(name)
                        waiting.extend(self.output_nets(name))
                    continue
                fail(f"clock net {net} reaches {name}/{pin}, neither a clock pin nor a buffer")

    def gated_unit(self, gate):
        # A gate's enable logic goes with the registers that it clocks, by majority.
        counts = {}
        waiting = self.output_nets(gate)
        while waiting:
            net = waiting.pop()
            for name, pin in self.loads.get(net, []):
                if name in self.clock_cells:
                    waiting.extend(self.output_nets(name))
                elif self.is_flop(name) and pin == "CLK":
                    unit = register_unit(self.top, name)[0]
                    counts[unit] = counts.get(unit, 0) + 1
        if not counts:
            fail(f"clock gate {gate} clocks no register")
        return self.majority(counts)

    def endpoint(self, name, pin):
        if self.is_flop(name):
            if pin in SCAN_PINS:
                return SCAN_RESET
            if pin == "D":
                return register_unit(self.top, name)[1]
            fail(f"data logic drives {name}/{pin}")
        if self.is_clock_gate(name):
            if pin in SCAN_PINS:
                return SCAN_RESET
            if pin == "ENA":
                return self.gated_units.setdefault(name, self.gated_unit(name))
            fail(f"data logic drives {name}/{pin}")
        if self.family(name) == "tile":
            return endpoint_unit(self.top, f"{name}/{pin}")
        if name in self.clock_cells:
            fail(f"data logic drives the clock tree at {name}/{pin}")
        return None

    def assign_units(self):
        # A cell that reaches registers or ports of several units goes to the
        # unit with the most of them, and the report counts these cells.
        self.gated_units = {}
        self.unit = {}
        self.shared = set()
        for name in self.netlist.cells:
            if self.is_flop(name):
                self.unit[name] = register_unit(self.top, name)[0]
            elif name in self.clock_cells:
                self.unit[name] = CLOCK_TREE
        logic = [name for name in self.netlist.cells
                 if name not in self.unit and self.family(name) != "tile"]

        following = {}
        direct = {}
        endpoint_units = {}
        for name in logic:
            loads = []
            ends = set()
            for net in self.output_nets(name):
                for bit in self.outputs.get(net, []):
                    ends.add(("port", bit))
                    endpoint_units[("port", bit)] = endpoint_unit(self.top, bit)
                for load, pin in self.loads.get(net, []):
                    unit = self.endpoint(load, pin)
                    if unit is None:
                        loads.append(load)
                    else:
                        ends.add((load, pin))
                        endpoint_units[(load, pin)] = unit
            following[name] = loads
            direct[name] = ends

        # forward cones, depth first
        reached = {}
        open_cells = set()
        for start in logic:
            if start in reached:
                continue
            stack = [(start, iter(following[start]))]
            open_cells.add(start)
            while stack:
                name, loads = stack[-1]
                for load in loads:
                    if load in reached:
                        continue
                    if load in open_cells:
                        fail(f"combinational loop through {name} and {load}")
                    open_cells.add(load)
                    stack.append((load, iter(following[load])))
                    break
                else:
                    stack.pop()
                    open_cells.discard(name)
                    ends = set(direct[name])
                    for load in following[name]:
                        ends |= reached[load]
                    reached[name] = frozenset(ends)

        for name in logic:
            counts = {}
            for end in reached[name]:
                unit = endpoint_units[end]
                counts[unit] = counts.get(unit, 0) + 1
            if not counts:
                self.unit[name] = OTHER
                continue
            if len(counts) > 1:
                self.shared.add(name)
            self.unit[name] = self.majority(counts)

    def majority(self, counts):
        order = [row[1] for row in REGISTERS[self.top]] + [row[3] for row in ENDPOINTS[self.top]]
        rank = {unit: order.index(unit) if unit in order else len(order) for unit in counts}
        return max(counts, key=lambda unit: (counts[unit], -rank[unit]))

    def cell_class(self, name, master):
        parts = master_parts(master)
        if master in self.macros:
            return "tiles"
        if parts[0] in PHYSICAL_FAMILIES:
            return "fill, decap and tap"
        if self.is_flop(name):
            return "flops"
        if self.is_clock_gate(name):
            return "clock gates"
        if name in self.clock_cells:
            return "clock buffers and inverters"
        if parts[0] in TIE_FAMILIES:
            return "tie cells"
        return "combinational"

    def total_mw(self):
        return sum(sum(values[1:]) for values in self.power.values()) * 1e3

    def reported_mw(self):
        try:
            return self.figures["power_mw"] - self.figures["macro_power_mw"]
        except KeyError as missing:
            fail(f"{self.folder}/report.json: no figure {missing}")


# Tables

def table(headings, rows):
    cells = [headings] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(
            text.rjust(width) if re.fullmatch(r"[0-9.,]+", text) else text.ljust(width)
            for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def sums(level, key):
    groups = {}
    for name, (master, internal, switching, leakage) in level.power.items():
        group = key(name, master)
        if group is None:
            continue
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
    return groups


def power_rows(groups, total_mw, order=None):
    names = order or sorted(groups, key=lambda group: -sum(groups[group][1:]))
    rows = []
    for group in names:
        if group not in groups:
            continue
        count, internal, switching, leakage = groups[group]
        power = internal + switching + leakage
        rows.append([group, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}",
                     f"{power:.3f}", f"{100 * power / total_mw:.1f}"])
    count = sum(groups[group][0] for group in names if group in groups)
    parts = [sum(groups[group][column] for group in names if group in groups) for column in (1, 2, 3)]
    rows.append(["total", f"{count:,}", f"{parts[0]:.3f}", f"{parts[1]:.3f}", f"{parts[2]:.4f}",
                 f"{sum(parts):.3f}", f"{100 * sum(parts) / total_mw:.1f}"])
    return rows


def power_table(title, groups, total_mw, order=None):
    headings = [title, "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"]
    return table(headings, power_rows(groups, total_mw, order))


def drive_value(drive):
    if not drive:
        fail("a combinational cell without a drive strength")
    text = drive[1:].rstrip("f")
    if text.startswith("p"):
        text = "0" + text
    return float(text.replace("p", "."))


def report(level):
    total = level.total_mw()
    reported = level.reported_mw()
    apart = abs(total - reported) / reported
    if apart > TOLERANCE:
        fail(f"{level.folder}: instances add up to {total:.4f} mW, report.json gives "
             f"{reported:.4f} mW ({100 * apart:.2f}% apart)")

    title = f"{level.top} ({os.path.basename(os.path.normpath(level.folder))})"
    print(title)
    print("-" * len(title))
    print()
    what = "power_mw" if level.figures.get("macro_power_mw", 0) == 0 else "power_mw - macro_power_mw"
    print(f"The instances add up to {total:.4f} mW, and report.json gives {reported:.4f} mW "
          f"({what}), {100 * apart:.3f}% apart.")
    shared_mw = sum(sum(level.power[name][1:]) for name in level.shared) * 1e3
    print(f"{len(level.shared):,} cells ({shared_mw:.3f} mW) reach endpoints of more than one unit "
          f"and are counted in the unit with the most.")
    print()

    units = sums(level, lambda name, master: level.unit.get(name))
    print(power_table("Unit", units, total))
    print()

    classes = sums(level, level.cell_class)
    print(power_table("Cell class", classes, total, CLASSES))
    print()

    rows = []
    for figure, members in GROUPS.items():
        if figure not in level.figures:
            fail(f"{level.folder}/report.json: no figure {figure}")
        summed = sum(sum(classes[member][1:]) for member in members if member in classes)
        if abs(summed - level.figures[figure]) > TOLERANCE * reported:
            fail(f"{level.folder}: {', '.join(members)} add up to {summed:.4f} mW, "
                 f"report.json's {figure} is {level.figures[figure]:.4f} mW")
        rows.append([figure, f"{level.figures[figure]:.3f}", ", ".join(members), f"{summed:.3f}"])
    print(table(["Sign-off figure", "mW", "Cell classes", "mW"], rows))
    print()

    def combinational(name, master):
        return level.cell_class(name, master) == "combinational"

    threshold = sums(level, lambda name, master: (
        {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}[master_parts(master)[2]]
        if combinational(name, master) else None))
    print(power_table("Combinational, by threshold", threshold, total,
                      ["RVT (_R)", "LVT (_L)", "SLVT (_SL)"]))
    print()

    drive = sums(level, lambda name, master: (
        master_parts(master)[1] if combinational(name, master) else None))
    print(power_table("Combinational, by drive", drive, total, sorted(drive, key=drive_value)))
    print()

    tree = sums(level, lambda name, master: master if name in level.clock_cells else None)
    print(power_table("Clock tree, by cell", tree, total))
    print()
    return units


def array_report(tile, top, tile_units, top_units):
    count = sum(1 for master, _ in top.netlist.cells.values() if master == tile.top)
    total = top.figures["power_mw"]
    rows = [(unit, f"{tile.top} x {count}", count * sum(values[1:]))
            for unit, values in tile_units.items()]
    rows += [(unit, top.top, sum(values[1:])) for unit, values in top_units.items()]
    rows.sort(key=lambda row: -row[2])
    summed = sum(row[2] for row in rows)
    if abs(summed - total) > TOLERANCE * total:
        fail(f"{count} tiles and the top add up to {summed:.3f} mW, report.json gives {total:.3f} mW")

    title = f"{top.top} with its {count} tiles"
    print(title)
    print("-" * len(title))
    print()
    lines = [[unit, level, f"{power:.2f}", f"{100 * power / total:.1f}"] for unit, level, power in rows]
    lines.append(["total", "", f"{summed:.2f}", f"{100 * summed / total:.1f}"])
    print(table(["Unit", "Level", "mW", "Share %"], lines))
    print()


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: power_breakdown.py SIGNOFF_FOLDER...")
    folders = sys.argv[1:]
    tops = {folder: read_figures(folder)[0] for folder in folders}

    netlists = {folder: Netlist(os.path.join(folder, "layout", "final.v")) for folder in folders}

    # A top's tiles are read from the tile's own folder, which must be given.
    tiles = {tops[folder]: netlists[folder] for folder in folders if tops[folder] == "cbfp_tile"}
    levels = []
    for folder in folders:
        macros = {name: netlist for name, netlist in tiles.items() if name != tops[folder]}
        level = Level(folder, netlists[folder], macros)
        levels.append((level, report(level)))

    # the array's own ranking, when a tile and a top built on it are both given
    for tile, tile_units in levels:
        for top, top_units in levels:
            if tile.top in top.macros:
                array_report(tile, top, tile_units, top_units)


if __name__ == "__main__":
    main()
