import argparse
import bisect
import gzip
import hashlib
import heapq
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("SS", "FF")
FLAVOURS = ("R", "L", "SL")
KIT_FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_PINS = {"SE", "SI"}
KINDS = ("clock", "reset", "enable", "scan", "data")
WORST_ROWS = 20
TOTAL_TOLERANCE = 0.002  # share of a net's total capacitance
CONSTRAINT_ARCS = ("setup", "hold", "recovery", "removal", "skew", "min_pulse", "minimum_period",
                   "nochange", "non_seq", "max_clock_tree_path", "min_clock_tree_path")


class Unusable(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"no file {path}")
    try:
        if path.suffix == ".gz":
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise Unusable(f"{where}: not a list of numbers: {text[:60]}")


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'(?P<skip>(?:\s|\\[ \t]*\r?\n|/\*.*?\*/)+)|(?P<string>"(?:[^"\\]|\\.)*")|(?P<punct>[(){}:;,])'
    r'|(?P<word>(?:[^\s(){}:;,"\\/]|/(?!\*))+)|(?P<bad>.)', re.S)
CELL_START = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*\{', re.M)


class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyText:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.lines = [match.start() for match in re.finditer(r"\n", text)]

    def where(self, offset):
        return f"{self.path}:{bisect.bisect_left(self.lines, offset) + 1}"

    def tokens(self, start, end):
        found = []
        for match in LIBERTY_TOKEN.finditer(self.text, start, end):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                raise Unusable(f"{self.where(match.start())}: unparsed Liberty text {match.group()!r}")
            value = match.group()
            if kind == "string":
                value = value[1:-1]
            found.append((kind, value, match.start()))
        return found

    def parse(self, start, end, outer):
        tokens = self.tokens(start, end)
        stack = [outer]
        position = 0
        count = len(tokens)

        def expect(index, text):
            if index >= count or tokens[index][0] != "punct" or tokens[index][1] != text:
                offset = tokens[index][2] if index < count else end
                raise Unusable(f"{self.where(offset)}: unparsed Liberty line, expected '{text}'")

        while position < count:
            kind, value, offset = tokens[position]
            if kind == "punct" and value == "}":
                if len(stack) == 1:
                    return True, count - position - 1
                stack.pop()
                position += 1
                if position < count and tokens[position][1] == ";" and tokens[position][0] == "punct":
                    position += 1
                continue
            if kind != "word":
                raise Unusable(f"{self.where(offset)}: unparsed Liberty line at {value!r}")
            if position + 1 >= count:
                raise Unusable(f"{self.where(offset)}: Liberty ends inside a statement")
            follow = tokens[position + 1]
            if follow[1] == ":" and follow[0] == "punct":
                if position + 3 >= count or tokens[position + 2][0] not in ("word", "string"):
                    raise Unusable(f"{self.where(offset)}: unparsed Liberty attribute {value}")
                stack[-1].attributes[value] = tokens[position + 2][1]
                position += 3
                # The kit leaves the semicolon off some lines (area), which
                # is taken where the next statement plainly starts.
                if tokens[position][1] == ";" and tokens[position][0] == "punct":
                    position += 1
                elif not (tokens[position][1] == "}" or position + 1 < count and tokens[position + 1][1] in (":", "(")):
                    raise Unusable(f"{self.where(tokens[position][2])}: unparsed Liberty line after {value}")
                continue
            expect(position + 1, "(")
            index = position + 2
            args = []
            while index < count and not (tokens[index][0] == "punct" and tokens[index][1] == ")"):
                if tokens[index][0] in ("word", "string"):
                    args.append(tokens[index][1])
                elif tokens[index][1] != ",":
                    raise Unusable(f"{self.where(tokens[index][2])}: unparsed Liberty arguments of {value}")
                index += 1
            expect(index, ")")
            index += 1
            if index < count and tokens[index][0] == "punct" and tokens[index][1] == "{":
                group = Group(value, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = index + 1
                continue
            stack[-1].complex[value].append(args)
            position = index
            if position < count and tokens[position][0] == "punct" and tokens[position][1] == ";":
                position += 1
        if len(stack) > 1:
            raise Unusable(f"{self.where(end)}: Liberty ends inside group {stack[-1].kind}")
        return False, 0


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0] if group.args else "scalar")
        variables = []
        indexes = {}
        if template is not None:
            variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2, 3)]
            variables = [variable for variable in variables if variable]
            for axis in (1, 2):
                if template.complex.get(f"index_{axis}"):
                    indexes[axis] = numbers(",".join(template.complex[f"index_{axis}"][0]), where)
        elif group.args and group.args[0] != "scalar":
            raise Unusable(f"{where}: table template {group.args[0]} is not defined")
        for axis in (1, 2):
            if group.complex.get(f"index_{axis}"):
                indexes[axis] = numbers(",".join(group.complex[f"index_{axis}"][0]), where)
        if not group.complex.get("values"):
            raise Unusable(f"{where}: table {group.kind} has no values")
        rows = [numbers(row, where) for row in group.complex["values"][0]]
        self.load_axis = None
        self.slew_axis = None
        for axis, variable in enumerate(variables, 1):
            if variable == "total_output_net_capacitance":
                self.load_axis = axis
            elif variable in ("input_net_transition", "input_transition_time"):
                self.slew_axis = axis
        if self.load_axis is None:
            raise Unusable(f"{where}: table {group.kind} has no load axis")
        self.loads = indexes.get(self.load_axis)
        self.slews = indexes.get(self.slew_axis, [0.0]) if self.slew_axis else [0.0]
        if not self.loads:
            raise Unusable(f"{where}: table {group.kind} has no load index")
        if self.slew_axis is None:
            curves = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        elif self.load_axis == 2:
            curves = rows
        else:
            curves = [[row[column] for row in rows] for column in range(len(rows[0]))]
        for curve in curves:
            if len(curve) != len(self.loads):
                raise Unusable(f"{where}: table {group.kind} does not match its load index")
        if len(curves) != len(self.slews):
            raise Unusable(f"{where}: table {group.kind} does not match its slew index")
        self.curves = curves  # one curve against load for each input slew

    def fastest_at(self, load):
        # The smallest input slew of the table gives the fastest edge.
        curve = self.curves[0]
        loads = self.loads
        if len(loads) == 1:
            return curve[0]
        index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
        low, high = loads[index - 1], loads[index]
        return curve[index - 1] + (curve[index] - curve[index - 1]) * (load - low) / (high - low)

    def steepest(self):
        curve = self.curves[0]
        slope = 0.0
        for index in range(1, len(self.loads)):
            slope = max(slope, (curve[index] - curve[index - 1]) / (self.loads[index] - self.loads[index - 1]))
        return slope


class Pin:
    __slots__ = ("name", "library", "direction", "capacitance", "clock", "gate_clock", "gate_enable", "arcs")

    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.direction = None
        self.capacitance = None
        self.clock = False
        self.gate_clock = False
        self.gate_enable = False
        self.arcs = []  # (related pins, {table kind: Table})


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.buses = {}
        self.sequential = False
        self.gating = False
        self.reset_pins = set()

    def flavour(self):
        found = KIT_FLAVOUR.search(self.name)
        return found.group(1) if found else None


class Library:
    def __init__(self, path, header, templates, types):
        self.path = path
        self.voltage = float(header.attributes.get("nom_voltage", "nan"))
        unit = header.attributes.get("time_unit", "1ns").strip().lower()
        self.time_scale = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}.get(unit)
        if self.time_scale is None:
            raise Unusable(f"{path}: time unit {unit} is not handled")
        loads = header.complex.get("capacitive_load_unit")
        self.cap_scale = 1.0
        if loads:
            value, unit = float(loads[0][0]), loads[0][1].lower()
            self.cap_scale = value * {"ff": 1.0, "pf": 1000.0}.get(unit, float("nan"))
            if math.isnan(self.cap_scale):
                raise Unusable(f"{path}: capacitive load unit {unit} is not handled")
        low = float(header.attributes.get("slew_lower_threshold_pct_rise", "20")) / 100.0
        high = float(header.attributes.get("slew_upper_threshold_pct_rise", "80")) / 100.0
        self.slew_share = high - low
        self.rise_swing = float(header.attributes.get("output_threshold_pct_rise", "50")) / 100.0
        self.fall_swing = 1.0 - float(header.attributes.get("output_threshold_pct_fall", "50")) / 100.0
        self.templates = templates
        self.types = types


def pin_capacitance(group, library, where):
    values = []
    for name in ("capacitance", "rise_capacitance", "fall_capacitance"):
        if name in group.attributes:
            try:
                values.append(float(group.attributes[name]))
            except ValueError:
                raise Unusable(f"{where}: {name} of pin {group.args} is not a number")
    for name in ("rise_capacitance_range", "fall_capacitance_range"):
        for args in group.complex.get(name, []):
            values.extend(numbers(",".join(args), where))
    if not values:
        return None
    return min(values) * library.cap_scale


def read_pin(group, library, cell, where):
    for name in group.args:
        pin = cell.pins.setdefault(name, Pin(name, library))
        pin.direction = group.attributes.get("direction", pin.direction)
        capacitance = pin_capacitance(group, library, where)
        if capacitance is not None:
            pin.capacitance = capacitance
        pin.clock = group.attributes.get("clock") == "true" or pin.clock
        pin.gate_clock = group.attributes.get("clock_gate_clock_pin") == "true" or pin.gate_clock
        pin.gate_enable = pin.gate_enable or any(
            group.attributes.get(key) == "true" for key in ("clock_gate_enable_pin", "clock_gate_test_pin"))
        for timing in group.children("timing"):
            arc_type = timing.attributes.get("timing_type", "combinational")
            if arc_type.startswith(CONSTRAINT_ARCS):
                continue
            tables = {}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                found = timing.children(kind)
                if found:
                    tables[kind] = Table(found[0], library.templates, f"{where}: {cell.name}/{name}")
            if tables:
                related = timing.attributes.get("related_pin", "").split()
                pin.arcs.append((related, arc_type, tables))


def read_cell(group, library, where):
    cell = Cell(group.args[0], library)
    cell.gating = "clock_gating_integrated_cell" in group.attributes
    for child in group.groups:
        if child.kind == "pin":
            read_pin(child, library, cell, where)
        elif child.kind == "bus":
            bus_type = library.types.get(child.attributes.get("bus_type"))
            if bus_type is None:
                raise Unusable(f"{where}: bus {child.args} of {cell.name} has no type")
            first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
            step = 1 if last >= first else -1
            for name in child.args:
                cell.buses[name] = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            for pin in child.children("pin"):
                read_pin(pin, library, cell, where)
        elif child.kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
            cell.sequential = True
            for key in ("clear", "preset"):
                cell.reset_pins.update(re.findall(r"[A-Za-z_]\w*", child.attributes.get(key, "")))
    cell.sequential = cell.sequential or cell.gating
    return cell


def read_liberty(path, wanted):
    with open_text(path) as handle:
        try:
            text = handle.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise Unusable(f"{path}: unreadable: {error}")
    source = LibertyText(path, text)
    starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
    if not starts:
        raise Unusable(f"{path}: no cell")
    opening = re.search(r"\blibrary\s*\([^)]*\)\s*\{", text)
    if not opening or opening.start() > starts[0][0]:
        raise Unusable(f"{path}: no library group before the first cell")
    header = Group("library", [])
    closed, _ = source.parse(opening.end(), starts[0][0], header)
    if closed:
        raise Unusable(f"{path}: the library closes before its first cell")
    templates = {group.args[0]: group for group in header.groups
                 if group.kind in ("lu_table_template", "power_lut_template") and group.args}
    types = {group.args[0]: group for group in header.groups if group.kind == "type" and group.args}
    library = Library(path, header, templates, types)

    # Cells that the netlist does not use are skipped unread, but the last
    # one is always read, so that a cut file is found.
    cells = {}
    for number, (start, name) in enumerate(starts):
        last = number + 1 == len(starts)
        end = len(text) if last else starts[number + 1][0]
        if name not in wanted and not last:
            continue
        holder = Group("library", [])
        closed, rest = source.parse(start, end, holder)
        if last and (not closed or rest):
            raise Unusable(f"{source.where(end)}: the library is not closed after its last cell {name}")
        if not last and closed:
            raise Unusable(f"{source.where(start)}: the library closes inside cell {name}")
        for group in holder.groups:
            if group.kind == "cell" and group.args and group.args[0] in wanted:
                cells[group.args[0]] = read_cell(group, library, path)
    return library, cells


def read_libraries(paths, wanted):
    cells = {}
    libraries = []
    for path in paths:
        library, found = read_liberty(path, wanted)
        libraries.append(library)
        for name, cell in found.items():
            if name in cells:
                raise Unusable(f"cell {name} is in both {cells[name].library.path} and {path}")
            cells[name] = cell
    voltages = {round(library.voltage, 4) for library in libraries}
    if len(voltages) != 1 or any(math.isnan(value) for value in voltages):
        raise Unusable(f"Libertys of one corner disagree on the supply: {sorted(voltages)}")
    return cells, voltages.pop()


# NETLIST
VERILOG_TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([.(){},\[\]:])|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, index, where):
    kind, value = tokens[index]
    if kind == "punct" and value == "{":
        nets = []
        index += 1
        while True:
            part, index = parse_expression(tokens, index, where)
            nets.extend(part)
            kind, value = tokens[index]
            index += 1
            if value == "}":
                return nets, index
            if value != ",":
                raise Unusable(f"{where}: unparsed concatenation at {value!r}")
    if kind == "constant":
        return [None], index + 1
    if kind != "name":
        raise Unusable(f"{where}: unparsed connection at {value!r}")
    name = verilog_name(value)
    index += 1
    if tokens[index] == ("punct", "["):
        if tokens[index + 1][0] != "number" or tokens[index + 2] != ("punct", "]"):
            raise Unusable(f"{where}: only single bits are handled in connections: {name}")
        name = f"{name}[{tokens[index + 1][1]}]"
        index += 3
    return [name], index


def tokenize_verilog(statement, where):
    tokens = []
    for match in VERILOG_TOKEN.finditer(statement):
        escaped, name, constant, number, punct, bad = match.groups()
        if bad:
            raise Unusable(f"{where}: unparsed netlist text {bad!r} in: {statement[:80]}")
        if escaped or name:
            tokens.append(("name", escaped or name))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("punct", punct))
    tokens.append(("end", ""))
    return tokens


def read_netlist(path, top):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise Unusable(f"{path}: no module {top}")
    header, _, body = found.group(1).partition(";")
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        where = f"{path}: module {top}"
        tokens = tokenize_verilog(statement, where)
        first = tokens[0][1]
        if first in DECLARATIONS:
            index = 1
            bits = None
            if tokens[index] == ("punct", "["):
                if tokens[index + 1][0] != "number" or tokens[index + 3][0] != "number":
                    raise Unusable(f"{where}: unparsed range in: {statement[:80]}")
                high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                step = 1 if low >= high else -1
                bits = list(range(high, low + step, step))
                index += 5
            while tokens[index][0] == "name":
                name = verilog_name(tokens[index][1])
                if first in ("input", "output", "inout"):
                    for bit in bits if bits is not None else [None]:
                        ports[name if bit is None else f"{name}[{bit}]"] = first
                index += 1
                if tokens[index] == ("punct", ","):
                    index += 1
            if tokens[index][0] != "end":
                raise Unusable(f"{where}: unparsed declaration: {statement[:80]}")
            continue
        if tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("punct", "("):
            raise Unusable(f"{where}: unparsed statement: {statement[:80]}")
        cell, instance = verilog_name(tokens[0][1]), verilog_name(tokens[1][1])
        connections = {}
        index = 3
        while tokens[index] != ("punct", ")"):
            if tokens[index] == ("punct", ","):
                index += 1
                continue
            if tokens[index] != ("punct", ".") or tokens[index + 1][0] != "name" or tokens[index + 2] != ("punct", "("):
                raise Unusable(f"{where}: instance {instance}: only named connections are handled")
            pin = verilog_name(tokens[index + 1][1])
            index += 3
            if tokens[index] == ("punct", ")"):
                connections[pin] = []
                index += 1
                continue
            nets, index = parse_expression(tokens, index, f"{where}: instance {instance}")
            if tokens[index] != ("punct", ")"):
                raise Unusable(f"{where}: instance {instance}: unparsed connection of {pin}")
            connections[pin] = nets
            index += 1
        if tokens[index + 1][0] != "end":
            raise Unusable(f"{where}: instance {instance}: text after its connections")
        instances.append((instance, cell, connections))
    if not instances:
        raise Unusable(f"{path}: module {top} has no instance")
    return ports, instances


# PARASITICS
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_node(token):
    # The last unescaped delimiter separates a net or instance from its node.
    for index in range(len(token) - 1, 0, -1):
        if token[index] == ":" and token[index - 1] != "\\":
            return token[:index], token[index + 1:]
    return token, None


class NetParasitics:
    __slots__ = ("total", "ground", "couplings", "resistors", "pins", "resistance_sum")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.couplings = []
        self.resistors = []
        self.pins = []
        self.resistance_sum = 0.0


def read_spef(path, victims):
    totals = {}
    detail = {}
    names = {}
    net_index = {}
    scale_c = None
    scale_r = None
    section = "header"
    current = None
    current_name = None
    keep = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            where = f"{path}:{number}"
            try:
                if head == "*D_NET":
                    if current is not None:
                        raise Unusable(f"{where}: net {current_name} has no *END")
                    token = fields[1]
                    current_name = names.get(token[1:]) if token.startswith("*") else unescape(token)
                    if current_name is None:
                        raise Unusable(f"{where}: net {token} is not in the name map")
                    if scale_c is None or scale_r is None:
                        raise Unusable(f"{where}: no *C_UNIT or *R_UNIT before the nets")
                    total = float(fields[2]) * scale_c
                    totals[current_name] = total
                    if token.startswith("*"):
                        net_index[token[1:]] = current_name
                    keep = current_name in victims
                    current = NetParasitics(total) if keep else True
                    if keep:
                        detail[current_name] = current
                    section = "net"
                elif head == "*END":
                    if current is None:
                        raise Unusable(f"{where}: *END outside a net")
                    current = None
                    section = "between"
                elif head in ("*CONN", "*CAP", "*RES"):
                    if current is None:
                        raise Unusable(f"{where}: {head} outside a net")
                    section = head
                elif section == "*CAP":
                    if len(fields) == 3:
                        if keep:
                            current.ground += float(fields[2]) * scale_c
                    elif len(fields) == 4:
                        if keep:
                            current.couplings.append((fields[1], fields[2], float(fields[3]) * scale_c))
                    else:
                        raise Unusable(f"{where}: unparsed capacitance line")
                elif section == "*RES":
                    if len(fields) != 4:
                        raise Unusable(f"{where}: unparsed resistance line")
                    if keep:
                        value = float(fields[3]) * scale_r
                        current.resistors.append((fields[1], fields[2], value))
                        current.resistance_sum += value
                elif section == "*CONN":
                    if head not in ("*P", "*I") or len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                        raise Unusable(f"{where}: unparsed connection line")
                    if keep:
                        current.pins.append((head, fields[1], fields[2]))
                elif section == "names":
                    if not head.startswith("*") or len(fields) != 2:
                        if head.startswith("*") and head[1:] in ("PORTS", "POWER_NETS", "GROUND_NETS"):
                            section = "ports"
                            continue
                        raise Unusable(f"{where}: unparsed name map line")
                    names[head[1:]] = unescape(fields[1])
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif section == "ports":
                    if head.startswith("*") or len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                        raise Unusable(f"{where}: unparsed port line")
                elif section == "header":
                    if head == "*C_UNIT":
                        scale_c = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
                    elif head == "*R_UNIT":
                        scale_r = float(fields[1]) * {"OHM": 1.0, "KOHM": 1000.0}[fields[2].upper()]
                    elif not head.startswith("*") or head[1:] not in (
                            "SPEF", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "DESIGN_FLOW", "DIVIDER",
                            "DELIMITER", "BUS_DELIMITER", "T_UNIT", "L_UNIT"):
                        raise Unusable(f"{where}: unparsed header line")
                else:
                    raise Unusable(f"{where}: unparsed line in section {section}")
            except (ValueError, KeyError, IndexError):
                raise Unusable(f"{where}: unparsed line: {line.strip()[:80]}")
    if current is not None:
        raise Unusable(f"{path}: ends inside net {current_name}")
    if not totals:
        raise Unusable(f"{path}: no net")
    return {"totals": totals, "detail": detail, "names": names, "net_index": net_index}


def file_digest(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# NOISE MARGIN
MARGIN_LINE = re.compile(r"^margin (r|l|sl) (\S+) (\S+) (\S+) (\S+)\s*$")
SUPPLY_LINE = re.compile(r"^supply (\S+) temperature (\S+)\s*$")


def read_margins(path):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"no ngspice log {path}")
    supply = None
    margins = {}
    for line in path.read_text(errors="replace").splitlines():
        found = SUPPLY_LINE.match(line)
        if found:
            supply = (float(found.group(1)), float(found.group(2)))
        found = MARGIN_LINE.match(line)
        if found:
            try:
                vil, vih, vol, voh = (float(value) for value in found.groups()[1:])
            except ValueError:
                raise Unusable(f"{path}: unparsed margin line: {line}")
            margins[found.group(1).upper()] = {"vil": vil, "vih": vih, "vol": vol, "voh": voh,
                                               "low": vil - vol, "high": voh - vih}
    if supply is None:
        raise Unusable(f"{path}: no supply line from the deck")
    missing = [flavour for flavour in FLAVOURS if flavour not in margins]
    if missing:
        raise Unusable(f"{path}: no margin for {', '.join(missing)}")
    for flavour, figures in margins.items():
        if not (0.0 < figures["low"] < supply[0] and 0.0 < figures["high"] < supply[0]):
            raise Unusable(f"{path}: margins of {flavour} are out of range: {figures}")
    return supply, margins


# KIT CELL
def kit_cell(args):
    # The kit's netlists name devices M and give them a width, while the
    # BSIM-CMG model that ngspice loads wants names that start with N and
    # takes its width from the fin count.
    lines = []
    inside = False
    ended = False
    with open_text(args.netlist) as handle:
        for line in handle:
            if re.match(r"^\* Design:\s+" + re.escape(args.cell) + r"\s*$", line):
                inside = True
            if not inside:
                continue
            if line.startswith(("M", "m")):
                line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
            lines.append(line)
            fields = line.split()
            if fields[:2] == [".subckt", args.cell]:
                ended = True
            elif ended and fields[:1] == [".ends"]:
                break
        else:
            if inside:
                print(f"FAIL {args.netlist}: subcircuit {args.cell} has no .ends")
                return 1
    if not lines:
        print(f"FAIL {args.netlist}: no cell {args.cell}")
        return 1
    if not any(line.startswith("N") for line in lines):
        print(f"FAIL {args.netlist}: cell {args.cell} has no device")
        return 1
    Path(args.output).write_text("".join(lines))
    return 0


# ANALYSIS
class Design:
    def __init__(self, ports, instances, cells, port_driver):
        self.ports = ports
        self.cells = cells
        self.instance_cell = {}
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.drivers[name].append(("port", name))
            elif direction == "output":
                self.loads[name].append(("port", name))
            else:
                raise Unusable(f"port {name} is bidirectional")
        missing = set()
        for instance, cell_name, connections in instances:
            cell = cells.get(cell_name)
            if cell is None:
                missing.add(cell_name)
                continue
            self.instance_cell[instance] = cell
            for pin_name, nets in connections.items():
                if pin_name in cell.buses:
                    bits = cell.buses[pin_name]
                    if len(bits) != len(nets):
                        raise Unusable(f"{instance}/{pin_name}: {len(nets)} nets on a bus of {len(bits)}")
                    pairs = zip(bits, nets)
                elif len(nets) <= 1:
                    pairs = [(pin_name, nets[0] if nets else None)]
                else:
                    raise Unusable(f"{instance}/{pin_name}: several nets on a single pin")
                for bit, net in pairs:
                    pin = cell.pins.get(bit)
                    if pin is None:
                        raise Unusable(f"{instance}: cell {cell_name} has no pin {bit}")
                    if net is None:
                        continue
                    self.pin_net[(instance, bit)] = net
                    if pin.direction == "output":
                        self.drivers[net].append((instance, bit))
                    elif pin.direction == "input":
                        self.loads[net].append((instance, bit))
                    else:
                        raise Unusable(f"{instance}/{bit}: direction {pin.direction} is not handled")
        if missing:
            raise Unusable(f"cells not in the corner's Liberty: {', '.join(sorted(missing))}")
        self.port_driver = port_driver

    def pin(self, reference):
        instance, name = reference
        if instance == "port":
            return None
        return self.instance_cell[instance].pins[name]

    def driver_pin(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise Unusable(f"net {net} has {len(drivers)} drivers")
        if not drivers:
            return None
        if drivers[0][0] == "port":
            return self.port_driver
        return self.pin(drivers[0])

    def pin_load(self, net):
        total = 0.0
        for reference in self.loads.get(net, []):
            pin = self.pin(reference)
            if pin is not None and pin.capacitance is not None:
                total += pin.capacitance
        return total


def load_kind(cell, pin):
    if not cell.sequential or pin.direction != "input":
        return None
    if pin.clock or pin.gate_clock:
        return "clock"
    if cell.gating or pin.gate_enable:
        return "enable"
    if pin.name in cell.reset_pins:
        return "reset"
    if pin.name in SCAN_PINS:
        return "scan"
    return "data"


def find_victims(design):
    victims = {}
    for net, loads in design.loads.items():
        for reference in loads:
            if reference[0] == "port":
                continue
            cell = design.instance_cell[reference[0]]
            kind = load_kind(cell, cell.pins[reference[1]])
            if kind:
                entry = victims.setdefault(net, {"kinds": set(), "receivers": []})
                entry["kinds"].add(kind)
                entry["receivers"].append(reference)

    # CLOCK TREE
    # Every net that feeds a clock pin through buffers, inverters or a gate's
    # clock input is a clock net, since a glitch there is an extra edge.
    pending = [net for net, entry in victims.items() if "clock" in entry["kinds"]]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin_name in design.drivers.get(net, []):
            if instance == "port":
                continue
            cell = design.instance_cell[instance]
            if cell.sequential and not cell.gating:
                continue
            related = set()
            for arc_pins, _, _ in cell.pins[pin_name].arcs:
                related.update(arc_pins)
            if cell.gating:
                related = {name for name in related if cell.pins[name].gate_clock or cell.pins[name].clock}
            for name in related:
                upstream = design.pin_net.get((instance, name))
                if upstream is None or upstream in seen:
                    continue
                seen.add(upstream)
                pending.append(upstream)
                entry = victims.setdefault(upstream, {"kinds": set(), "receivers": []})
                entry["kinds"].add("clock")
                entry["receivers"].extend(reference for reference in design.loads.get(upstream, [])
                                          if reference[0] != "port")
    return victims


def holding_resistance(pin):
    # Chord resistance of the output stage over the full swing, in kohm, which
    # a held net sees as the weakest pull back to its rail. Output current
    # never exceeds its full-swing value, so the growth of delay or slew with
    # load at the fastest input slew, over the share of the swing that it
    # covers, bounds that resistance from above. The larger of rise and fall
    # is taken, since the net may rest at either rail.
    if pin is None or not pin.arcs:
        return None
    library = pin.library
    scale = library.time_scale / library.cap_scale
    best = 0.0
    for _, _, tables in pin.arcs:
        for delay, slew, swing in (("cell_rise", "rise_transition", library.rise_swing),
                                   ("cell_fall", "fall_transition", library.fall_swing)):
            bounds = []
            if delay in tables:
                bounds.append(tables[delay].steepest() * scale / swing)
            if slew in tables:
                bounds.append(tables[slew].steepest() * scale / library.slew_share)
            if bounds:
                best = max(best, min(bounds))
    return best if best > 0.0 else None


def fastest_edge(pin, load):
    # Full ramp time in ps of the driver's fastest edge at this load, taken
    # from the smallest input slew of its tables.
    if pin is None:
        return 0.0
    library = pin.library
    best = None
    for _, _, tables in pin.arcs:
        for kind in ("rise_transition", "fall_transition"):
            if kind in tables:
                slew = tables[kind].fastest_at(load / library.cap_scale) * library.time_scale
                best = slew if best is None else min(best, slew)
    if best is None:
        return 0.0
    return max(best, 0.0) / library.slew_share


def largest_path_resistance(parasitics, start):
    graph = defaultdict(list)
    for first, second, value in parasitics.resistors:
        graph[first].append((second, value))
        graph[second].append((first, value))
    if not graph:
        return 0.0, True
    if start not in graph:
        return parasitics.resistance_sum, False
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance.get(node, math.inf):
            continue
        for other, value in graph[node]:
            candidate = length + value
            if candidate < distance.get(other, math.inf):
                distance[other] = candidate
                heapq.heappush(queue, (candidate, other))
    if len(distance) < len(graph):
        return parasitics.resistance_sum, False
    return max(distance.values()), True


def scan(args):
    margins = {}
    for entry in args.margins:
        corner, _, path = entry.partition("=")
        margins[corner] = read_margins(path)
    spefs = dict(entry.partition("=")[::2] for entry in args.spef)
    libs = defaultdict(list)
    for corner, path in args.liberty:
        libs[corner].append(path)
    blocks = defaultdict(list)
    for corner, path in args.block_liberty:
        blocks[corner].append(path)
    corners = [corner for corner in CORNERS if corner in spefs]
    for corner in corners:
        if corner not in margins or not libs.get(corner):
            raise Unusable(f"corner {corner} needs parasitics, Liberty and margins")

    ports, instances = read_netlist(args.netlist, args.level)
    wanted = {cell for _, cell, _ in instances}
    driver_cell, _, driver_pin_name = args.port_driver.partition("/")
    wanted.add(driver_cell)

    results = {}
    notes = []
    parsed = {}
    victims = None
    for corner in corners:
        cells, supply = read_libraries(libs[corner] + blocks[corner], wanted)
        if driver_cell not in cells or driver_pin_name not in cells[driver_cell].pins:
            raise Unusable(f"port driver {args.port_driver} is not in the {corner} Liberty")
        design = Design(ports, instances, cells, cells[driver_cell].pins[driver_pin_name])
        deck_supply, deck_margins = margins[corner]
        if abs(deck_supply[0] - supply) > 1e-6:
            raise Unusable(f"{corner}: the margin deck ran at {deck_supply[0]} V, the Liberty at {supply} V")
        if victims is None:
            victims = find_victims(design)
            if not victims:
                raise Unusable(f"{args.level}: no register, clock-gate or clock pin found")

        path = spefs[corner]
        if not Path(path).is_file():
            raise Unusable(f"no parasitics {path}")
        digest = file_digest(path)
        if digest not in parsed:
            parsed[digest] = read_spef(path, victims)
        else:
            notes.append(f"{corner} parasitics are the same file content as an earlier corner's (sha1 {digest[:12]}), read once")
        spef = parsed[digest]
        totals, detail = spef["totals"], spef["detail"]
        instance_of = {}
        for index, name in spef["names"].items():
            if name in design.instance_cell:
                instance_of[index] = name

        def resolve(token):
            base, node = split_node(token)
            if base.startswith("*"):
                index = base[1:]
                if index in spef["net_index"] and (node is None or node.isdigit()):
                    return spef["net_index"][index]
                if index in instance_of and node is not None:
                    return design.pin_net.get((instance_of[index], node))
                return None
            name = unescape(base)
            if node is None and name in design.ports:
                return name
            return name if name in totals else None

        def spef_pin(head, token):
            if head == "*P":
                return ("port", unescape(token))
            base, node = split_node(token)
            instance = instance_of.get(base[1:]) if base.startswith("*") else unescape(base)
            return (instance, node)

        edges = {}

        def aggressor_edge(net):
            if net not in edges:
                load = totals.get(net, 0.0) + design.pin_load(net)
                edges[net] = fastest_edge(design.driver_pin(net), load)
            return edges[net]

        for net, entry in victims.items():
            parasitics = detail.get(net)
            if parasitics is None:
                raise Unusable(f"{corner}: victim net {net} has no parasitics in {path}")
            netlist_pins = set(design.loads.get(net, [])) | set(design.drivers.get(net, []))
            spef_pins = {spef_pin(head, token) for head, token, _ in parasitics.pins}
            if netlist_pins != spef_pins:
                extra = sorted(map(str, spef_pins - netlist_pins))[:3]
                lost = sorted(map(str, netlist_pins - spef_pins))[:3]
                raise Unusable(f"{corner}: net {net} connects differently in netlist and parasitics "
                               f"(only in parasitics {extra}, only in netlist {lost})")
            aggressors = defaultdict(float)
            for first, second, value in parasitics.couplings:
                one, other = resolve(first), resolve(second)
                if one is None or other is None:
                    raise Unusable(f"{corner}: net {net}: coupling node {first if one is None else second} "
                                   f"matches no net")
                if one == net and other != net:
                    aggressors[other] += value
                elif other == net and one != net:
                    aggressors[one] += value
                elif one != net and other != net:
                    raise Unusable(f"{corner}: net {net}: coupling {first} {second} is on neither side")
            coupled = sum(aggressors.values())
            total = parasitics.ground + coupled
            if abs(total - parasitics.total) > TOTAL_TOLERANCE * max(parasitics.total, 1e-3) + 1e-4:
                raise Unusable(f"{corner}: net {net}: total {parasitics.total:.4f} fF is not the sum of its "
                               f"ground and coupling capacitance ({total:.4f} fF)")
            pins = design.pin_load(net)
            everything = coupled + parasitics.ground + pins
            share = supply * coupled / everything if everything > 0 else 0.0

            drivers = design.drivers.get(net, [])
            driver = design.driver_pin(net)
            holding = holding_resistance(driver)
            start = None
            if drivers:
                reference = drivers[0]
                if reference[0] == "port":
                    start = next((token for head, token, _ in parasitics.pins
                                  if head == "*P" and unescape(token) == reference[1]), None)
                else:
                    start = next((token for head, token, _ in parasitics.pins
                                  if spef_pin(head, token) == reference), None)
            wire, connected = largest_path_resistance(parasitics, start) if start else (parasitics.resistance_sum, False)
            if holding is None:
                tighter = share
                tau = math.inf
                worst_edge = None
            else:
                resistance = holding + wire / 1000.0
                tau = resistance * everything
                tighter = 0.0
                worst_edge = math.inf
                for other, value in aggressors.items():
                    edge = aggressor_edge(other)
                    worst_edge = min(worst_edge, edge)
                    factor = 1.0 if edge <= 0.0 or tau <= 0.0 else (tau / edge) * (1.0 - math.exp(-edge / tau))
                    tighter += supply * value / everything * min(factor, 1.0)
                tighter = min(tighter, share)
            flavours = set()
            for reference in entry["receivers"]:
                cell = design.instance_cell[reference[0]]
                flavour = cell.flavour()
                flavours.update([flavour] if flavour else FLAVOURS)
            margin = min(min(deck_margins[flavour]["low"], deck_margins[flavour]["high"]) for flavour in flavours)
            strongest = max(aggressors.items(), key=lambda item: item[1])[0] if aggressors else ""
            record = results.setdefault(net, {"net": net, "kinds": sorted(entry["kinds"], key=KINDS.index),
                                               "driver": describe_driver(design, drivers), "corners": {}})
            record["corners"][corner] = {
                "supply": supply, "coupled_ff": coupled, "ground_ff": parasitics.ground, "pins_ff": pins,
                "aggressors": len(aggressors), "strongest": strongest,
                "holding_kohm": holding, "wire_ohm": wire, "wire_summed": not connected,
                "tau_ps": tau if math.isfinite(tau) else None,
                "fastest_edge_ps": worst_edge if worst_edge is not None and math.isfinite(worst_edge) else None,
                "charge_share_v": share, "tighter_v": tighter, "margin_v": margin,
                "flavours": sorted(flavours)}
        notes.append(f"{corner}: {len(detail)} victim nets annotated from {path}")

    # PORT NETS
    # A port net that loads a register directly continues outside the level,
    # where the wires beyond the port are not in these parasitics.
    port_victims = sorted(net for net in victims if any(
        reference[0] == "port" for reference in design.drivers.get(net, []) + design.loads.get(net, [])))
    summary = {"level": args.level, "netlist": args.netlist, "parasitics": spefs, "liberty": libs,
               "block_liberty": blocks, "margins": {corner: {"supply": margins[corner][0][0],
                                                             "temperature": margins[corner][0][1],
                                                             "flavours": margins[corner][1]}
                                                    for corner in corners},
               "corners": corners, "port_victims": port_victims, "notes": notes,
               "victims": sorted(results.values(), key=lambda record: record["net"])}
    Path(args.output).write_text(json.dumps(summary, indent=1))
    print(f"{args.level}: {len(results)} victim nets at {', '.join(corners)}, written to {args.output}")
    for note in notes:
        print(f"  {note}")
    return 0


def describe_driver(design, drivers):
    if not drivers:
        return "none"
    instance, pin = drivers[0]
    if instance == "port":
        return f"port {pin}"
    return f"{design.instance_cell[instance].name}/{pin}"


# REPORT
BOUNDS = (
    "charge share: Vp = VDD Cc / Ct, Ct = Cc + Cg + Cpin, with the victim undriven and taken as one node, "
    "and every aggressor stepping at once in the same direction",
    "first order: Vp = sum over aggressors of VDD Cc_a / Ct (tau / tr_a) (1 - exp(-tr_a / tau)), "
    "tau = (Rhold + Rwire) Ct, never above the charge share",
    "Rhold: the victim driver's delay or slew growth with load at its fastest input slew, over the share "
    "of the swing that it covers, the larger of rise and fall (an upper bound on its full-swing chord "
    "resistance, so the restoring current is understated)",
    "Rwire: the largest resistance from the driver to any node of the victim, with all of Ct behind it",
    "tr_a: full ramp of the aggressor driver's fastest edge (slew over the 10-90 share) at its own load, "
    "taken at the smallest input slew of its tables; a port takes the constraints' driving cell",
    "Cpin: the smallest input capacitance that the Liberty gives a pin; Cg and Cc as extracted",
    "a victim whose driver has no delay tables (a tie cell) keeps the charge share as its first-order bound",
    "margin: the smaller of NML and NMH for the receivers' flavour (all three for a block's pin); a DC "
    "margin is conservative for a glitch shorter than a gate delay",
)
NOT_ANALYZED = (
    "couplings under 0.1 fF, which the extraction grounds, so they count here as ground capacitance",
    "couplings between the top's wires and the tiles' own wires under them, since each level's parasitics "
    "hold only its own wires",
    "glitches that pass through a gate to a register (victims are the nets that end at a register, "
    "clock-gate or clock pin, and the tree's buffers count as receivers)",
    "aggressor timing windows, the registers' capture windows and logic correlation (scan inputs are "
    "judged in every mode)",
    "inductive coupling, and supply and substrate noise",
    "the TT corner",
)


def report(args):
    levels = []
    for path in args.results:
        if not Path(path).is_file():
            print(f"FAIL no result {path}")
            return 1
        try:
            levels.append(json.loads(Path(path).read_text()))
        except ValueError as error:
            print(f"FAIL unreadable result {path}: {error}")
            return 1

    # NOISE MARGIN
    print("Noise margin from the DC transfer of the kit's INVx1 in ngspice, at its unity-gain points (V)")
    print(f"{'corner':<8}{'supply':>8}{'temp':>6}{'flavour':>9}{'VIL':>8}{'VIH':>8}{'VOL':>8}{'VOH':>8}"
          f"{'NML':>8}{'NMH':>8}")
    shown = set()
    for level in levels:
        for corner, figures in level["margins"].items():
            if corner in shown:
                continue
            shown.add(corner)
            for flavour in FLAVOURS:
                row = figures["flavours"][flavour]
                print(f"{corner:<8}{figures['supply']:>8.3f}{figures['temperature']:>6.0f}{flavour + 'VT':>9}"
                      f"{row['vil']:>8.3f}{row['vih']:>8.3f}{row['vol']:>8.3f}{row['voh']:>8.3f}"
                      f"{row['low']:>8.3f}{row['high']:>8.3f}")
    print()
    print("Bounds:")
    for item in BOUNDS:
        print(f"- {item}")
    print()

    # VICTIMS
    rows = []
    failures = []
    print(f"{'level':<13}{'corner':<7}{'victims':>8}{'clock':>7}{'reset':>7}{'enable':>8}{'scan':>7}{'data':>7}"
          f"{'over, share':>13}{'over, first':>13}  first-order nets by kind")
    for level in levels:
        for corner in level["corners"]:
            counts = {kind: 0 for kind in KINDS}
            over = {kind: 0 for kind in KINDS}
            over_share = over_first = 0
            for record in level["victims"]:
                figures = record["corners"].get(corner)
                if figures is None:
                    failures.append(f"{level['level']} {corner}: net {record['net']} has no figures")
                    continue
                for kind in record["kinds"]:
                    counts[kind] += 1
                over_share += figures["charge_share_v"] > figures["margin_v"]
                if figures["tighter_v"] > figures["margin_v"]:
                    over_first += 1
                    over[record["kinds"][0]] += 1
                    failures.append(f"{level['level']} {corner} {record['net']}: first-order bound "
                                    f"{figures['tighter_v']:.3f} V is above the margin {figures['margin_v']:.3f} V")
                rows.append((figures["tighter_v"] / figures["margin_v"], level["level"], corner, record, figures))
            split = " ".join(f"{kind} {over[kind]}" for kind in KINDS if over[kind])
            print(f"{level['level']:<13}{corner:<7}{len(level['victims']):>8}{counts['clock']:>7}{counts['reset']:>7}"
                  f"{counts['enable']:>8}{counts['scan']:>7}{counts['data']:>7}{over_share:>13}"
                  f"{over_first:>13}  {split or 'none'}")
    print("A net with loads of several kinds is counted under each; the split of the nets over the margin "
          "names the first of clock, reset, enable, scan, data.")
    print()

    # WORST NETS
    worst = {}
    for row in sorted(rows, key=lambda row: row[0], reverse=True):
        key = (row[1], row[3]["net"])
        if key not in worst:
            worst[key] = row
        if len(worst) == args.rows:
            break
    print(f"Worst {len(worst)} nets by first-order bound over margin, each at its worse corner (C in fF, V in V)")
    print(f"{'net':<34}{'level':<12}{'kind':<8}{'corner':<7}{'Cc':>7}{'Cg':>7}{'Cpin':>6}{'share':>7}"
          f"{'first':>7}{'margin':>7}  driver")
    for _, level, corner, record, figures in worst.values():
        name = record["net"] if len(record["net"]) <= 33 else record["net"][:14] + "..." + record["net"][-16:]
        print(f"{name:<34}{level:<12}{','.join(record['kinds']):<8}{corner:<7}{figures['coupled_ff']:>7.2f}"
              f"{figures['ground_ff']:>7.2f}{figures['pins_ff']:>6.2f}{figures['charge_share_v']:>7.3f}"
              f"{figures['tighter_v']:>7.3f}{figures['margin_v']:>7.3f}  {record['driver']}")
    print()

    # NOT ANALYZED
    print("Not analyzed:")
    for item in NOT_ANALYZED:
        print(f"- {item}")
    for level in levels:
        if level["port_victims"]:
            print(f"- the wire beyond the port of {len(level['port_victims'])} {level['level']} victim nets that "
                  f"meet a port ({', '.join(level['port_victims'][:3])}), which these parasitics do not hold")
    print()
    print("Read:")
    for level in levels:
        print(f"- {level['level']}: netlist {level['netlist']}")
        for note in level["notes"]:
            print(f"- {level['level']}: {note}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} victim nets and corners are over their margin or could not be judged")
        return 1
    total = sum(len(level["victims"]) for level in levels)
    print(f"PASS {total} victim nets at {len(levels)} levels are within their noise margin under the first-order bound")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bound on crosstalk glitches at registers, clock gates and clocks.")
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("scan", help="bound every victim net of one level")
    level.add_argument("--level", required=True, help="module of the level")
    level.add_argument("--netlist", required=True)
    level.add_argument("--spef", action="append", required=True, metavar="CORNER=SPEF")
    level.add_argument("--liberty", action="append", nargs=2, required=True, metavar=("CORNER", "LIB"))
    level.add_argument("--block-liberty", action="append", nargs=2, default=[], metavar=("CORNER", "LIB"),
                       help="timing model of a hardened block placed in the level")
    level.add_argument("--margins", action="append", required=True, metavar="CORNER=LOG",
                       help="ngspice log of the noise margin deck")
    level.add_argument("--port-driver", required=True, metavar="CELL/PIN", help="driving cell of the inputs")
    level.add_argument("--output", required=True, help="JSON result")
    cell = commands.add_parser("kit-cell", help="one cell of the kit's netlist, as ngspice loads it")
    cell.add_argument("netlist")
    cell.add_argument("cell")
    cell.add_argument("--output", required=True)
    summary = commands.add_parser("report", help="tables and verdict over the levels")
    summary.add_argument("results", nargs="+")
    summary.add_argument("--rows", type=int, default=WORST_ROWS)
    args = parser.parse_args()
    if args.command == "report":
        return report(args)
    if args.command == "kit-cell":
        try:
            return kit_cell(args)
        except Unusable as error:
            print(f"FAIL {error}")
            return 1
    try:
        return scan(args)
    except Unusable as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
