#!/usr/bin/env python3
"""Compare the block's Liberty models with the routed block, port by port.

Subcommands:
  top    write a top with one instance of the block, from its netlist's ports
  shift-arc  write a copy of a model with one pin's arc of one timing type
         moved by a number of ps at every table entry, to see check fail
  check  compare the figures of the flat and the model sessions of
         compare_views.tcl, with a tolerance for each figure taken from the
         model's own tables, and fail on any figure over its tolerance

Tolerance. The model gives each check and each clock-to-output delay as a
table over the clock's slew and the data's slew or the output's load, and a
timer interpolates between the table's index points. Every such table of the
model grows or falls steadily along each of its axes, so the block's own
figure at a point between four index points lies within the range of the four
entries around it. The tolerance of a figure is that range, the largest of the
rise and fall tables that give it, at the point where the top reads the model
(slews and load from the model session). A point outside a table's index range
fails, since the bound does not hold there.

Only the slew axes span their cell. The top reads the model at slews of its
own, since its drivers see the model's pin capacitance and not the port's
wires, and between two index points the model resolves the slew no finer than
one step of its index. The load is not such a gap: at every output the top's
load (the constraints' load and the model's pin capacitance) must equal the
port net's capacitance in the flat timing within 1%, or the figure fails, and
the load axis is interpolated at that load.
"""

import argparse
import re
import sys

GROUPS = [("lm_*", re.compile(r"lm_")), ("fh_*", re.compile(r"fh_")),
          ("rst_n", re.compile(r"rst_n$")), ("scan_en", re.compile(r"scan_en$")),
          ("scan_*", re.compile(r"scan_(in|out)\["))]


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    raise ValueError(f"port {port} in no port group")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    at = 0
    end = len(text)
    while at < end:
        match = TOKEN.match(text, at)
        if not match:
            if text[at:].strip() == "":
                return
            raise ValueError(f"Liberty: cannot read at character {at}: {text[at:at + 40]!r}")
        at = match.end()
        comment, string, punct, cont, word = match.groups()
        if comment or cont:
            continue
        if string is not None:
            yield ("str", string[1:-1])
        elif punct is not None:
            yield ("p", punct)
        elif word is not None:
            yield ("w", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.args and g.args[0] == name))]


def parse_liberty(text):
    stream = list(tokens(text))
    pos = 0

    def take():
        nonlocal pos
        tok = stream[pos]
        pos += 1
        return tok

    def parse_body(group):
        nonlocal pos
        while True:
            kind, value = take()
            if kind == "p" and value == "}":
                return
            if kind not in ("w", "str"):
                raise ValueError(f"Liberty: unexpected {value!r} at token {pos}")
            name = value
            kind2, value2 = take()
            if kind2 == "p" and value2 == ":":
                parts = []
                while True:
                    k, v = take()
                    if k == "p" and v == ";":
                        break
                    if k == "p" and v == "}":
                        pos -= 1
                        break
                    parts.append(v)
                group.attrs[name] = " ".join(parts)
            elif kind2 == "p" and value2 == "(":
                args = []
                while True:
                    k, v = take()
                    if k == "p" and v == ")":
                        break
                    if k == "p" and v == ",":
                        continue
                    args.append(v)
                k, v = take()
                if k == "p" and v == "{":
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                elif k == "p" and v == ";":
                    group.complex.setdefault(name, []).append(args)
                else:
                    pos -= 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"Liberty: unexpected {value2!r} after {name!r}")

    kind, value = take()
    if value != "library":
        raise ValueError("Liberty: no library group")
    take()
    args = []
    while True:
        k, v = take()
        if k == "p" and v == ")":
            break
        args.append(v)
    take()
    library = Group("library", args)
    parse_body(library)
    return library


def numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip()) if v]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        indices = []
        for i in (1, 2):
            variable = template.attrs.get(f"variable_{i}") if template else None
            index = group.complex.get(f"index_{i}") or (template.complex.get(f"index_{i}") if template else None)
            if variable is None:
                break
            self.variables.append(variable)
            indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.indices = indices
        if len(indices) == 2:
            self.values = rows
        elif len(indices) == 1:
            self.values = [rows[0]]
        else:
            self.values = rows
        for row in self.values:
            if len(indices) and len(row) != len(indices[-1]):
                raise ValueError("Liberty: a table's row does not match its index")

    def spread(self, point):
        """Range of the table over the index cell of each slew axis around
        point (given by variable name), with a load axis interpolated at
        the point's load."""
        ends = []
        for axis, index in zip(self.variables, self.indices):
            x = point[axis]
            if x < index[0] - 1e-9 or x > index[-1] + 1e-9:
                raise OutsideTable(f"{axis} {x:.3f} outside {index[0]:g} to {index[-1]:g}")
            i = 0
            while i < len(index) - 2 and x > index[i + 1]:
                i += 1
            if len(index) == 1:
                ends.append([(0, 1.0)])
            elif axis in LOAD_AXES:
                t = (x - index[i]) / (index[i + 1] - index[i])
                ends.append([(i, 1.0 - t), (i + 1, t)])
            else:
                ends.append([[(i, 1.0)], [(i + 1, 1.0)]])
        if not self.monotone():
            raise OutsideTable("table neither grows nor falls steadily along an axis")
        # Corners of the slew cell, each a weighted sum over the load axis
        def value(choice):
            if len(choice) == 1:
                return sum(w * self.values[0][a] for a, w in choice[0])
            return sum(w1 * w2 * self.values[a][b] for a, w1 in choice[0] for b, w2 in choice[1])
        options = [[e] if e and isinstance(e[0], tuple) else e for e in ends]
        corners = [[]]
        for option in options:
            corners = [c + [o] for c in corners for o in option]
        values = [value(c) for c in corners]
        return max(values) - min(values)


    def monotone(self):
        """Each row and each column grows or falls steadily, within the
        0.01 ps to which the values are written."""
        lines = [row for row in self.values]
        if len(self.indices) == 2:
            lines += [list(column) for column in zip(*self.values)]
        for line in lines:
            steps = [b - a for a, b in zip(line, line[1:])]
            if any(s > 0.01 for s in steps) and any(s < -0.01 for s in steps):
                return False
        return True


LOAD_AXES = ("total_output_net_capacitance",)


class OutsideTable(Exception):
    """A point where the bound does not hold."""
    pass


def read_model(path):
    library = parse_liberty(open(path).read())
    templates = {g.args[0]: g for g in library.groups if g.kind == "lu_table_template"}
    cells = library.find("cell", "fhtx")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells fhtx")
    pins = {}

    def walk(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.args[0]] = child
            elif child.kind == "bus":
                walk(child)
    walk(cells[0])
    model = {}
    for name, pin in pins.items():
        arcs = []
        for timing in pin.find("timing"):
            if timing.attrs.get("related_pin", "").strip('"') != "clk":
                continue
            tables = {g.kind: Table(g, templates) for g in timing.groups}
            arcs.append((timing.attrs.get("timing_type"), "sdf_cond" in timing.attrs, tables))
        model[name] = arcs
    return model


# Tables that give each figure, with the slews they are read at. An input's
# setup and hold are read at the data's rising slew for a rising input and at
# its falling slew for a falling one.
def tolerance(arcs, check, point):
    clock, second = point[0], point[1:]
    selected = []
    for kind, early, tables in arcs:
        if check == "setup" and kind in ("setup_rising", "recovery_rising"):
            selected += [(tables.get("rise_constraint"), second[0]), (tables.get("fall_constraint"), second[1])]
        elif check == "hold" and kind in ("hold_rising", "removal_rising"):
            selected += [(tables.get("rise_constraint"), second[0]), (tables.get("fall_constraint"), second[1])]
        elif check == "latest" and kind == "rising_edge" and not early:
            selected += [(tables.get("cell_rise"), second[0]), (tables.get("cell_fall"), second[0])]
        elif check == "earliest" and kind == "rising_edge" and early:
            selected += [(tables.get("cell_rise"), second[0]), (tables.get("cell_fall"), second[0])]
    selected = [(t, x) for t, x in selected if t is not None]
    if not selected:
        return None
    spreads = []
    for table, x in selected:
        values = {"related_pin_transition": clock, "input_net_transition": clock,
                  "constrained_pin_transition": x, "total_output_net_capacitance": x}
        for variable in table.variables:
            if variable not in values:
                raise ValueError(f"table over {variable}, which the comparison does not read")
        spreads.append(table.spread(values))
    return max(spreads)


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def read_figures(path, model_side):
    figures = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        direction = fields[1] if len(fields) > 1 else ""
        want = 4 + {"input": 3, "output": 2}.get(direction, 0)
        if direction not in ("input", "output") or len(fields) != want:
            raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
        port, direction, check_name, figure = fields[:4]
        value = None if figure == "none" else float(figure)
        point = [float(v) for v in fields[4:]]
        if (port, check_name) in figures:
            raise ValueError(f"{path}:{number}: {port} {check_name} twice")
        figures[(port, check_name)] = (direction, value, point)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def check(args):
    rows = []
    failures = 0
    out = []
    for spec in args.pairs:
        corner, mode, flat_path, model_path, lib_path = spec.split(":")
        flat = read_figures(flat_path, False)
        model_figs = read_figures(model_path, True)
        arcs = read_model(lib_path)
        keys = sorted(set(flat) | set(model_figs))
        worst = {}
        over = 0
        for key in keys:
            port, check_name = key
            verdict = "PASS"
            reason = ""
            if key not in flat or key not in model_figs:
                verdict, reason = "FAIL", "figure on one side only"
                f_val = m_val = diff = tol = None
            else:
                direction, f_val, _ = flat[key]
                _, m_val, point = model_figs[key]
                diff = tol = None
                if f_val is None and m_val is None:
                    reason = "no timed path either side"
                    if arcs.get(port):
                        verdict, reason = "FAIL", "no timed path, but the model has arcs"
                elif f_val is None or m_val is None:
                    verdict, reason = "FAIL", "timed on one side only"
                elif direction == "output" and abs(point[1] - flat[key][2][1]) > 0.01 * flat[key][2][1]:
                    verdict = "FAIL"
                    reason = f"load {point[1]:.3f} fF on the model against {flat[key][2][1]:.3f} fF flat"
                    diff = m_val - f_val
                else:
                    diff = m_val - f_val
                    try:
                        tol = tolerance(arcs.get(port, []), check_name, point)
                    except OutsideTable as error:
                        verdict, reason = "FAIL", str(error)
                    if tol is None and verdict == "PASS":
                        verdict, reason = "FAIL", "no model arc for the figure"
                    elif verdict == "PASS" and abs(diff) > tol:
                        verdict, reason = "FAIL", "over tolerance"
            if verdict == "FAIL":
                over += 1
            group = group_of(port)
            rows.append((verdict, corner, mode, port, check_name, f_val, m_val, diff, tol, reason))
            if diff is not None:
                entry = worst.get(group)
                if entry is None or abs(diff) > abs(entry[0]):
                    worst[group] = (diff, port, check_name, tol)
            else:
                worst.setdefault(group, None)
        failures += over
        out.append(f"{corner} {mode}: {len(keys)} figures, {over} failing")
        for name, _ in GROUPS:
            entry = worst.get(name)
            if entry is None:
                out.append(f"  {name:8s} no timed figure ({'none in the netlist' if name not in worst else 'held by the mode'})")
            else:
                diff, port, check_name, tol = entry
                out.append(f"  {name:8s} worst difference {diff:+.3f} ps at {port} {check_name}, tolerance {tol:.3f} ps")
    with open(args.out, "w") as report:
        report.write("# verdict corner mode port check flat_ps model_ps difference_ps tolerance_ps note\n")
        for verdict, corner, mode, port, check_name, f_val, m_val, diff, tol, reason in rows:
            fmt = lambda v: "-" if v is None else f"{v:.3f}"
            report.write(f"{verdict} {corner} {mode} {port} {check_name} {fmt(f_val)} {fmt(m_val)} "
                         f"{fmt(diff)} {fmt(tol)} {reason}\n".rstrip() + "\n")
    print("\n".join(out))
    for row in rows:
        if row[0] == "FAIL":
            print(" ".join(["FAIL", *row[1:5], row[-1]]
                           + ([f"difference {row[7]:+.3f} ps"] if row[7] is not None else [])
                           + ([f"tolerance {row[8]:.3f} ps"] if row[8] is not None else [])))
    print(f"compare_views: {len(rows)} figures, {failures} failing")
    return 1 if failures else 0


def top(args):
    text = open(args.netlist).read()
    start = text.index("module fhtx")
    header = text[start:text.index(";", start) + 1]
    ports = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", header)[2:]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", text, re.M):
        declarations.setdefault(match.group(3), (match.group(1), match.group(2) or ""))
    missing = [p for p in ports if p not in declarations]
    if missing or not ports:
        raise ValueError(f"{args.netlist}: no declaration for {missing[:3]}")
    lines = [f"// Generated by flow/compare_views.py from {args.netlist}: a top with one",
             "// instance of the block, for timing its Liberty model.",
             f"module fhtx_top ({', '.join(ports)});"]
    for port in ports:
        direction, width = declarations[port]
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    lines.append(f"  fhtx u_fhtx ({', '.join(f'.{p}({p})' for p in ports)});")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


def group_end(text, start):
    """Index just past the brace that closes the group opening at start."""
    depth = 0
    at = text.index("{", start)
    while True:
        char = text[at]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def shift_arc(args):
    text = open(args.lib).read()
    pin_at = text.find(f'pin("{args.pin}")')
    if pin_at < 0:
        raise ValueError(f"{args.lib}: no pin {args.pin}")
    pin_end = group_end(text, pin_at)
    pattern = re.compile(r"timing\s*\(\s*\)\s*\{")
    changed = 0
    out = text[:pin_at]
    at = pin_at
    for match in pattern.finditer(text, pin_at, pin_end):
        end = group_end(text, match.start())
        group = text[match.start():end]
        if re.search(rf"timing_type\s*:\s*{args.timing_type}\s*;", group):
            def move(values):
                return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                              lambda m: f"{float(m.group(0)) + args.add:g}", values.group(0))
            group = re.sub(r'values\s*\((?:\s*"[^"]*"\s*,?\s*\\?\s*)+\)', move, group)
            changed += 1
        out += text[at:match.start()] + group
        at = end
    out += text[at:]
    if changed != 1:
        raise ValueError(f"{args.lib}: {changed} {args.timing_type} groups on {args.pin}")
    with open(args.out, "w") as copy:
        copy.write(out)
    print(f"compare_views: {args.out}, {args.timing_type} of {args.pin} moved by {args.add:+g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p_top = sub.add_parser("top")
    p_top.add_argument("--netlist", required=True)
    p_top.add_argument("--out", required=True)
    p_check = sub.add_parser("check")
    p_check.add_argument("--out", required=True)
    p_check.add_argument("pairs", nargs="+", help="corner:mode:flat:model:library")
    p_shift = sub.add_parser("shift-arc")
    p_shift.add_argument("--lib", required=True)
    p_shift.add_argument("--pin", required=True)
    p_shift.add_argument("--timing-type", required=True)
    p_shift.add_argument("--add", type=float, required=True)
    p_shift.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"top": top, "check": check, "shift-arc": shift_arc}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
