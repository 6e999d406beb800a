#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py : spare cell groups present, tied, unused and near
# ------------------------------------------------------------------
"""Holds a placed or routed layout to the plan of its spare groups.

Every group of the plan must be present with all its cells, each cell
fixed where the spare stage put it, inside its tile of the grid or, in
a channel group, in the rows of an SRAM channel clear of the lanes
along its pin edges, every input tied low by the group's own tie cell
(the flops' scan inputs and enables, the gate's clock and test enable,
the second flop's data input, tied high, and the gate's enable, on
that flop, aside), and no output driving logic: the first flop, whose
state nothing sets in function, feeds only the second flop's scan
input, next in its chain. For every kind of spare it reports the largest
distance from a logic cell, in the channels or not, to the nearest
spare of that kind, and fails beyond the reach. Tree buffers, tie
cells, decap, fillers and taps are not held. Prints a PASS or FAIL
line an item and a summary line.
"""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

import numpy


# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# Flops and clock gates keep their hierarchical names and seed their
# unit; other gates take the unit of the nearest seed over the nets,
# as in the unit picture.
UNITS = {
    "input":        ["u_input."],
    "weight fetch": ["u_weight_fetch.", "u_bank_a.", "u_bank_b."],
    "lanes":        ["u_lanes."],
    "lane sum":     ["u_lane_sum."],
    "DFT":          ["u_beam_path.u_dft."],
    "serializer":   ["u_beam_path.u_serializer."],
    "statistics":   ["u_beam_path.u_stats."],
    "sorter":       ["u_beam_path.u_sorter."],
    "scaler":       ["u_beam_path.u_scaler."],
    "output":       ["u_beam_path.u_output."],
    "reset":        ["u_reset_tree."],
}
FANOUT_LIMIT = 32
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
UNHELD = PHYSICAL + ("TIELO", "TIEHI")
TREE = ("clkbuf", "clkload")
CHANNEL_GROUP = "spare_ch"

# Inputs of a spare that are not tied low, by kind
FREE_INPUTS = {
    "flop": {"SI", "SE", "CLK"},
    "gate": {"CLK", "SE"},
}


def kind_of(name):
    """nand2_0 -> nand2, flop_1 -> flop, hold_0 -> hold"""
    return re.sub(r"_\d+$", "", name)


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def read_plan(path):
    plan = collections.OrderedDict()
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        group, column, row, kind, master, x, y, orient = line.split()
        plan.setdefault(group, {"tile": (int(column), int(row)), "cells": {}})
        plan[group]["cells"][kind] = (master, int(x), int(y), orient)
    return plan


def read_sizes(platform):
    sizes = {}
    lef_dir = Path(platform) / "lef"
    for lef in sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")):
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, {name: (master, x, y, orient, status)} of the components and
    {y: [(x_low, x_high)]} of the rows."""
    units = None
    components = {}
    rows = collections.defaultdict(list)
    row_line = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0")
    placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    statement = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            row = row_line.match(text)
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif row:
                x, y, count, step = (int(value) for value in row.groups())
                rows[y].append((x, x + count * step))
            elif text.startswith("COMPONENTS "):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + text
                if text.endswith(";"):
                    match = placement.search(statement.strip())
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        components[name.replace("\\", "")] = (master, int(x), int(y), orient, status)
                    statement = ""
    if units is None or not components or not rows:
        sys.exit(f"check_spares: no units, rows or components in {path}")
    return units, components, rows


def read_netlist(path):
    """{instance: (master, {pin: net})} and {net: [(instance, pin)]}"""
    text = Path(path).read_text()
    instance_line = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    keywords = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "//")
    instances = {}
    members = collections.defaultdict(list)
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith(("input", "output")):
            for word in re.split(r"[\s,]+", statement)[1:]:
                if word and not word.startswith("["):
                    ports.add(word.lstrip("\\"))
            continue
        if not statement or statement.startswith(keywords):
            continue
        match = instance_line.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
                members[net].append((name, pin))
        instances[name] = (master, pins)
    if not instances:
        sys.exit(f"check_spares: no instances in {path}")
    return instances, members, ports


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name:<14} {text}")


def some(names):
    names = sorted(names)
    shown = ", ".join(names[:3])
    return shown + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def output_pins(master):
    if master.startswith("TIELO"):
        return {"L"}
    if master.startswith("TIEHI"):
        return {"H"}
    if master.startswith("SDFH"):
        return {"QN"}
    if master.startswith("ICG"):
        return {"GCLK"}
    return {"Y"}


def through_buffers(net, members, instances, seen=None):
    """Loads of a net, walking through buffers and inverters."""
    seen = seen or set()
    loads = []
    for instance, pin in members.get(net, []):
        master = instances[instance][0]
        if pin in output_pins(master):
            continue
        if re.match(r"(BUF|INV|HB)", master) and instance not in seen:
            seen.add(instance)
            out = instances[instance][1].get("Y")
            if out:
                loads += through_buffers(out, members, instances, seen)
            continue
        loads.append((instance, pin))
    return loads


def driven_by_port(net, port, members, instances, through=r"(BUF|INV|HB)"):
    """True if net is the port's net, or one behind buffers and inverters of it."""
    for _ in range(64):
        if net == port:
            return True
        drivers = [(instance, pin) for instance, pin in members.get(net, [])
                   if pin in output_pins(instances[instance][0])]
        if len(drivers) != 1 or not re.match(through, instances[drivers[0][0]][0]):
            return False
        net = instances[drivers[0][0]][1].get("A")
        if net is None:
            return False
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch, um")
    parser.add_argument("--origin", type=float, required=True, help="grid origin in x and y, um")
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a spare, um")
    parser.add_argument("--min-span", type=float, required=True,
                        help="narrowest row of the standard-cell area, um; narrower rows are SRAM channels")
    parser.add_argument("--lane", type=float, required=True,
                        help="sites kept free along each pin edge of a channel, um")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    sizes = read_sizes(args.platform)
    units_per_um, components, rows = read_def(args.def_file)
    instances, members, ports = read_netlist(args.netlist)
    report = Report()
    if not plan:
        sys.exit("check_spares: the plan lists no group")

    # --------------------------------------------------------------
    # Presence and place
    # --------------------------------------------------------------

    def channel_span(x, y):
        """The row segment of an SRAM channel that holds x, y, or None."""
        for low, high in rows.get(y, []):
            if low <= x < high and high - low < args.min_span * units_per_um:
                return low, high
        return None

    missing = []
    moved = []
    off_tile = []
    for group, entry in plan.items():
        column, row = entry["tile"]
        tile = [(args.origin + column * args.pitch) * units_per_um,
                (args.origin + row * args.pitch) * units_per_um,
                (args.origin + (column + 1) * args.pitch) * units_per_um,
                (args.origin + (row + 1) * args.pitch) * units_per_um]
        for kind, (master, x, y, orient) in entry["cells"].items():
            name = f"{group}_{kind}"
            if name not in components or name not in instances:
                missing.append(name)
                continue
            placed_master, placed_x, placed_y, placed_orient, status = components[name]
            family = re.sub(r"x\d.*", "", master)
            if (placed_master != master and not (kind_of(kind) in ("flop", "gate")
                                                  and placed_master.startswith(family))):
                missing.append(f"{name} ({placed_master})")
                continue
            if (placed_x, placed_y, placed_orient, status) != (x, y, orient, "FIXED"):
                moved.append(name)
            width, height = sizes.get(placed_master, (0.0, 0.0))
            if group.startswith(CHANNEL_GROUP):
                span = channel_span(placed_x, placed_y)
                lane = args.lane * units_per_um
                if (span is None or placed_x < span[0] + lane
                        or placed_x + width * units_per_um > span[1] - lane):
                    off_tile.append(name)
            elif not (tile[0] <= placed_x and placed_x + width * units_per_um <= tile[2]
                    and tile[1] <= placed_y and placed_y + height * units_per_um <= tile[3]):
                off_tile.append(name)
    cells = sum(len(entry["cells"]) for entry in plan.values())
    channel_groups = sum(group.startswith(CHANNEL_GROUP) for group in plan)
    report.item("groups", not missing,
                f"{len(plan) - channel_groups} grid and {channel_groups} channel groups of the plan, "
                f"{cells - len(missing)} of {cells} cells present"
                + (f", missing {some(missing)}" if missing else ""))
    report.item("fixed", not moved and not off_tile,
                f"{cells - len(moved)} cells fixed where the spare stage put them, "
                f"{cells - len(off_tile)} inside their tile of {args.pitch:g} um "
                f"or their channel's rows clear of the {args.lane:g} um lanes"
                + (f", moved {some(moved)}" if moved else "")
                + (f", off their tile {some(off_tile)}" if off_tile else ""))

    # --------------------------------------------------------------
    # Ties and loads
    # --------------------------------------------------------------

    untied = []
    used = []
    for group, entry in plan.items():
        tie_net = instances.get(f"{group}_tie", (None, {}))[1].get("L")
        high_net = instances.get(f"{group}_tie_high", (None, {}))[1].get("H")
        enable_net = instances.get(f"{group}_flop_1", (None, {}))[1].get("QN")
        if tie_net is None or high_net is None or enable_net is None:
            untied.append(f"{group} (no tie, tie-high or enable net)")
            continue
        group_cells = {f"{group}_{kind}" for kind in entry["cells"]}
        for net in (tie_net, high_net):
            for instance, pin in members[net]:
                if instance not in group_cells:
                    used.append(f"{net} at {instance}/{pin}")
        for kind in entry["cells"]:
            name = f"{group}_{kind}"
            if name not in instances or kind in ("tie", "tie_high"):
                continue
            master, pins = instances[name]
            free = FREE_INPUTS.get(kind_of(kind), set())
            for pin in sizes_inputs(master, pins):
                if pin in free:
                    continue
                wanted = tie_net
                if kind == "flop_1" and pin == "D":
                    wanted = high_net
                elif kind == "gate" and pin == "ENA":
                    wanted = enable_net
                # Repair may buffer the enable where the second flop's scan
                # output runs far to the next link of its chain.
                if kind == "gate" and pin == "ENA":
                    if not driven_by_port(pins.get(pin, ""), wanted, members, instances, r"(BUF|HB)"):
                        untied.append(f"{name}/{pin}")
                elif pins.get(pin) != wanted:
                    untied.append(f"{name}/{pin}")
            for pin in output_pins(master):
                net = pins.get(pin)
                if net is None:
                    continue
                loads = through_buffers(net, members, instances)
                if kind == "flop_0":
                    # Its state is free from power-up, so it feeds only the
                    # scan input of its group's second flop, next in the chain.
                    wrong = [f"{i}/{p}" for i, p in loads if (i, p) != (f"{group}_flop_1", "SI")]
                elif kind_of(kind) == "flop":
                    wrong = [f"{i}/{p}" for i, p in loads
                             if p != "SI" and not (kind == "flop_1" and i == f"{group}_gate" and p == "ENA")]
                elif kind_of(kind) == "gate":
                    wrong = [f"{i}/{p}" for i, p in loads
                             if not (i in group_cells and p == "CLK")]
                else:
                    wrong = [f"{i}/{p}" for i, p in loads] + ([net] if net in ports else [])
                used += [f"{name}/{pin} to {load}" for load in wrong]
            for pin in ("SE",):
                if pin in free and not driven_by_port(pins.get(pin, ""), "scan_en", members, instances):
                    untied.append(f"{name}/{pin} off scan_en")
    report.item("tied", not untied,
                f"every input tied low by its group's tie cell, the second flop's data high, "
                f"the gate's enable on that flop or its buffers, test enables on scan_en"
                + (f", but not {some(untied)}" if untied else ""))
    report.item("unused", not used,
                "no spare drives logic, the first flop only its group's second flop's scan input, "
                "the second flop only scan inputs and its gate's enable, the gates only their flops"
                + (f", but {some(used)}" if used else ""))

    # --------------------------------------------------------------
    # Units of the logic cells
    # --------------------------------------------------------------

    spare_names = {f"{group}_{kind}" for group, entry in plan.items() for kind in entry["cells"]}
    clock_nets = set()
    for name, (master, pins) in instances.items():
        if master.startswith("ICG") or name.startswith(TREE):
            clock_nets.update(net for pin, net in pins.items() if pin in ("GCLK", "Y", "CLK"))
        elif master.startswith("SDFH"):
            clock_nets.add(pins.get("CLK"))
    unit = {}
    queue = collections.deque()
    for name, (master, _) in instances.items():
        if name in spare_names or master.startswith("fakeram"):
            continue
        for label, prefixes in UNITS.items():
            if name.startswith(tuple(prefixes)):
                unit[name] = label
                queue.append(name)
                break
    while queue:
        name = queue.popleft()
        for net in instances[name][1].values():
            if net in clock_nets or len(members[net]) > FANOUT_LIMIT:
                continue
            for member, _ in members[net]:
                if (member not in unit and member not in spare_names
                        and not instances[member][0].startswith("fakeram")):
                    unit[member] = unit[name]
                    queue.append(member)

    # --------------------------------------------------------------
    # Reach of every kind
    # --------------------------------------------------------------

    def centre(name):
        master, x, y, _, _ = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x / units_per_um + width / 2, y / units_per_um + height / 2)

    logic = [name for name, (master, *_rest) in components.items()
             if name not in spare_names and name in instances
             and not master.startswith(UNHELD) and not master.startswith("fakeram")]
    held = [name for name in logic if not name.startswith(TREE)]
    if not held:
        sys.exit("check_spares: no logic cell to hold")
    for name in held:
        unit.setdefault(name, "other")
    labels = [label for label in list(UNITS) + ["other"] if any(unit[name] == label for name in held)]
    points = numpy.array([centre(name) for name in held])
    channel = numpy.array([channel_span(*components[name][1:3]) is not None for name in held])

    kinds = collections.OrderedDict()
    for group, entry in plan.items():
        for kind in entry["cells"]:
            name = f"{group}_{kind}"
            if kind_of(kind) not in ("tie", "tie_high") and name in components:
                kinds.setdefault(kind_of(kind), []).append(centre(name))
    print(f"check_spares: {len(held)} logic cells held to {args.reach:g} um, {int(channel.sum())} of them "
          f"in SRAM channels, {len(logic) - len(held)} tree cells left out")

    for kind, spots in kinds.items():
        spots = numpy.array(spots)
        distance = numpy.sqrt(((points[:, None, :] - spots[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        worst = int(distance.argmax())
        by_unit = collections.defaultdict(float)
        for name, value in zip(held, distance):
            by_unit[unit[name]] = max(by_unit[unit[name]], float(value))
        x, y = points[worst]
        report.item(f"reach_{kind}", distance.max() <= args.reach,
                    f"{len(spots)} spares, farthest cell {distance.max():.1f} um "
                    f"({held[worst]}, {unit[held[worst]]}, at {x:.1f} {y:.1f}"
                    + (", in a channel" if channel[worst] else "") + "), "
                    + (f"channel cells {distance[channel].max():.1f}, " if channel.any() else "")
                    + ", ".join(f"{label} {by_unit[label]:.1f}" for label in labels)
                    + (f", {int((distance > args.reach).sum())} cells beyond the reach"
                       if distance.max() > args.reach else ""))

    print(f"check_spares: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def sizes_inputs(master, pins):
    """Input pins of a spare by its master's family."""
    outputs = output_pins(master)
    names = set(pins)
    for family, inputs in (("NAND2", {"A", "B"}), ("NOR2", {"A", "B"}), ("INV", {"A"}),
                           ("AOI22", {"A1", "A2", "B1", "B2"}), ("OAI22", {"A1", "A2", "B1", "B2"}),
                           ("XOR2", {"A", "B"}), ("XNOR2", {"A", "B"}), ("BUF", {"A"}),
                           ("HB", {"A"}), ("SDFH", {"D", "SI", "SE", "CLK"}),
                           ("ICG", {"CLK", "ENA", "SE"})):
        if master.startswith(family):
            return sorted(inputs)
    return sorted(names - outputs)


if __name__ == "__main__":
    sys.exit(main())
