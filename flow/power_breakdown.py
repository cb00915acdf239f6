# Sign-off power breakdown

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MATCH_TOLERANCE = 0.001
UNPLACED_LIMIT = 0.01
BANKS_SHOWN = 15
CONSUMERS_SHOWN = 10

# Take cell outputs by pin name
# No Liberty is read. ASAP7 names its outputs Y, Q, QN, GCLK, CON, SN, H and L,
# and the SRAM macro names its only output rdata_out.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}

REGISTER_CELL = re.compile(r"DFF|SDF|DLL|DHL")
PHYSICAL_CELL = re.compile(r"TAPCELL|FILLER|DECAP")
CLOCK_NAME = re.compile(r"clkbuf_|clkload|delaybuf_")
CLOCK_PINS = {"CLK", "rclk", "wclk"}
REPEATER_CELL = re.compile(r"BUF|INV|CKINV|HB")
GENERATED_NAME = re.compile(r"_\d+_|[A-Za-z]+(?:_[A-Za-z]+)*\d+|(?:clkbuf|clkload|delaybuf)\w*")
REGISTER_NAME = re.compile(r"(\w+?)((?:\[\d+\])*)_reg")
BIT_INDEX = re.compile(r"\[(\d+)\]")

LANE_INSTANCE = re.compile(r"u_lane(\d+)")
LANE_KINDS = {
    "u_fifo": "front", "u_search": "front", "u_ctrl": "front", "u_header": "front",
    "u_rx_reset": "front", "u_core_reset": "front", "u_align": "align",
    "u_descrambler": "descrambler", "u_syndrome": "syndrome", "u_slots": "slots",
    "u_corrector": "corrector", "u_out": "out",
}
SHARED_KINDS = {"u_kes": "solver", "u_cfg": "cfg", "u_desc": "desc", "u_bus": "bus", "u_core_reset": "rest"}

LANE_ROWS = [
    ("front end", ("front", "align", "descrambler")),
    ("  alignment", ("align",)),
    ("  descrambler", ("descrambler",)),
    ("syndrome", ("syndrome",)),
    ("slot buffer logic", ("slots",)),
    ("slot buffer SRAMs", ("sram",)),
    ("Chien and Forney", ("corrector",)),
    ("output", ("out",)),
]
SHARED_ROWS = [
    ("solver", "solver"),
    ("configuration", "cfg"),
    ("descriptor queue", "desc"),
    ("bus stage", "bus"),
    ("rest", "rest"),
    ("unplaced", "unplaced"),
]
GROUPS = [
    ("sram_pins", "SRAM clock pins"),
    ("sram_spec", "SRAM specification"),
    ("clock", "clock tree"),
    ("registers", "registers"),
    ("logic", "combinational logic"),
]
UNIT_LABELS = {
    "front": "front end", "align": "alignment", "descrambler": "descrambler", "syndrome": "syndrome",
    "slots": "slot buffer", "sram": "slot SRAMs", "corrector": "Chien/Forney", "out": "output",
    "solver": "solver", "cfg": "configuration", "desc": "descriptor queue", "bus": "bus stage",
    "rest": "rest", "unplaced": "unplaced",
}
REST = (None, "rest")
UNPLACED = (None, "unplaced")


class Failure(Exception):
    pass


def carrier(unit):
    """The unit that takes the cells feeding a load: the SRAM rows hold the macros alone."""
    return (unit[0], "slots") if unit[1] == "sram" else unit


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def need(path, what):
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path


# RTL

def evaluate(expression, params):
    text = re.sub(r"\$clog2\s*\(", "clog2(", expression.strip())
    if not re.fullmatch(r"[\w\s+\-*/%()]*", text):
        raise ValueError(expression)
    text = text.replace("/", "//")
    names = dict(params, clog2=lambda value: max(0, math.ceil(math.log2(value))) if value > 0 else 0)
    return int(eval(text, {"__builtins__": {}}, names))


def packed_dims(text, params):
    dims = []
    for msb, lsb in re.findall(r"\[([^\]:]+):([^\]]+)\]", text or ""):
        try:
            dims.append((evaluate(msb, params), evaluate(lsb, params)))
        except (ValueError, NameError, SyntaxError, ZeroDivisionError):
            return None
    return dims


def width_of(dims):
    if dims is None:
        return None
    return math.prod(abs(msb - lsb) + 1 for msb, lsb in dims)


def read_params(body, params):
    for name, expression in re.findall(r"\b(?:local)?param(?:eter)?\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^;,)]+)", body):
        try:
            params[name] = evaluate(expression, params)
        except (ValueError, NameError, SyntaxError, ZeroDivisionError):
            pass


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


class Module:
    def __init__(self, name, body, params):
        self.name = name
        self.body = body
        self.params = params
        self.ports = {}
        self.signals = {}
        self.instances = {}
        self.assigns = []


def read_connection(expression, module, params):
    """(signal, low bit, width) of a plain signal or select, or None."""
    match = re.fullmatch(r"\s*(\w+)\s*((?:\[[^\]]*\]\s*)?)", expression)
    if not match or match[1] not in module.signals:
        return None
    name, select = match[1], match[2].strip()
    dims = module.signals[name]
    full = width_of(dims)
    if not select:
        return (name, 0, full) if full else None
    if not dims:
        return None
    element = width_of(dims[1:]) or 1
    base = min(dims[0])
    try:
        inner = select[1:-1]
        if "+:" in inner:
            start, count = inner.split("+:")
            return name, (evaluate(start, params) - base) * element, evaluate(count, params) * element
        if ":" in inner:
            msb, lsb = (evaluate(part, params) for part in inner.split(":"))
            return name, (min(msb, lsb) - base) * element, (abs(msb - lsb) + 1) * element
        return name, (evaluate(inner, params) - base) * element, element
    except (ValueError, NameError, SyntaxError, ZeroDivisionError):
        return None


def read_rtl(top_file):
    need(top_file, "top-level RTL")
    params = {}
    texts = []
    for path in sorted(top_file.parent.glob("*.sv")):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        texts.append((path, text))
        for package in re.findall(r"\bpackage\b(.*?)\bendpackage\b", text, re.S):
            read_params(package, params)

    modules = {}
    top = None
    for path, text in texts:
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            local = dict(params)
            read_params(body, local)
            module = Module(name, body, local)
            for direction, dims, port in re.findall(
                    r"\b(input|output|inout)\s+(?:logic|wire|reg|bit)?\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)(\w+)", body):
                module.ports[port] = direction
                module.signals[port] = packed_dims(dims, local) or []
            for dims, names in re.findall(r"(?<![\w.])(?:logic|wire|reg|bit)\s+(?:signed\s+)?((?:\[[^\]]*\]\s*)*)(\w+(?:\s*,\s*\w+)*)\s*;", body):
                for signal in re.split(r"\s*,\s*", names):
                    module.signals.setdefault(signal, packed_dims(dims, local) or [])
            for target, source in re.findall(r"\bassign\s+(\w+)[^=]*=([^;]+);", body):
                module.assigns.append((target, re.findall(r"[A-Za-z_]\w*", source)))
            modules[name] = module
            if path.resolve() == top_file.resolve() and top is None:
                top = module

    for module in modules.values():
        body = module.body
        for match in re.finditer(r"\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.", body):
            kind, instance = match[1], match[2]
            if kind not in modules:
                continue
            start = body.index("(", match.end(2))
            end = balanced(body, start)
            connections = {}
            for port in re.finditer(r"\.\s*(\w+)\s*\(", body[start:end]):
                open_at = start + port.end() - 1
                close_at = balanced(body, open_at)
                connections[port[1]] = read_connection(body[open_at + 1:close_at], module, module.params)
            module.instances[instance] = (kind, connections)
    if top is None:
        raise Failure(f"no module in {top_file}")
    return modules, top


class Design:
    """Places a hierarchical name in its unit by the RTL."""

    def __init__(self, modules, top, macros):
        self.modules = modules
        self.top = top
        self.macros = macros

    def driver_path(self, module, signal, bit, depth=0):
        if depth > 8:
            return []
        for instance, (kind, connections) in module.instances.items():
            inner = self.modules[kind]
            for port, connection in connections.items():
                if connection is None or inner.ports.get(port) != "output":
                    continue
                name, low, width = connection
                if name == signal and low <= bit < low + (width or 1):
                    return [instance] + self.driver_path(inner, port, bit - low, depth + 1)
        for target, sources in module.assigns:
            if target != signal:
                continue
            for source in sources:
                if source == signal or source not in module.signals:
                    continue
                width = width_of(module.signals[source]) or 1
                path = self.driver_path(module, source, bit if bit < width else 0, depth + 1)
                if path:
                    return path
        return []

    def flat_bit(self, module, signal, indices):
        if not indices:
            return 0
        dims = module.signals.get(signal) or []
        if len(indices) == 1 or len(dims) < len(indices):
            return indices[-1]
        bit = 0
        for index, (msb, lsb) in zip(indices, dims):
            bit = bit * (abs(msb - lsb) + 1) + index - min(msb, lsb)
        return bit

    def unit_of_path(self, path, cell):
        if not path:
            return REST
        head = path[0]
        lane = LANE_INSTANCE.fullmatch(head)
        if lane and head in self.top.instances:
            if len(path) == 1:
                return int(lane[1]), "front"
            kind = LANE_KINDS.get(path[1])
            if kind is None:
                return UNPLACED
            if kind == "slots" and cell in self.macros:
                kind = "sram"
            return int(lane[1]), kind
        kind = SHARED_KINDS.get(head)
        return (None, kind) if kind and head in self.top.instances else UNPLACED

    def resolve(self, stack, signal, bit, depth=0):
        """Instance path of the cell that drives one bit, from a scope given as [(module, instance), ...]."""
        # Follow a name after an input port up to its driver
        # Flattening names a flop after any net that it drives, the port of a
        # unit that only reads it included, as u_laneN.u_align.word_data is the
        # FIFO's read register.
        module = stack[-1][0]
        if module.ports.get(signal) == "input" and len(stack) > 1 and depth < 8:
            connection = stack[-2][0].instances[stack[-1][1]][1].get(signal)
            if connection:
                name, low, _ = connection
                return self.resolve(stack[:-1], name, low + bit, depth + 1)
        return [instance for _, instance in stack[1:]] + self.driver_path(module, signal, bit)

    def place_name(self, name, cell):
        """The unit of a named instance, or None for a name that the RTL does not know."""
        *segments, leaf = name.split(".")
        stack = [(self.top, None)]
        for segment in segments:
            entry = stack[-1][0].instances.get(segment)
            if entry is None:
                break
            stack.append((self.modules[entry[0]], segment))
        path = list(segments)
        if len(stack) == len(segments) + 1:
            module = stack[-1][0]
            match = REGISTER_NAME.fullmatch(leaf)
            if match and match[1] in module.signals:
                indices = [int(index) for index in BIT_INDEX.findall(match[2])]
                path = self.resolve(stack, match[1], self.flat_bit(module, match[1], indices))
            elif not segments:
                return None
        return self.unit_of_path(path, cell)

    def place_port(self, key):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", key)
        if not match or match[1] not in self.top.signals:
            return UNPLACED
        return self.unit_of_path(self.driver_path(self.top, match[1], int(match[2] or 0)), "")


# Netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | \\(?P<escaped>\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,:=#])
""", re.X)


class Netlist:
    def __init__(self):
        self.names = []
        self.cells = []
        self.pins = []
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.aliases = []


def blank_comments(text):
    def keep_lines(match):
        return "\n" * match[0].count("\n")
    return re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", keep_lines, text, flags=re.S)


def tokens_of(statement, line, path):
    found = []
    position = 0
    for match in NETLIST_TOKEN.finditer(statement):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match[kind]
        if kind == "escaped":
            kind, value = "word", value.replace("\\", "")
        found.append((kind, value))
    if position != len(statement):
        bad = line + statement.count("\n", 0, position)
        raise Failure(f"{path} line {bad}: cannot read {statement[position:position + 40].strip()!r}")
    return found


def expand(tokens, start, netlist, where):
    """Bits of one expression, most significant first, with None for a constant bit."""
    kind, value = tokens[start]
    if (kind, value) == ("mark", "{"):
        bits = []
        index = start + 1
        while True:
            part, index = expand(tokens, index, netlist, where)
            bits += part
            if tokens[index] == ("mark", ","):
                index += 1
            elif tokens[index] == ("mark", "}"):
                return bits, index + 1
            else:
                raise Failure(f"{where}: bad concatenation")
    if kind == "number":
        size = value.split("'")[0] if "'" in value else ""
        return [None] * int(size or 1), start + 1
    if kind != "word":
        raise Failure(f"{where}: unexpected {value!r}")
    index = start + 1
    if index < len(tokens) and tokens[index] == ("mark", "["):
        high = int(tokens[index + 1][1])
        if tokens[index + 2] == ("mark", ":"):
            low = int(tokens[index + 3][1])
            end = index + 4
        else:
            low, end = high, index + 2
        if tokens[end] != ("mark", "]"):
            raise Failure(f"{where}: bad select on {value}")
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)], end + 1
    if value in netlist.widths:
        high, low = netlist.widths[value]
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)], index
    return [value], index


def read_netlist(path):
    need(path, "netlist")
    progress(f"reading {path}")
    text = blank_comments(path.read_text())
    netlist = Netlist()
    modules = 0
    line = 1
    for statement in text.split(";"):
        lead = len(statement) - len(statement.lstrip())
        where = f"{path} line {line + statement.count(chr(10), 0, lead)}"
        tokens = tokens_of(statement, line, path)
        line += statement.count("\n")
        while tokens and tokens[0] == ("word", "endmodule"):
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0][1]
        try:
            if head == "module":
                modules += 1
                if modules > 1:
                    raise Failure(f"{where}: a second module; the netlist must be flat")
                continue
            if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                read_declaration(tokens, netlist)
                continue
            if head == "assign":
                read_assign(tokens, netlist, where)
                continue
            read_instance(tokens, netlist, where)
        except (IndexError, ValueError):
            raise Failure(f"{where}: cannot read the statement starting {' '.join(value for _, value in tokens[:4])}")
    if not modules:
        raise Failure(f"{path} holds no module")
    progress(f"{len(netlist.names)} instances in the netlist")
    return netlist


def read_declaration(tokens, netlist):
    kind = tokens[0][1]
    index = 1
    if tokens[index] == ("word", "signed"):
        index += 1
    span = None
    if tokens[index] == ("mark", "["):
        span = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
        index += 5
    for token_kind, value in tokens[index:]:
        if token_kind != "word":
            continue
        if span:
            netlist.widths[value] = span
        bits = [f"{value}[{bit}]" for bit in range(min(span), max(span) + 1)] if span else [value]
        if kind == "input":
            netlist.inputs.update(bits)
        elif kind == "output":
            netlist.outputs.update(bits)


def read_assign(tokens, netlist, where):
    index = 1
    while index < len(tokens):
        left, index = expand(tokens, index, netlist, where)
        if tokens[index] != ("mark", "="):
            raise Failure(f"{where}: bad assign")
        right, index = expand(tokens, index + 1, netlist, where)
        netlist.aliases += [pair for pair in zip(reversed(left), reversed(right)) if None not in pair]
        if index < len(tokens) and tokens[index] == ("mark", ","):
            index += 1


def read_instance(tokens, netlist, where):
    cell = tokens[0][1]
    index = 1
    if tokens[index] == ("mark", "#"):
        depth = 0
        while True:
            index += 1
            if tokens[index] == ("mark", "("):
                depth += 1
            elif tokens[index] == ("mark", ")"):
                depth -= 1
                if not depth:
                    index += 1
                    break
    name_kind, name = tokens[index]
    if name_kind != "word" or tokens[index + 1] != ("mark", "("):
        raise Failure(f"{where}: cannot read the statement starting {cell} {name}")
    index += 2
    pins = []
    while tokens[index] != ("mark", ")"):
        if tokens[index] == ("mark", ","):
            index += 1
            continue
        if tokens[index] != ("mark", ".") or tokens[index + 2] != ("mark", "("):
            raise Failure(f"{where}: {name} has a connection that is not by pin name")
        pin = tokens[index + 1][1]
        index += 3
        if tokens[index] == ("mark", ")"):
            index += 1
            continue
        bits, index = expand(tokens, index, netlist, where)
        if tokens[index] != ("mark", ")"):
            raise Failure(f"{where}: {name}.{pin} is not one expression")
        index += 1
        pins.append((pin, [bit for bit in bits if bit is not None]))
    netlist.names.append(name)
    netlist.cells.append(cell)
    netlist.pins.append(pins)


class Graph:
    """Drivers and loads of every net, the assigns' aliases merged."""

    def __init__(self, netlist):
        parent = {}

        def find(key):
            while parent.get(key, key) != key:
                parent[key] = parent.get(parent[key], parent[key])
                key = parent[key]
            return key

        for left, right in netlist.aliases:
            left_root, right_root = find(left), find(right)
            if left_root != right_root:
                if left_root in netlist.inputs or left_root in netlist.outputs:
                    left_root, right_root = right_root, left_root
                parent[left_root] = right_root
        self.find = find
        self.driver = {}
        self.loads = defaultdict(list)
        self.load_pins = defaultdict(list)
        self.in_nets = []
        self.out_keys = []
        for instance, pins in enumerate(netlist.pins):
            inputs, outputs = [], []
            for pin, keys in pins:
                for key in keys:
                    net = find(key)
                    if pin in OUTPUT_PINS:
                        self.driver[net] = instance
                        outputs.append(key)
                    else:
                        self.loads[net].append(instance)
                        self.load_pins[net].append(pin)
                        inputs.append(net)
            self.in_nets.append(inputs)
            self.out_keys.append(outputs)
        self.port_loads = defaultdict(list)
        for key in netlist.outputs:
            self.port_loads[find(key)].append(key)

    def fanout(self, instance):
        for key in self.out_keys[instance]:
            yield from self.loads.get(self.find(key), ())


# Power table

def read_power(folder):
    table = folder / "instances.tsv"
    if not table.is_file() and (folder / "power" / "instances.tsv").is_file():
        folder = folder / "power"
        table = folder / "instances.tsv"
    need(table, "power table")
    progress(f"reading {table}")
    rows = []
    with table.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{table} line 1: header is {header}, expected {HEADER}")
        for number, text in enumerate(stream, 2):
            fields = text.rstrip("\n").split("\t")
            if not text.endswith("\n"):
                raise Failure(f"{table} line {number}: no line end, the table is cut short: {text.strip()[:80]!r}")
            if len(fields) != len(HEADER):
                raise Failure(f"{table} line {number}: {len(fields)} fields, expected {len(HEADER)}: {text.strip()[:80]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{table} line {number}: not a number in {text.strip()[:80]!r}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{table} line {number}: not a finite number in {text.strip()[:80]!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{table} has no instance")
    names = Counter(row[0] for row in rows)
    doubled = [name for name, count in names.items() if count > 1]
    if doubled:
        raise Failure(f"{table} lists {doubled[0]} {names[doubled[0]]} times")
    progress(f"{len(rows)} instances in the power table")
    return folder, rows


def read_macro_mw(limits):
    need(limits, "limits file")
    try:
        data = tomllib.loads(limits.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{limits}: {error}")
    macros = data.get("power", {}).get("macro_mw", {})
    if not macros:
        raise Failure(f"{limits} has no [power] macro_mw")
    return {name: float(value) for name, value in macros.items()}


def read_signoff_figures(folder):
    report = folder.parent / "report.json"
    if not report.is_file():
        return None, report
    try:
        figures = json.loads(report.read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        raise Failure(f"{report}: {error}")
    return figures, report


# Grouping

def group_of(name, cell, out_keys, macros):
    if cell in macros:
        return "sram_pins"
    if cell.startswith("ICG") or CLOCK_NAME.match(name):
        return "clock"
    if REGISTER_CELL.match(cell):
        return "registers"
    if any(key.startswith("clknet_") for key in out_keys):
        return "clock"
    return "logic"


def extend_clock_tree(netlist, graph, groups):
    """Take as clock tree every generated buffer or inverter that feeds only clock pins and the tree."""
    changed = True
    while changed:
        changed = False
        for instance, (name, cell) in enumerate(zip(netlist.names, netlist.cells)):
            if groups[instance] != "logic" or not REPEATER_CELL.match(cell) or not GENERATED_NAME.fullmatch(name):
                continue
            loads = [(load, pin) for key in graph.out_keys[instance]
                     for load, pin in zip(graph.loads.get(graph.find(key), ()), graph.load_pins.get(graph.find(key), ()))]
            if loads and all(pin in CLOCK_PINS or pin == "A" and groups[load] == "clock"
                             and REPEATER_CELL.match(netlist.cells[load]) for load, pin in loads):
                groups[instance] = "clock"
                changed = True


def assign_units(netlist, graph, design, groups):
    """Unit of every netlist instance: by name, else by the named loads its outputs reach."""
    count = len(netlist.names)
    unit = [None] * count
    generated = [False] * count
    for instance, (name, cell) in enumerate(zip(netlist.names, netlist.cells)):
        # Take clock tree names first
        # The tree builder names a buffer on a gated clock after that net, as in
        # clkbuf_1_0__f_u_lane0.u_corrector.work_clk, which reads like a unit path.
        if CLOCK_NAME.match(name):
            generated[instance] = True
            continue
        placed = REST if PHYSICAL_CELL.match(cell) else design.place_name(name, cell)
        if placed is None and GENERATED_NAME.fullmatch(name):
            generated[instance] = True
        else:
            unit[instance] = placed or UNPLACED

    # Walk back from named instances and output ports, one level at a time
    frontier = [instance for instance in range(count) if unit[instance] is not None]
    port_votes = defaultdict(Counter)
    for net, keys in graph.port_loads.items():
        driver = graph.driver.get(net)
        if driver is not None and unit[driver] is None:
            for key in keys:
                port_votes[driver][design.place_port(key)] += 1
    votes = port_votes
    while frontier or votes:
        for instance in frontier:
            for net in graph.in_nets[instance]:
                driver = graph.driver.get(net)
                if driver is not None and unit[driver] is None:
                    votes[driver][carrier(unit[instance])] += 1
        frontier = []
        for instance, tally in votes.items():
            if unit[instance] is None:
                unit[instance] = max(tally.items(), key=lambda item: (item[1], str(item[0])))[0]
                frontier.append(instance)
        votes = defaultdict(Counter)

    # Give cells that reach no named load the unit of their drivers
    left = [instance for instance in range(count) if unit[instance] is None]
    changed = True
    while left and changed:
        changed = False
        still = []
        for instance in left:
            tally = Counter(unit[graph.driver[net]] for net in graph.in_nets[instance]
                            if net in graph.driver and unit[graph.driver[net]] is not None)
            if tally:
                unit[instance] = max(tally.items(), key=lambda item: (item[1], str(item[0])))[0]
                changed = True
            else:
                still.append(instance)
        left = still
    for instance in left:
        unit[instance] = UNPLACED

    # Share each generated clock cell out over the sinks below it
    shares = {}
    clock_cells = {instance for instance in range(count) if generated[instance] and groups[instance] == "clock"}

    def sinks_below(instance, seen):
        if instance in shares:
            return shares[instance]
        seen.add(instance)
        tally = Counter()
        for load in graph.fanout(instance):
            if load in clock_cells:
                if load not in seen:
                    tally.update(sinks_below(load, seen))
            else:
                tally[carrier(unit[load])] += 1
        for key in graph.out_keys[instance]:
            for port in graph.port_loads.get(graph.find(key), ()):
                tally[design.place_port(port)] += 1
        shares[instance] = tally
        return tally

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    for instance in clock_cells:
        sinks_below(instance, set())
    for instance in clock_cells:
        if not shares[instance]:
            for net in graph.in_nets[instance]:
                driver = graph.driver.get(net)
                if driver in clock_cells and shares[driver]:
                    shares[instance] = shares[driver]
    return unit, {instance: tally for instance, tally in shares.items() if tally}


# Report

def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        parts = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def milliwatts(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}"


def bank_name(name):
    *path, leaf = name.split(".")
    leaf = re.sub(r"_reg$", "", BIT_INDEX.sub("", leaf))
    return ".".join(path + [leaf])


def unit_label(key):
    lane, kind = key
    label = UNIT_LABELS.get(kind, kind)
    return f"lane {lane} {label}" if lane is not None else label


def owners_label(owners):
    if len(owners) == 1:
        return unit_label(next(iter(owners)))
    kinds = {kind for _, kind in owners}
    lanes = sorted(lane for lane, _ in owners if lane is not None)
    if len(kinds) == 1 and len(lanes) == len(owners):
        return f"lanes {lanes[0]}-{lanes[-1]} {UNIT_LABELS[kinds.pop()]}"
    return "several units"


def build_report(args, folder, rows, netlist, graph, design, macro_mw, figures, report_json):
    macros = set(macro_mw)
    index_of = {name: index for index, name in enumerate(netlist.names)}
    groups = [group_of(name, cell, graph.out_keys[index], macros)
              for index, (name, cell) in enumerate(zip(netlist.names, netlist.cells))]
    extend_clock_tree(netlist, graph, groups)
    progress("placing instances in units")
    unit, clock_shares = assign_units(netlist, graph, design, groups)

    by_group = Counter()
    by_unit = defaultdict(Counter)
    leakage_pins = 0.0
    macro_count = Counter()
    consumers = []
    banks = defaultdict(lambda: [0, 0.0, set()])
    unplaced = defaultdict(lambda: [0, 0.0])
    missing = 0
    physical = 0

    # Charge each row to its group and unit
    for name, cell, _, _, leakage, total in rows:
        power = total * 1e3
        index = index_of.get(name)
        if index is None:
            group = group_of(name, cell, [], macros)
            if PHYSICAL_CELL.match(cell):
                physical += 1
                owner = REST
            else:
                missing += 1
                owner = design.place_name(name, cell) or UNPLACED
        else:
            group = groups[index]
            owner = unit[index]
        by_group[group] += power
        if cell in macros:
            macro_count[owner] += 1
            leakage_pins += leakage * 1e3
            by_unit[owner][group] += power
            power += macro_mw[cell]
            by_group["sram_spec"] += macro_mw[cell]
            by_unit[owner]["sram_spec"] += macro_mw[cell]
        elif index in clock_shares:
            tally = clock_shares[index]
            weight = sum(tally.values())
            for key, count in tally.items():
                by_unit[key][group] += power * count / weight
            owner = None
        else:
            by_unit[owner][group] += power
        consumers.append((power, name, cell, group, owner))
        if group == "registers":
            bank = banks[bank_name(name)]
            bank[0] += 1
            bank[1] += power
            bank[2].add(owner)
        if owner == UNPLACED:
            pattern = re.sub(r"\d+", "N", name) if GENERATED_NAME.fullmatch(name) else re.sub(r"_reg$", "", BIT_INDEX.sub("[*]", name))
            unplaced[pattern][0] += 1
            unplaced[pattern][1] += power

    # Compare the total with the sign-off figure
    total = sum(by_group.values())
    unit_total = sum(sum(groups_of.values()) for groups_of in by_unit.values())
    table_total = sum(row[5] for row in rows) * 1e3 + sum(
        macro_mw[row[1]] for row in rows if row[1] in macros)
    if figures and "power_mw" in figures:
        signoff_total = float(figures["power_mw"])
        source = f"power_mw in {report_json}"
    else:
        signoff_total = table_total
        why = "has no power_mw" if figures is not None else "is missing"
        source = f"summed from instances.tsv and macro_mw, as {report_json} {why}"
    difference = (total - signoff_total) / signoff_total if signoff_total else math.inf
    unplaced_total = sum(by_unit[UNPLACED].values())

    # Head the report with its inputs
    lines = []
    lines.append("Bettong-FEC sign-off power by group and unit")
    lines.append(f"power table  {folder / 'instances.tsv'}, {len(rows)} instances")
    lines.append(f"netlist      {args.netlist}, {len(netlist.names)} instances")
    notes = []
    if physical:
        notes.append(f"{physical} tap and fill cells not in the netlist, counted as rest")
    if missing:
        notes.append(f"{missing} other instances not in the netlist, placed by name only")
    unlisted = len(netlist.names) - (len(rows) - physical - missing)
    if unlisted:
        notes.append(f"{unlisted} netlist instances have no row in the power table")
    for note in notes:
        lines.append(f"note         {note}")
    lines.append(f"sign-off     {signoff_total:.3f} mW ({source})")
    lines.append(f"breakdown    {total:.3f} mW, {100 * difference:+.4f}% against sign-off")
    if figures and all(f"{part}_power_mw" in figures for part in ("clock", "sequential", "combinational", "macro")):
        lines.append("sign-off's own split: clock {:.3f}, sequential {:.3f}, combinational {:.3f}, macro {:.3f} mW".format(
            *(figures[f"{part}_power_mw"] for part in ("clock", "sequential", "combinational", "macro"))))
    lines.append("")

    # Tabulate the groups
    macro_total = sum(macro_count.values())
    spec_each = ", ".join(f"{value:g} mW per {name}" for name, value in macro_mw.items())
    rows_out = []
    for key, label in GROUPS:
        if key == "sram_pins":
            label = f"{label} ({macro_total} macros, Liberty)"
        if key == "sram_spec":
            label = f"{label} ({spec_each})"
        rows_out.append([label, milliwatts(by_group[key]), share(by_group[key], total)])
        if key == "sram_pins":
            rows_out.append(["  of which leakage", milliwatts(leakage_pins), share(leakage_pins, total)])
    rows_out.append(["total", milliwatts(total), share(total, total)])
    lines += table(["Group", "mW", "%"], rows_out)
    lines.append("")

    # Tabulate the units by group
    def summed(kinds, lanes=range(4)):
        tally = Counter()
        for key, values in by_unit.items():
            if key[1] in kinds and (key[0] in lanes or key[0] is None and None in lanes):
                tally.update(values)
        return tally

    def group_row(label, tally):
        sram = tally["sram_pins"] + tally["sram_spec"]
        value = sum(tally.values())
        return [label, milliwatts(sram), milliwatts(tally["clock"]), milliwatts(tally["registers"]),
                milliwatts(tally["logic"]), milliwatts(value), share(value, total)]

    lane_kinds = {kind for _, kinds in LANE_ROWS for kind in kinds}
    rows_out = [group_row(label, summed(kinds)) for label, kinds in LANE_ROWS]
    rows_out.append(group_row("four lanes", summed(lane_kinds)))
    for label, kind in SHARED_ROWS:
        rows_out.append(group_row(label, summed((kind,), [None])))
    everything = Counter()
    for values in by_unit.values():
        everything.update(values)
    rows_out.append(group_row("total", everything))
    lines.append("Units by group, mW (lane rows summed over the four lanes; SRAM = Liberty + specification;")
    lines.append("generated clock cells shared out by the sinks they clock)")
    lines += table(["Unit", "SRAM", "clock", "registers", "logic", "total", "%"], rows_out)
    lines.append("")

    # Tabulate the lanes side by side
    rows_out = []
    for label, kinds in LANE_ROWS + [("lane total", tuple(lane_kinds))]:
        values = [sum(summed(kinds, [lane]).values()) for lane in range(4)]
        rows_out.append([label] + [milliwatts(value) for value in values] + [share(sum(values), total)])
    lines += table(["Lane unit, mW", "lane 0", "lane 1", "lane 2", "lane 3", "% all"], rows_out)
    lines.append("")

    # List the names that no rule placed
    if unplaced:
        lines.append(f"Unplaced names, {unplaced_total:.3f} mW ({share(unplaced_total, total)}%)")
        rows_out = [[pattern, str(count), milliwatts(value)]
                    for pattern, (count, value) in sorted(unplaced.items(), key=lambda item: -item[1][1])]
        lines += table(["Name", "cells", "mW"], rows_out)
    else:
        lines.append("Unplaced names: none")
    lines.append("")

    # Rank the register banks
    ranked = sorted(banks.items(), key=lambda item: -item[1][1])[:BANKS_SHOWN]
    rows_out = [[name, str(count), owners_label(owners), milliwatts(value), share(value, total)]
                for name, (count, value, owners) in ranked]
    lines.append(f"Largest register banks (register cells only, bit index stripped)")
    lines += table(["Bank", "bits", "unit", "mW", "%"], rows_out)
    lines.append("")

    # Rank the single consumers
    consumers.sort(key=lambda item: -item[0])
    rows_out = [[name, cell, dict(GROUPS)[group], unit_label(owner) if owner else "shared", milliwatts(power)]
                for power, name, cell, group, owner in consumers[:CONSUMERS_SHOWN]]
    lines.append("Largest single consumers (macros with their specification power)")
    lines += table(["Instance", "cell", "group", "unit", "mW"], rows_out)

    # Judge the total and the unplaced share
    failures = []
    if abs(difference) > MATCH_TOLERANCE:
        failures.append(f"breakdown total {total:.3f} mW differs from sign-off {signoff_total:.3f} mW by "
                        f"{100 * difference:+.3f}%, more than {100 * MATCH_TOLERANCE:g}%")
    if abs(unit_total - total) > 1e-6 * max(total, 1.0):
        failures.append(f"units add up to {unit_total:.6f} mW, groups to {total:.6f} mW")
    if unplaced_total > UNPLACED_LIMIT * total:
        failures.append(f"unplaced names draw {unplaced_total:.3f} mW, more than {100 * UNPLACED_LIMIT:g}% of the total")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power down by group and unit.")
    parser.add_argument("power_dir", type=Path, help="sign-off power folder holding instances.tsv")
    parser.add_argument("netlist", type=Path, help="final flat netlist")
    parser.add_argument("report", type=Path, help="report file to write")
    parser.add_argument("--rtl", type=Path, default=Path("rtl/bettong_fec.sv"), help="top-level RTL")
    parser.add_argument("--limits", type=Path, default=Path("signoff/bettong_fec.limits.toml"))
    args = parser.parse_args()
    # Read the inputs and break the power down
    try:
        if not args.power_dir.is_dir():
            raise Failure(f"power folder {args.power_dir} is missing")
        macro_mw = read_macro_mw(args.limits)
        modules, top = read_rtl(args.rtl)
        design = Design(modules, top, set(macro_mw))
        folder, rows = read_power(args.power_dir)
        figures, report_json = read_signoff_figures(folder)
        if not (folder / "power.log").is_file():
            progress(f"no power.log in {folder}")
        netlist = read_netlist(args.netlist)
        graph = Graph(netlist)
        lines, failures = build_report(args, folder, rows, netlist, graph, design, macro_mw, figures, report_json)
    except Failure as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    # Write the report with its verdict
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    progress(f"report written to {args.report}")
    if failures:
        for failure in failures:
            print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
