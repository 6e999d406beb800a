#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py : sign-off power by group, unit, kind and macro
# ------------------------------------------------------------------

"""Break the power of one sign-off run down, from the power folder's
instances.tsv, the run's report.json, the level's final netlist and
its limits file: sign-off's groups as reported and recomputed from the
rows, the standard cells by unit and by kind, each macro with the
energy of its clock pin, the registers behind clock gates, and the
reconciliation of the rows with the report. Prints reStructuredText
and writes a CSV of the same figures. Exits 1, naming the fault, when
an input cannot be read whole or the figures do not reconcile; it
then writes no output file."""

import argparse
import collections
import csv
import io
import json
import math
import pathlib
import re
import sys

try:
    import tomllib
except ImportError:  # Python before 3.11
    tomllib = None

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

# 0.1 %: report.json's figures are sums of the very rows of
# instances.tsv (the macro figures add macro_mw), so a faithful reading
# reproduces them to float rounding, about 1e-12 of the figure. What
# can go missing as a whole is far larger: one grid macro's adder
# (2 mW) is 2.5 % of the total and the smallest group, the clock, 2 %.
# Single cells (about 1e-5 of the standard cells each) are caught by
# the check of the rows against the netlist, not by this tolerance.
TOLERANCE = 1e-3

# The unattributed row may hold at most 1 % of the standard cells'
# power: more means that the attribution rules miss part of the design.
UNATTRIBUTED_LIMIT = 1e-2

REQUIRED_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                    "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "macro_power_mw", "workload_ns")
GROUPS = ("clock", "sequential", "combinational", "macro")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
# The output pins of the kit's cells; every other pin is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_ENABLE_PINS = {"SE"}

# Registers and clock gates carry their unit in their name.
UNITS = [
    ("input",        ("u_input.",)),
    ("weight fetch", ("u_weight_fetch.",)),
    ("lanes",        ("u_lanes.",)),
    ("lane sum",     ("u_lane_sum.",)),
    ("DFT",          ("u_beam_path.u_dft.",)),
    ("serializer",   ("u_beam_path.u_serializer.",)),
    ("statistics",   ("u_beam_path.u_stats.",)),
    ("sorter",       ("u_beam_path.u_sorter.",)),
    ("scaler",       ("u_beam_path.u_scaler.",)),
    ("output",       ("u_beam_path.u_output.",)),
    ("reset",        ("u_reset_tree.",)),
]
UNIT_ROWS = [name for name, _ in UNITS] + ["scan", "clock tree", "unattributed"]
# A macro's input pins count for the unit that drives them, and its
# outputs for the unit that reads them: the weight banks are written and
# read by the weight fetch; a grid macro is written by the serializer
# (data, and the address in write cycles) and read by the scaler.
MACRO_UNITS = [
    (("u_bank_a.", "u_bank_b."), "weight fetch", "weight fetch"),
    (("u_beam_path.g_grid[",),  "serializer",   "scaler"),
]
PORT_UNITS = [("lm_", "input"), ("fh_", "output"), ("scan_", "scan"), ("rst_n", "reset")]

# Kinds of standard cell, each with the flow stage that makes it, as the
# flow's scripts and the layout logs of release 1.2 show (see
# runs/power_00.rst, section 2).
KINDS = [
    ("clock gates",           "ICG*",                   "RTL, fhtx_clock_gate"),
    ("tree buffers, leaf",    "clkbuf_leaf_*",          "9_cts clock_tree_synthesis"),
    ("tree buffers, trunk",   "other cells on clock nets", "9_cts clock_tree_synthesis"),
    ("flops",                 "SDFH*",                  "synthesis; 5_scan_swap"),
    ("hold buffers",          "hold*",                  "10_repair, 11_groute repair_timing -hold"),
    ("repair buffers",        "rebuffer*",              "6_global_place timing-driven repair; 10_repair repair_timing"),
    ("repair buffers",        "split*",                 "repair_timing (none seen; stage not told by the logs)"),
    ("repair buffers",        "load_slew*",             "8_detail_place repair_design (10_repair at 1229)"),
    ("remapped logic",        "remap*",                 "10_repair repair_timing, rebuilt cones"),
    ("port buffers",          "input*, output*",        "8_detail_place buffer_ports"),
    ("port buffers",          "scan_en_port*",          "8_detail_place, loads left on the scan_en port"),
    ("tie cells",             "TIE*",                   "synthesis; 8_detail_place repair_design"),
    ("spare cells",           "spare_*",                "6_spares, tied and unused"),
    ("logic",                 "_N_",                    "synthesis"),
]
KIND_PREFIXES = [
    (re.compile(r"^hold\d+$"),            "hold*"),
    (re.compile(r"^rebuffer\d+$"),        "rebuffer*"),
    (re.compile(r"^split\d+$"),           "split*"),
    (re.compile(r"^load_slew\d+$"),       "load_slew*"),
    (re.compile(r"^remap\d+$"),           "remap*"),
    (re.compile(r"^(input|output)\d+$"),  "input*, output*"),
    (re.compile(r"^scan_en_port\d+$"),    "scan_en_port*"),
    (re.compile(r"^_\d+_$"),              "_N_"),
]


class Fault(Exception):
    """A fault that makes the breakdown fail."""


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_rows(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            raise Fault(f"{path}: the header is {header}, expected {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise Fault(f"{path} line {number}: {len(row)} fields, expected {len(COLUMNS)}")
            if row[0] in rows:
                raise Fault(f"{path} line {number}: {row[0]} has a second row")
            if row[2] == row[3] == row[4] == row[5] == "0.0":  # most are fill cells
                rows[row[0]] = (row[1], 0.0, 0.0, 0.0, 0.0)
                continue
            try:
                watts = [float(value) for value in row[2:]]
            except ValueError:
                raise Fault(f"{path} line {number}: a power is not a number: {row[2:]}")
            if not (min(watts) >= 0 and math.isfinite(sum(watts))):
                raise Fault(f"{path} line {number}: a power is negative or not finite: {row[2:]}")
            # The timer sums in single precision: 1e-5 leaves room for its rounding only.
            if abs(sum(watts[:3]) - watts[3]) > 1e-5 * watts[3] + 1e-18:
                raise Fault(f"{path} line {number}: total_w is not internal + switching + leakage")
            rows[row[0]] = (row[1], *watts)
    if not rows:
        raise Fault(f"{path}: no rows")
    return rows


def read_figures(path, period_ns=None):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Fault(f"{path}: no key figures")
    missing = [key for key in REQUIRED_FIGURES
               if not isinstance(figures.get(key), (int, float)) or not math.isfinite(figures[key])]
    if missing:
        raise Fault(f"{path}: figures lack {', '.join(missing)}")

    # A run with --only records no period, so the level's own is given
    if not isinstance(figures.get("period_ns"), (int, float)):
        if period_ns is None:
            raise Fault(f"{path}: figures lack period_ns, and no --period-ns was given")
        figures = dict(figures, period_ns=period_ns)
    elif period_ns is not None and abs(figures["period_ns"] - period_ns) > 1e-6:
        raise Fault(f"{path}: period_ns is {figures['period_ns']}, not the given {period_ns}")
    return report, figures


def read_macro_mw(path):
    if tomllib is None:
        raise Fault("reading the limits needs Python 3.11 or later (tomllib)")
    try:
        limits = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {path}: {error}")
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise Fault(f"{path}: no table [power] with macro_mw.MASTER figures")
    for master, value in table.items():
        if not isinstance(value, (int, float)) or value <= 0:
            raise Fault(f"{path}: power.macro_mw.{master} must be a number above zero")
    return {master: float(value) for master, value in table.items()}


def read_activity(path):
    """{pin: (transitions per second, duty)}; pins are INSTANCE.PIN without escapes."""
    line_form = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')
    activity = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("set \"::so::activity("):
            continue
        match = line_form.match(line)
        if not match:
            raise Fault(f"{path} line {number}: cannot read the activity")
        try:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except ValueError:
            raise Fault(f"{path} line {number}: the activity is not two numbers")
    if not activity:
        raise Fault(f"{path}: no activity lines")
    return activity


def _block(text, start):
    """The text between the brace at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def _scale(text, pattern, units, default):
    match = re.search(pattern, text)
    if not match:
        return default
    number, unit = match.groups()
    return float(number) * units[unit.lower()]


def read_liberty(path):
    """{cell: {"pins": {pin: direction}, "clock": pin, "rise_pj": [..], "fall_pj": [..]}}."""
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    # OpenSTA counts internal energy in voltage_unit squared times the capacitance unit.
    volts = _scale(text, r'voltage_unit\s*:\s*"?([\d.]+)\s*(V|mV)"?', {"v": 1.0, "mv": 1e-3}, 1.0)
    farads = _scale(text, r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(pf|ff)\s*\)", {"pf": 1e-12, "ff": 1e-15}, 1e-12)
    to_pj = volts * volts * farads / 1e-12
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        body = _block(text, match.end() - 1)
        pins, clock, rise, fall = {}, None, [], []
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
            pin_body = _block(body, pin.end() - 1)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            pins[pin[2]] = direction[1] if direction else "input"
            if re.search(r"\bclock\s*:\s*true", pin_body):
                clock = pin[2]
                for kind, store in (("rise_power", rise), ("fall_power", fall)):
                    for table in re.finditer(kind + r"\s*\([^)]*\)\s*\{", pin_body):
                        values = re.search(r'values\s*\(\s*"([^)]*)"\s*\)', _block(pin_body, table.end() - 1))
                        if values:
                            store.extend(float(value) * to_pj for value in re.findall(r"[-\d.eE+]+", values[1]))
        cells[match[1]] = {"pins": pins, "clock": clock, "rise_pj": rise, "fall_pj": fall}
    return cells


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|"
                   r"\[\s*-?\d+\s*:\s*-?\d+\s*\]|[(),{}.;=]|\S")


def read_netlist(path):
    """Ports and cells of a flat structural netlist: (inputs, outputs, cells),
    cells {name: (master, [(pin, [nets])])}, in the netlist's order."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token[1:] if token[0] == "\\" else "".join(token.split()) for token in TOKEN.findall(text)]
    inputs, outputs, cells = [], [], {}
    modules = 0
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            if token == "endmodule":
                statement = []
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise Fault(f"{path}: more than one module; the netlist must be flat")
        elif head in ("input", "output", "inout"):
            names = statement[1:]
            bits = None
            if names and names[0].startswith("["):
                high, low = (int(value) for value in names[0][1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                ports = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
                (inputs if head == "input" else outputs).extend(ports)
                if head == "inout":
                    raise Fault(f"{path}: inout port {name} is not read")
        elif head in ("wire", "supply0", "supply1", "reg"):
            pass
        elif head == "assign":
            raise Fault(f"{path}: assign statements are not read ({' '.join(statement)})")
        else:
            cells_statement(path, statement, cells)
        statement = []
    if modules != 1 or not cells:
        raise Fault(f"{path}: no module with cells")
    return inputs, outputs, cells


def cells_statement(path, statement, cells):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise Fault(f"{path}: cannot read the statement {' '.join(statement[:8])} ...")
    master, name = statement[0], statement[1]
    pins, body, index = [], statement[3:-1], 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise Fault(f"{path}: cannot read the pins of {name}")
        pin, depth, end = body[index + 1], 0, index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                raise Fault(f"{path}: unbalanced pins of {name}")
        nets = [token for token in body[index + 3:end] if token not in ("{", "}", ",") and "'" not in token]
        pins.append((pin, nets))
        index = end + 1
    if name in cells:
        raise Fault(f"{path}: the instance {name} is there twice")
    cells[name] = (master, pins)


# ------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------

def unit_of_name(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def macro_units(name):
    for prefixes, into, out in MACRO_UNITS:
        if name.startswith(prefixes):
            return into, out
    return None, None


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


class Design:
    """The netlist as a graph, with each cell's group, kind and unit."""

    def __init__(self, inputs, outputs, cells, macro_cells, clock_ports):
        self.inputs, self.outputs, self.cells = inputs, outputs, cells
        self.macros = {name for name, (master, _) in cells.items() if master in macro_cells}
        self.physical = {name for name, (master, _) in cells.items() if PHYSICAL.match(master)}
        unknown = sorted({master for name, (master, _) in cells.items()
                          if name not in self.macros and name not in self.physical and not STD_CELL.search(master)})
        if unknown:
            raise Fault(f"unclassified cells: {', '.join(unknown[:5])} are neither kit cells nor macros with a Liberty")
        self.flops = {name for name, (master, _) in cells.items() if FLOP.match(master) and name not in self.macros}
        self.gates = {name for name, (master, _) in cells.items() if GATE.match(master)}
        self.driver, self.loads = {}, collections.defaultdict(list)
        for port in inputs:
            self.driver[port] = ("port", port, None)
        for port in outputs:
            self.loads[port].append(("port", port, None))
        for name, (master, pins) in cells.items():
            if name in self.physical:
                continue
            for pin, nets in pins:
                output = (macro_cells[master]["pins"].get(pin) == "output") if name in self.macros else pin in OUTPUT_PINS
                for bit, net in enumerate(nets):
                    if output:
                        if net in self.driver:
                            raise Fault(f"net {net} has two drivers: {self.driver[net][1]} and {name}")
                        self.driver[net] = ("cell", name, (pin, bit))
                    else:
                        self.loads[net].append(("cell", name, (pin, bit)))
        missing = [port for port in clock_ports if port not in self.driver]
        if missing:
            raise Fault(f"the netlist has no clock port {', '.join(missing)}")
        self.trace_clock(clock_ports)

    def out_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins if pin in OUTPUT_PINS for net in nets]

    def trace_clock(self, clock_ports):
        """Cells whose outputs carry a clock: the clock runs from the ports
        through every cell but flops and macros, as the timer propagates it."""
        self.clock_cells, self.clock_from = set(), {}
        queue = collections.deque(clock_ports)
        seen = set(clock_ports)
        while queue:
            net = queue.popleft()
            for kind, name, _ in self.loads.get(net, []):
                if kind != "cell" or name in self.flops or name in self.macros or name in self.clock_cells:
                    continue
                self.clock_cells.add(name)
                self.clock_from[name] = net
                for out in self.out_nets(name):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)

    # -- groups -------------------------------------------------------

    def groups(self, rule):
        """{cell: group} under one of the candidate rules."""
        group = {}
        for name in self.cells:
            if name in self.physical:
                continue
            if name in self.macros:
                group[name] = "macro"
            elif rule == "network" and name in self.clock_cells:
                group[name] = "clock"
            elif rule == "cts" and name.startswith("clkbuf"):
                group[name] = "clock"
            elif rule == "gates-sequential" and name in self.gates:
                group[name] = "sequential"
            elif rule == "gates-sequential" and name in self.clock_cells:
                group[name] = "clock"
            elif name in self.flops:
                group[name] = "sequential"
            else:
                group[name] = "combinational"
        return group

    # -- kinds --------------------------------------------------------

    def kinds(self):
        kind, unknown = {}, []
        for name, (master, _) in self.cells.items():
            if name in self.physical or name in self.macros:
                continue
            if name.startswith("spare_"):
                kind[name] = "spare_*"
            elif name in self.gates:
                kind[name] = "ICG*"
            elif name in self.clock_cells:
                kind[name] = "clkbuf_leaf_*" if name.startswith("clkbuf_leaf") else "other cells on clock nets"
            elif name in self.flops:
                kind[name] = "SDFH*"
            elif TIE.match(master):
                kind[name] = "TIE*"
            else:
                found = next((label for pattern, label in KIND_PREFIXES if pattern.match(name)), None)
                if found is None:
                    unknown.append(name)
                else:
                    kind[name] = found
        if unknown:
            raise Fault(f"unclassified cells by kind: {len(unknown)}, such as {', '.join(unknown[:5])}; "
                        "a name prefix that no rule of KINDS knows")
        return kind

    # -- units --------------------------------------------------------

    def units(self):
        """{cell: unit}, {cell: how}: registers and gates by name, the
        clock tree by the clock trace, other cells by the units that most
        of the registers, macro pins and ports of their forward cone
        belong to, or of their backward cone when the forward cone has
        none of these."""
        unit, how = {}, {}
        logic = []
        for name in self.cells:
            if name in self.physical or name in self.macros:
                continue
            if name in self.flops or name in self.gates:
                unit[name] = unit_of_name(name) or "unattributed"
                how[name] = "name"
            elif name in self.clock_cells:
                unit[name], how[name] = "clock tree", "clock net"
            else:
                logic.append(name)
        logic_set = set(logic)
        unit_index = {label: index for index, label in enumerate(UNIT_ROWS)}

        # Endpoints (forward) and start points (backward) as bit positions.
        end_bits, end_units = {}, []

        def bit(key, label, store=end_bits, units=end_units):
            if key not in store:
                store[key] = len(units)
                units.append(unit_index[label] if label else None)
            return 1 << store[key]

        own_forward = collections.defaultdict(int)
        succ = collections.defaultdict(set)
        for net, loads in self.loads.items():
            source = self.driver.get(net)
            if source is None or source[0] != "cell" or source[1] not in logic_set:
                continue
            cell = source[1]
            for kind, name, pin in loads:
                if kind == "port":
                    own_forward[cell] |= bit(("port", name), port_unit(name))
                elif name in logic_set:
                    succ[cell].add(name)
                elif name in self.macros:
                    own_forward[cell] |= bit(("macro", name, pin), macro_units(name)[0])
                elif name in self.flops or name in self.gates:
                    if pin[0] in SCAN_ENABLE_PINS:
                        own_forward[cell] |= bit(("scan", name), "scan")
                    elif name in self.gates and pin[0] == "CLK":
                        continue
                    elif name in self.flops and pin[0] == "CLK":
                        continue
                    else:
                        own_forward[cell] |= bit(("reg", name), unit[name])

        start_bits, start_units = {}, []
        own_backward = collections.defaultdict(int)
        pred = collections.defaultdict(set)
        for cell in logic:
            _, pins = self.cells[cell]
            for pin, nets in pins:
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    source = self.driver.get(net)
                    if source is None:
                        continue
                    kind, name, where = source
                    if kind == "port":
                        own_backward[cell] |= bit(("port", name), port_unit(name), start_bits, start_units)
                    elif name in logic_set:
                        pred[cell].add(name)
                    elif name in self.macros:
                        own_backward[cell] |= bit(("macro", name, where), macro_units(name)[1], start_bits, start_units)
                    elif name in self.flops:
                        own_backward[cell] |= bit(("reg", name), unit[name], start_bits, start_units)

        order = self.topological(logic, succ, pred)
        forward, backward = {}, {}
        for cell in reversed(order):
            mask = own_forward[cell]
            for name in succ[cell]:
                mask |= forward[name]
            forward[cell] = mask
        for cell in order:
            mask = own_backward[cell]
            for name in pred[cell]:
                mask |= backward[name]
            backward[cell] = mask

        def masks(units):
            result = collections.defaultdict(int)
            for position, index in enumerate(units):
                if index is not None:
                    result[index] |= 1 << position
            return sorted(result.items())

        forward_masks, backward_masks = masks(end_units), masks(start_units)
        for cell in logic:
            for label, mask, unit_masks in (("forward cone", forward[cell], forward_masks),
                                            ("backward cone", backward[cell], backward_masks)):
                best, count = None, 0
                for index, unit_mask in unit_masks:
                    found = (mask & unit_mask).bit_count()
                    if found > count:
                        best, count = index, found
                if best is not None:
                    unit[cell], how[cell] = UNIT_ROWS[best], label
                    break
            else:
                unit[cell], how[cell] = "unattributed", "none"
        return unit, how

    @staticmethod
    def topological(cells, succ, pred):
        waiting = {cell: len(pred[cell]) for cell in cells}
        queue = collections.deque(cell for cell in cells if waiting[cell] == 0)
        order = []
        while queue:
            cell = queue.popleft()
            order.append(cell)
            for name in sorted(succ[cell]):
                waiting[name] -= 1
                if waiting[name] == 0:
                    queue.append(name)
        if len(order) != len(cells):
            looped = sorted(cell for cell, count in waiting.items() if count > 0)
            raise Fault(f"combinational loop through {len(looped)} cells, such as {', '.join(looped[:5])}")
        return order

    # -- registers behind gates --------------------------------------

    def tree_shares(self, watts):
        """{flop or macro: watts of the tree cells above it}: each tree cell
        (a cell on a clock net other than a gate) splits its power evenly
        over the flops and macros that its clock reaches."""
        below = {}

        def sinks(name):
            if name not in below:
                found = set()
                for net in self.out_nets(name):
                    for kind, load, _ in self.loads.get(net, []):
                        if kind != "cell":
                            continue
                        if load in self.flops or load in self.macros:
                            found.add(load)
                        elif load in self.clock_cells and self.clock_from.get(load) == net:
                            found |= sinks(load)
                below[name] = found
            return below[name]

        share = collections.defaultdict(float)
        for name in sorted(self.clock_cells - self.gates):
            reached = sinks(name)
            for sink in reached:
                share[sink] += watts[name] / len(reached)
        return share

    def gate_of(self, cell, clock_pin="CLK"):
        """The clock gate that a flop's or macro's clock comes through, or None."""
        _, pins = self.cells[cell]
        net = next((nets[0] for pin, nets in pins if pin == clock_pin and nets), None)
        for _ in range(len(self.cells)):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return None
            name = source[1]
            if name in self.gates:
                return name
            if name not in self.clock_cells:
                return None
            net = self.clock_from[name]
        return None


# ------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------

def mw(watts):
    return watts * 1e3


def breakdown(args):
    """Tables as [(title, note, header, rows)], faults, and the CSV records."""
    faults = []
    rows = read_rows(args.power_dir / "instances.tsv")
    report, figures = read_figures(args.report, args.period_ns)
    macro_mw = read_macro_mw(args.limits)
    activity = read_activity(args.activity) if args.activity else None
    liberties = sorted(args.power_dir.glob("macro*.lib"))
    macro_cells = {}
    for path in liberties:
        macro_cells.update(read_liberty(path))
    inputs, outputs, cells = read_netlist(args.netlist)

    # Macros are the netlist's masters that a macro Liberty of the power folder holds.
    macro_masters = {master for master, _ in cells.values() if master in macro_cells}
    without_liberty = sorted({master for master, _ in cells.values()
                              if not STD_CELL.search(master) and not PHYSICAL.match(master)} - macro_masters)
    if without_liberty:
        raise Fault(f"unclassified cells: {', '.join(without_liberty)} have no Liberty among "
                    f"{', '.join(p.name for p in liberties) or 'no macro*.lib'} in {args.power_dir}")
    for master in macro_mw:
        if master not in macro_masters:
            raise Fault(f"{args.limits}: power.macro_mw.{master} is no macro of the netlist")
    design = Design(inputs, outputs, cells, {m: macro_cells[m] for m in macro_masters}, args.clock_port)

    # Rows against the netlist: each cell must have its row, each row its cell.
    physical_rows = {name for name, row in rows.items() if PHYSICAL.match(row[0])}
    hot_physical = sorted(name for name in physical_rows if rows[name][4] != 0)
    if hot_physical:
        raise Fault(f"fill or tap cells with power: {', '.join(hot_physical[:5])}")
    strangers = sorted(name for name in rows if name not in cells and name not in physical_rows)
    if strangers:
        raise Fault(f"{len(strangers)} instances of instances.tsv are not in the netlist, such as {', '.join(strangers[:5])}")
    lost = sorted(name for name in cells if name not in rows and name not in design.physical)
    if lost:
        raise Fault(f"{len(lost)} cells of the netlist have no row in instances.tsv, such as {', '.join(lost[:5])}")
    wrong = sorted(name for name in cells if name in rows and rows[name][0] != cells[name][0])
    if wrong:
        raise Fault(f"{len(wrong)} rows name another cell than the netlist, such as {wrong[0]}: "
                    f"{rows[wrong[0]][0]} against {cells[wrong[0]][0]}")

    live = [name for name in cells if name not in design.physical]  # netlist order
    std = [name for name in live if name not in design.macros]
    adder = {name: macro_mw.get(cells[name][0], 0.0) / 1e3 for name in sorted(design.macros)}

    position = {name: index for index, name in enumerate(cells)}

    def total(names, column=4):
        # In the netlist's order, so that the sums do not vary from run to run.
        return sum(rows[name][column] for name in sorted(names, key=position.__getitem__))

    tables, records = [], []

    def table(key, title, note, header, body):
        tables.append((title, note, header, body))
        for line in body:
            for field, value in zip(header[1:], line[1:]):
                records.append((args.level, key, line[0], field, value))

    def check(what, figure, recomputed):
        difference = recomputed - figure
        ok = abs(difference) <= TOLERANCE * abs(figure) + 1e-9
        if not ok:
            faults.append(f"{what}: {recomputed:.6f} mW from the rows against {figure:.6f} mW in report.json "
                          f"({difference:+.6f} mW, beyond {TOLERANCE:.1%})")
        return difference, ok

    # a. Groups ---------------------------------------------------------
    candidates = {
        "network": "clock: every cell that drives a clock net (gates and tree); registers: flops",
        "cts": "clock: the tree builder's clkbuf_* only; clock gates combinational",
        "gates-sequential": "clock: tree cells on clock nets; clock gates sequential",
    }
    fits = {}
    for rule in candidates:
        group = design.groups(rule)
        sums = {name: 0.0 for name in GROUPS}
        for name in live:
            sums[group[name]] += rows[name][4] + adder.get(name, 0.0)
        fits[rule] = (group, {name: mw(value) for name, value in sums.items()})
    deviation = {rule: max(abs(sums[name] - figures[f"{name}_power_mw"]) for name in GROUPS)
                 for rule, (_, sums) in fits.items()}
    chosen = min(candidates, key=lambda rule: (deviation[rule], list(candidates).index(rule)))
    group, sums = fits[chosen]
    counts = collections.Counter(group[name] for name in live)
    body = []
    for name in GROUPS:
        difference, ok = check(f"group {name}", figures[f"{name}_power_mw"], sums[name])
        body.append([name, counts[name], figures[f"{name}_power_mw"], sums[name], difference])
    for index, name in enumerate(("internal", "switching", "leakage"), 1):
        recomputed = mw(sum(row[index] for row in rows.values()))
        difference, ok = check(f"{name} power", figures[f"{name}_power_mw"], recomputed)
        body.append([name, len(live), figures[f"{name}_power_mw"], recomputed, difference])
    table("groups", "Sign-off's groups",
          f"Rows classified by the rule that reproduces sign-off ({chosen}: {candidates[chosen]}); "
          "macros carry their macro_mw. Internal, switching and leakage are the columns of all rows, "
          "without macro_mw, as sign-off sums them.",
          ["Group", "Cells", "Sign-off (mW)", "Rows (mW)", "Difference (mW)"], body)
    body = [[rule, candidates[rule]] + [sums_[name] - figures[f"{name}_power_mw"] for name in GROUPS]
            for rule, (_, sums_) in fits.items()]
    table("rules", "Classification rules against sign-off", "Difference of each group, rows minus sign-off.",
          ["Rule", "Meaning", "Clock (mW)", "Sequential (mW)", "Combinational (mW)", "Macro (mW)"], body)

    # b. Units ----------------------------------------------------------
    unit, how = design.units()
    std_total = total(std)
    body = []
    for label in UNIT_ROWS:
        names = [name for name in std if unit[name] == label]
        body.append([label, len(names), sum(1 for name in names if name in design.flops),
                     mw(total(names, 1)), mw(total(names, 2)), mw(total(names, 3)), mw(total(names)),
                     100 * total(names) / std_total if std_total else 0.0])
    body.append(["standard cells", len(std), len(design.flops), mw(total(std, 1)), mw(total(std, 2)),
                 mw(total(std, 3)), mw(std_total), 100.0])
    methods = collections.Counter(how[name] for name in std)
    table("units", "Standard cells by unit",
          "Registers and clock gates by name; tree cells by the clock trace; other cells by the unit of most "
          "registers, macro pins and ports in their forward cone, else their backward cone. Cells by method: "
          + ", ".join(f"{label} {count}" for label, count in sorted(methods.items())) + ".",
          ["Unit", "Cells", "Flops", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"], body)
    unattributed = total(name for name in std if unit[name] == "unattributed")
    if unattributed > UNATTRIBUTED_LIMIT * std_total:
        faults.append(f"unattributed cells draw {mw(unattributed):.4f} mW, over {UNATTRIBUTED_LIMIT:.0%} of the standard cells")

    # c. Kinds ----------------------------------------------------------
    kind = design.kinds()
    body = []
    for label, pattern, stage in KINDS:
        names = [name for name in std if kind[name] == pattern]
        body.append([f"{label} ({pattern})", stage, len(names), mw(total(names, 1)), mw(total(names, 2)),
                     mw(total(names, 3)), mw(total(names)), 100 * total(names) / std_total if std_total else 0.0])
    table("kinds", "Standard cells by kind",
          "Tree cells are those on clock nets other than the gates; a name prefix that no rule knows fails the run.",
          ["Kind", "Made by", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"], body)

    # d. Macros ---------------------------------------------------------
    clock_rate = 2 / (figures["period_ns"] * 1e-9)
    body = []
    for name in sorted(design.macros):
        master = cells[name][0]
        liberty = macro_cells[master]
        if liberty["clock"] is None or not liberty["rise_pj"] or not liberty["fall_pj"]:
            raise Fault(f"the Liberty of {master} has no internal_power on a clock pin")
        energy = (sum(liberty["rise_pj"]) / len(liberty["rise_pj"]) + sum(liberty["fall_pj"]) / len(liberty["fall_pj"])) / 2
        if max(liberty["rise_pj"] + liberty["fall_pj"]) - min(liberty["rise_pj"] + liberty["fall_pj"]) > 1e-9:
            faults.append(f"the clock energy of {master} depends on the slew; the mean of its table is not enough")
        transitions, duty, ce_rate = clock_rate, None, None
        if activity is not None:
            pin = f"{name}.{liberty['clock']}"
            enable = f"{name}.{args.enable_pin}"
            if pin not in activity or enable not in activity:
                raise Fault(f"the activity has no {pin if pin not in activity else enable}")
            transitions = activity[pin][0]
            ce_rate, duty = activity[enable]
        clock_w = energy * 1e-12 * transitions
        _, internal, switching, leakage, row_total = rows[name]
        body.append([name, master, mw(internal), mw(switching), mw(leakage), mw(row_total), mw(adder[name]),
                     transitions, duty, ce_rate, energy, mw(clock_w),
                     100 * clock_w / row_total if row_total else 0.0])
    table("macros", "Macros",
          f"Liberty rows of instances.tsv and macro_mw of {args.limits.name}; clock transitions per second and "
          f"the {args.enable_pin} duty from the activity file ({'given' if activity else 'not given: the clock at 2/period'}); "
          "energy per clock edge, the mean of rise_power and fall_power on the clock pin of the macro's Liberty; "
          "clock power = energy per edge x clock transitions per second.",
          ["Instance", "Master", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Row (mW)", "macro_mw (mW)",
           "clk (1/s)", f"{args.enable_pin} duty", f"{args.enable_pin} (1/s)", "Energy per edge (pJ)",
           "Clock (mW)", "Clock of row (%)"], body)

    # e. Reconciliation -------------------------------------------------
    body = []
    sum_rows = mw(total(live))
    sum_adders = mw(sum(adder.values()))
    for what, figure, recomputed, text in (
            ("total", figures["power_mw"], sum_rows + sum_adders, "power_mw against all rows + macro_mw"),
            ("standard cells", figures["power_mw"] - figures["macro_power_mw"], mw(std_total),
             "power_mw - macro_power_mw against the rows other than macros"),
            ("macros", figures["macro_power_mw"], mw(total(design.macros)) + sum_adders,
             "macro_power_mw against the macro rows + macro_mw")):
        difference, ok = check(what, figure, recomputed)
        body.append([what, text, figure, recomputed, difference,
                     100 * difference / figure if figure else 0.0, "pass" if ok else "FAIL"])
    table("reconciliation", "Reconciliation",
          f"{len(rows)} rows: {len(live)} cells of the netlist ({len(design.macros)} macros) and "
          f"{len(physical_rows)} fill and tap cells, all at zero power; macro_mw adds {sum_adders:.3f} mW; "
          f"tolerance {TOLERANCE:.1%} of each figure.",
          ["Check", "Meaning", "report.json (mW)", "Rows (mW)", "Difference (mW)", "Difference (%)", "Verdict"], body)

    # f. Registers behind clock gates ------------------------------------
    body = []
    gate_of = {name: design.gate_of(name) for name in design.flops}
    share = design.tree_shares({name: rows[name][4] for name in design.clock_cells})
    all_flops = [name for name in cells if name in design.flops]
    for label in UNIT_ROWS:
        flops = [name for name in all_flops if unit[name] == label]
        if not flops:
            continue
        gated = [name for name in flops if gate_of[name]]
        free = [name for name in flops if not gate_of[name]]
        body.append([label, len(flops), len(gated), len(free), mw(total(gated)), mw(total(free)),
                     mw(sum(share[name] for name in gated)), mw(sum(share[name] for name in free))])
    gated = [name for name in all_flops if gate_of[name]]
    free = [name for name in all_flops if not gate_of[name]]
    body.append(["all flops", len(design.flops), len(gated), len(free), mw(total(gated)), mw(total(free)),
                 mw(sum(share[name] for name in gated)), mw(sum(share[name] for name in free))])
    macros = sorted(design.macros)
    gated = [name for name in macros if design.gate_of(name, "clk")]
    free = [name for name in macros if name not in gated]
    body.append(["macros", len(macros), len(gated), len(free), None, None,
                 mw(sum(share[name] for name in gated)), mw(sum(share[name] for name in free))])
    table("registers", "Registers behind clock gates",
          "A register or macro is gated when the net of its clock pin (CLK, or clk of a macro) comes from a clock "
          "gate through tree cells only, and ungated when it comes from the clock port. Tree share: the power of "
          "the tree cells (gates left out), each split evenly over the flops and macros that it clocks.",
          ["Unit", "Flops", "Gated", "Ungated", "Gated flops (mW)", "Ungated flops (mW)",
           "Tree share, gated (mW)", "Tree share, ungated (mW)"], body)

    return report, figures, tables, faults, records


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def cell_text(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        if value != 0 and (abs(value) >= 1e6 or abs(value) < 1e-3):
            return f"{value:.4g}"
        return f"{value:.4f}"
    return str(value)


def rst(level, report, figures, tables, faults):
    out = io.StringIO()
    title = f"Power breakdown of {level}"
    out.write(f"{title}\n{'=' * len(title)}\n\n")
    out.write(f"power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
              f"standard cells {figures['power_mw'] - figures['macro_power_mw']:.3f} mW; "
              f"workload {figures['workload_ns']:.2f} ns at a period of {figures['period_ns']:g} ns.\n\n")
    for title, note, header, body in tables:
        out.write(f"{title}\n{'-' * len(title)}\n\n{note}\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        for line in [header] + body:
            for index, value in enumerate(line):
                out.write(f"   {'*' if index == 0 else ' '} - {cell_text(value)}\n")
        out.write("\n")
    out.write("Verdict\n-------\n\n")
    out.write("\n".join(f"- FAIL: {fault}" for fault in faults) + "\n" if faults else "All figures reconcile.\n")
    return out.getvalue()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power-dir", required=True, type=pathlib.Path,
                        help="sign-off's power folder: instances.tsv and macro*.lib")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="report.json of the same run")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="the level's final routed netlist")
    parser.add_argument("--limits", required=True, type=pathlib.Path, help="the level's limits, table [power]")
    parser.add_argument("--activity", type=pathlib.Path, help="activity.tcl of the run (optional)")
    parser.add_argument("--csv", required=True, type=pathlib.Path, help="CSV of the figures to write")
    parser.add_argument("--rst", type=pathlib.Path, help="reStructuredText to write (also printed)")
    parser.add_argument("--period-ns", type=float, help="the level's clock period, where report.json has none")
    parser.add_argument("--level", help="name of the level in the titles (default: report.json's name)")
    parser.add_argument("--clock-port", action="append", help="clock port of the block (default clk)")
    parser.add_argument("--enable-pin", default="ce_in", help="the macros' chip enable pin")
    args = parser.parse_args(argv)
    args.clock_port = args.clock_port or ["clk"]
    try:
        report, figures, tables, faults, records = breakdown(args)
    except Fault as fault:
        print(f"power_breakdown: FAIL: {fault}", file=sys.stderr)
        return 1
    level = args.level or report.get("name", "?")
    text = rst(level, report, figures, tables, faults)
    sys.stdout.write(text)
    if faults:
        for fault in faults:
            print(f"power_breakdown: FAIL: {fault}", file=sys.stderr)
        return 1
    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "table", "row", "field", "value"])
        for record in records:
            writer.writerow([level if record[0] is None else record[0], *record[1:4],
                             "" if record[4] is None else record[4]])
    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        args.rst.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
