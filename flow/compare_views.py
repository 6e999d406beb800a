#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py : timing views against the routed block
# ------------------------------------------------------------------

# top        a top with one instance of the block, from its netlist
# check      compares the figures of the flat and the model sessions of
#            compare_views.tcl, each within a tolerance from the view's
#            tables, and fails on any figure over it
# shift-arc  a copy of a view with one timing group of a pin moved by a
#            number of ps, for seeing check fail
#
# Tolerance (integration notes, section 10): the range of the view's table
# over the index cells of each slew axis that hold the top's point and the
# block's point, with the load axis interpolated at the top's load. It
# rests on each table growing or falling steadily along each axis, which is
# checked table by table.

import argparse
import re
import sys

GROUPS = [("lm_*", re.compile(r"lm_")), ("fh_*", re.compile(r"fh_")),
          ("rst_n", re.compile(r"rst_n$")), ("scan_en", re.compile(r"scan_en$")),
          ("scan_*", re.compile(r"scan_(in|out)\["))]

SLEW_AXES = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")
LOAD_AXES = ("total_output_net_capacitance",)


def read_text(path):
    with open(path) as file:
        return file.read()


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    raise ValueError(f"port {port} in no port group")


class OutsideTable(Exception):
    """A point or a table where the bound does not hold."""


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    at = 0
    while at < len(text):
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
        if pos >= len(stream):
            raise ValueError("Liberty: ends inside a group")
        tok = stream[pos]
        pos += 1
        return tok

    def arguments():
        args = []
        while True:
            k, v = take()
            if k == "p" and v == ")":
                return args
            if k == "p" and v == ",":
                continue
            args.append(v)

    def body(group):
        nonlocal pos
        while True:
            kind, name = take()
            if kind == "p" and name == "}":
                return
            if kind not in ("w", "str"):
                raise ValueError(f"Liberty: unexpected {name!r} at token {pos}")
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
                args = arguments()
                k, v = take()
                if k == "p" and v == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if not (k == "p" and v == ";"):
                        pos -= 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"Liberty: unexpected {value2!r} after {name!r}")

    kind, value = take()
    if value != "library":
        raise ValueError("Liberty: no library group")
    take()
    library = Group("library", arguments())
    take()
    body(library)
    return library


def numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip()) if v]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for i in (1, 2):
            variable = template.attrs.get(f"variable_{i}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{i}") or template.complex.get(f"index_{i}")
            if not index:
                raise ValueError(f"Liberty: no index_{i} for {variable}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        self.values = [numbers(row) for row in group.complex["values"][0]]
        rows, columns = (len(self.indices[0]), len(self.indices[1])) if len(self.indices) == 2 else \
                        (1, len(self.indices[0]) if self.indices else 1)
        if len(self.values) != rows or any(len(row) != columns for row in self.values):
            raise ValueError(f"Liberty: a {rows} by {columns} table holds "
                             f"{len(self.values)} rows of {[len(r) for r in self.values]}")

    def at(self, a, b):
        return self.values[a][b] if len(self.indices) == 2 else self.values[0][a if self.indices else 0]

    def monotone(self):
        """Each row and each column grows or falls steadily, within the
        0.01 ps to which the values are written."""
        lines = list(self.values)
        if len(self.indices) == 2:
            lines += [list(column) for column in zip(*self.values)]
        for line in lines:
            steps = [b - a for a, b in zip(line, line[1:])]
            if any(s > 0.01 for s in steps) and any(s < -0.01 for s in steps):
                return False
        return True

    def spread(self, top, block):
        """Range over the index cells of each slew axis from the block's
        point to the top's, the load axis interpolated at the top's load.
        Points are given by variable name."""
        if not self.indices:
            raise OutsideTable("a table without an index")
        if not self.monotone():
            raise OutsideTable("a table that neither grows nor falls steadily along an axis")
        choices = []
        for axis, index in zip(self.variables, self.indices):
            if axis in LOAD_AXES:
                x = top[axis]
                cell = self.cell(index, x, axis)
                t = (x - index[cell]) / (index[cell + 1] - index[cell])
                choices.append([[(cell, 1.0 - t), (cell + 1, t)]])
            elif axis in SLEW_AXES:
                low = min(top[axis], block[axis])
                high = max(top[axis], block[axis])
                first = self.cell(index, low, axis)
                last = self.cell(index, high, axis) + 1
                choices.append([[(i, 1.0)] for i in range(first, last + 1)])
            else:
                raise ValueError(f"a table over {axis}, which the comparison does not read")
        corners = [[]]
        for choice in choices:
            corners = [c + [o] for c in corners for o in choice]
        values = []
        for corner in corners:
            if len(corner) == 1:
                values.append(sum(w * self.at(a, 0) for a, w in corner[0]))
            else:
                values.append(sum(w1 * w2 * self.at(a, b) for a, w1 in corner[0] for b, w2 in corner[1]))
        return max(values) - min(values)

    @staticmethod
    def cell(index, x, axis):
        if len(index) < 2:
            raise OutsideTable(f"a table with one index point on {axis}")
        if x < index[0] - 1e-9 or x > index[-1] + 1e-9:
            raise OutsideTable(f"{axis} {x:.3f} outside {index[0]:g} to {index[-1]:g}")
        cell = 0
        while cell < len(index) - 2 and x > index[cell + 1]:
            cell += 1
        return cell


def read_model(path):
    """{pin: [(timing_type, early, {table kind: Table})]} of cell fhtx.
    Early times stand in the groups with an sdf_cond."""
    library = parse_liberty(read_text(path))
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


# The tables that give each figure, and the data slew or load at which each
# is read: a check's rise table at the data's rising slew and its fall table
# at the falling one, a clock-to-output table at the load.
FIGURE_ARCS = {
    "setup": (("setup_rising", "recovery_rising"), None),
    "hold": (("hold_rising", "removal_rising"), None),
    "latest": (("rising_edge",), False),
    "earliest": (("rising_edge",), True),
}


def tolerance(arcs, check, top, block):
    kinds, early = FIGURE_ARCS[check]
    spreads = []
    for kind, is_early, tables in arcs:
        if kind not in kinds or (early is not None and is_early != early):
            continue
        if check in ("setup", "hold"):
            pairs = [("rise_constraint", 1), ("fall_constraint", 2)]
        else:
            pairs = [("cell_rise", 1), ("cell_fall", 1)]
        for name, column in pairs:
            if name not in tables:
                continue
            second = "total_output_net_capacitance" if check in ("latest", "earliest") else "constrained_pin_transition"
            point = lambda p: {"related_pin_transition": p[0], "input_net_transition": p[0], second: p[column]}
            spreads.append(tables[name].spread(point(top), point(block)))
    return max(spreads) if spreads else None


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def read_figures(path):
    """{(port, check): (direction, figure or None, point)}. The point is the
    clock's slew, then the data's rising and falling slew or the load."""
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        direction = fields[1] if len(fields) > 1 else ""
        want = 4 + {"input": 3, "output": 2}.get(direction, 0)
        if direction not in ("input", "output") or len(fields) != want:
            raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
        port, direction, check_name, figure = fields[:4]
        if check_name not in FIGURE_ARCS:
            raise ValueError(f"{path}:{number}: unknown figure {check_name}")
        key = (port, check_name)
        if key in figures:
            raise ValueError(f"{path}:{number}: {port} {check_name} twice")
        figures[key] = (direction, None if figure == "none" else float(figure), [float(v) for v in fields[4:]])
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def compare_pair(corner, mode, flat, model, arcs):
    rows = []
    for key in sorted(set(flat) | set(model)):
        port, check_name = key
        verdict, reason = "PASS", ""
        f_val = m_val = diff = tol = None
        if key not in flat or key not in model:
            verdict, reason = "FAIL", "figure on one side only"
        else:
            direction, f_val, f_point = flat[key]
            _, m_val, m_point = model[key]
            if f_val is None and m_val is None:
                reason = "no timed path either side"
                if arcs.get(port):
                    verdict, reason = "FAIL", "no timed path, but the view has arcs"
            elif f_val is None or m_val is None:
                verdict, reason = "FAIL", "timed on one side only"
            else:
                diff = m_val - f_val
                if direction == "output" and abs(m_point[1] - f_point[1]) > 0.01 * f_point[1]:
                    verdict = "FAIL"
                    reason = f"load {m_point[1]:.3f} fF on the view against {f_point[1]:.3f} fF flat"
                else:
                    try:
                        tol = tolerance(arcs.get(port, []), check_name, m_point, f_point)
                    except OutsideTable as error:
                        verdict, reason = "FAIL", str(error)
                    if verdict == "PASS" and tol is None:
                        verdict, reason = "FAIL", "no arc of the view gives the figure"
                    elif verdict == "PASS" and abs(diff) > tol:
                        verdict, reason = "FAIL", "over tolerance"
        rows.append((verdict, corner, mode, port, check_name, f_val, m_val, diff, tol, reason))
    return rows


def check(args):
    rows = []
    out = []
    for spec in args.pairs:
        corner, mode, flat_path, model_path, lib_path = spec.split(":")
        pair = compare_pair(corner, mode, read_figures(flat_path), read_figures(model_path), read_model(lib_path))
        rows += pair
        failing = sum(1 for row in pair if row[0] == "FAIL")
        out.append(f"{corner} {mode}: {len(pair)} figures, {failing} failing")
        worst = {}
        for verdict, _, _, port, check_name, _, _, diff, tol, _ in pair:
            group = group_of(port)
            if diff is None:
                worst.setdefault(group, None)
            elif worst.get(group) is None or abs(diff) > abs(worst[group][0]):
                worst[group] = (diff, port, check_name, tol)
        for name, _ in GROUPS:
            entry = worst.get(name)
            if entry is None:
                out.append(f"  {name:8s} no timed figure ({'no such port' if name not in worst else 'held by the mode'})")
            elif entry[3] is None:
                out.append(f"  {name:8s} worst difference {entry[0]:+.3f} ps at {entry[1]} {entry[2]}, no tolerance")
            else:
                diff, port, check_name, tol = entry
                out.append(f"  {name:8s} worst difference {diff:+.3f} ps at {port} {check_name}, tolerance {tol:.3f} ps")
    fmt = lambda v: "-" if v is None else f"{v:.3f}"
    with open(args.out, "w") as report:
        report.write("# written by flow/compare_views.py check: every figure of the views against the routed block\n")
        report.write("# verdict corner mode port check flat_ps view_ps difference_ps tolerance_ps note\n")
        for verdict, corner, mode, port, check_name, f_val, m_val, diff, tol, reason in rows:
            report.write(f"{verdict} {corner} {mode} {port} {check_name} {fmt(f_val)} {fmt(m_val)} "
                         f"{fmt(diff)} {fmt(tol)} {reason}".rstrip() + "\n")
    failures = [row for row in rows if row[0] == "FAIL"]
    print("# written by flow/compare_views.py check: the views against the routed block, by port group")
    print("\n".join(out))
    for row in failures:
        print(" ".join(["FAIL", *row[1:5], row[-1]]
                       + ([f"difference {row[7]:+.3f} ps"] if row[7] is not None else [])
                       + ([f"tolerance {row[8]:.3f} ps"] if row[8] is not None else [])))
    print(f"compare_views: {len(rows)} figures, {len(failures)} failing")
    return 1 if failures else 0


# ------------------------------------------------------------------
# Top and faulted copies
# ------------------------------------------------------------------

def top(args):
    text = read_text(args.netlist)
    start = text.index("module fhtx")
    header = text[start:text.index(";", start) + 1]
    ports = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", header)[2:]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", text, re.M):
        declarations.setdefault(match.group(3), (match.group(1), match.group(2) or ""))
    missing = [p for p in ports if p not in declarations]
    if missing or not ports:
        raise ValueError(f"{args.netlist}: no declaration for {missing[:3]}")
    lines = [f"// Written by flow/compare_views.py top from {args.netlist}: a top with one",
             "// instance of the block, for timing its Liberty view.",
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
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def shift_arc(args):
    text = read_text(args.lib)
    pin_at = text.find(f'pin("{args.pin}")')
    if pin_at < 0:
        raise ValueError(f"{args.lib}: no pin {args.pin}")
    pin_end = group_end(text, pin_at)
    changed = 0
    out = text[:pin_at]
    at = pin_at
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text[:pin_end]):
        if match.start() < pin_at:
            continue
        end = group_end(text, match.start())
        group = text[match.start():end]
        early = "sdf_cond" in group
        if re.search(rf"timing_type\s*:\s*{args.timing_type}\s*;", group) and \
                (args.early is None or early == (args.early == "yes")):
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
    note = (f"/* Written by flow/compare_views.py shift-arc: a copy of {args.lib} with the "
            f"{args.timing_type} group{'' if args.early is None else ' (early)' if args.early == 'yes' else ' (late)'}"
            f" of {args.pin} moved by {args.add:+g} ps, for a fault check. */\n")
    with open(args.out, "w") as copy:
        copy.write(note + out)
    print(f"compare_views: {args.out}, {args.timing_type} of {args.pin} moved by {args.add:+g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description="timing views against the routed block")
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
    p_shift.add_argument("--early", choices=("yes", "no"))
    p_shift.add_argument("--add", type=float, required=True)
    p_shift.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"top": top, "check": check, "shift-arc": shift_arc}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
