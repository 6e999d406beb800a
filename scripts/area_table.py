#!/usr/bin/env python3
# ------------------------------------------------------------------
# area_table.py : standard-cell area and count after every stage of
# the layout, by kind, with the Vt mix
# ------------------------------------------------------------------
"""Area table of one build.

Reads the instance lists that flow/area_dump.tcl wrote for each stage's
database, follows every cell from the stage that added it, and prints
two tables:

* area by kind after each stage, with the count, the Vt mix by count and
  the utilization over the L as the floorplan check counts it (standard
  cells, spares, taps and macros; decap and fillers left out);
* what each stage changed: cells added and removed, cells resized to
  another footprint (area before and after, up and down apart), and
  swaps that kept the footprint (another Vt).

Kinds follow a cell's name and the stage that added it:

  synthesis   in the synthesized netlist (the flops' scan swap is shown
              as its own area step, but stays in this kind)
  taps        tap and row-end cells
  spares      spare groups (spare_*)
  ports       buffers on the ports and the scan_en port buffer
  placement   cells that timing-driven placement or the placement stage
              added
  tree        cells that the tree builder added
  repair      cells that repair added after the tree or on global routes
              (other than hold cells)
  hold        hold cells (hold*), by the stage that added them
  eco         cells that the ECO stage added (other than hold cells)

A stage whose dump is missing, a line that does not parse, a master of
no known Vt, or a count or sum that differs from the stage's own cells
and cell_area_um2 figures (where the stage wrote them) ends the run with
an error.
"""

import argparse
import collections
import os
import re
import sys

# Stages that a flow may have, in flow order, with their labels.
STAGE_LABELS = [
    ("1_floorplan", "synthesis"),
    ("4_pdn", "taps"),
    ("5_scan_swap", "scan swap"),
    ("6_global_place", "global placement"),
    ("6_spares", "spares"),
    ("7_scan_stitch", "scan stitch"),
    ("8_detail_place", "placement"),
    ("9_cts", "clock tree"),
    ("10_repair", "repair"),
    ("11_groute", "global route"),
    ("12_droute", "detailed route"),
    ("14_eco", "ECO"),
    ("15_vt_recover", "Vt recovery"),
]

KINDS = ["synthesis", "ports", "placement", "tree", "repair", "hold",
         "eco", "spares"]

VT_RE = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PORT_RE = re.compile(r"^(input\d+|output\d+|scan_en_port)$")


def kind_of_master(master):
    """macro, tap, fill or cell, as the floorplan check counts them."""
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    return "cell"


def load(path):
    cells = {}
    core = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# core_um2 "):
                core = float(line.split()[2])
                continue
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4:
                sys.exit(f"area_table: {path}:{number}: cannot parse: {line.rstrip()}")
            name, master, area, clock = words
            cells[name] = (master, float(area), clock == "1")
    if core is None:
        sys.exit(f"area_table: {path}: no core area line")
    return cells, core


def stage_figure(reports, stage, name):
    """A figure of the stage's own report, or None if it wrote none."""
    path = os.path.join(reports, stage + ".txt")
    if not os.path.exists(path):
        return None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == name:
            return float(words[1])
    return None


def origin(name, stage, clock):
    if name.startswith("spare_"):
        return "spares"
    if stage == "1_floorplan":
        return "synthesis"
    if name.startswith("hold"):
        return "hold"
    if PORT_RE.match(name):
        return "ports"
    if stage == "9_cts":
        return "tree"
    if stage in ("6_global_place", "8_detail_place", "7_scan_stitch"):
        return "placement"
    if stage in ("10_repair", "11_groute"):
        return "repair"
    if stage == "14_eco":
        return "eco"
    if clock:
        return "tree"
    sys.exit(f"area_table: {name} appears at {stage}, a stage that adds no cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--dumps", required=True, help="folder of the stage dumps (STAGE.txt)")
    parser.add_argument("--reports", required=True, help="the flow's reports folder")
    parser.add_argument("--stages", required=True,
                        help="the flow's stages in order, from the synthesized netlist on")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    labels = dict(STAGE_LABELS)
    stages = args.stages.split()
    for stage in stages:
        if stage not in labels:
            sys.exit(f"area_table: no stage {stage} in the table's list")
    if "1_floorplan" not in stages or "8_detail_place" not in stages:
        sys.exit("area_table: the stages must include 1_floorplan and 8_detail_place")

    born = {}          # cell -> kind
    hold_stage = {}    # hold cell -> stage that added it
    previous = None
    rows = []
    changes = []
    for stage in stages:
        label = labels[stage]
        path = os.path.join(args.dumps, stage + ".txt")
        if not os.path.exists(path):
            sys.exit(f"area_table: no dump of {stage} in {args.dumps}")
        everything, core = load(path)
        cells = {n: v for n, v in everything.items() if kind_of_master(v[0]) == "cell"}
        taps = sum(v[1] for v in everything.values() if kind_of_master(v[0]) == "tap")
        macros = sum(v[1] for v in everything.values() if kind_of_master(v[0]) == "macro")
        for name, (master, _, clock) in cells.items():
            if name not in born:
                born[name] = origin(name, stage, clock)
                if born[name] == "hold":
                    hold_stage[name] = stage
            if not VT_RE.search(master):
                sys.exit(f"area_table: {name} is a {master}, of no known Vt")
        area = collections.defaultdict(float)
        for name, (_, cell_area, _) in cells.items():
            area[born[name]] += cell_area
        total = sum(v[1] for v in cells.values())
        own_count = stage_figure(args.reports, stage, "cells")
        if own_count is not None and int(own_count) != len(cells):
            sys.exit(f"area_table: {stage}: {len(cells)} cells in the dump, the stage reported {int(own_count)}")
        own = stage_figure(args.reports, stage, "cell_area_um2")
        if own is not None and abs(own - total) > 0.05:
            sys.exit(f"area_table: {stage}: cells sum to {total:.1f} um2, the stage reported {own:.1f}")
        vt = collections.Counter(VT_RE.search(v[0]).group(1) for v in cells.values())
        count = len(cells)
        used = total + taps + macros
        rows.append((stage, label, count, total, dict(area), taps,
                     100.0 * used / core,
                     [100.0 * vt[f] / count for f in ("SL", "L", "R")]))

        if previous is not None:
            added = [n for n in cells if n not in previous]
            removed = [n for n in previous if n not in cells]
            kept = [n for n in cells if n in previous and previous[n][0] != cells[n][0]]
            up = [n for n in kept if cells[n][1] > previous[n][1] + 1e-9]
            down = [n for n in kept if cells[n][1] < previous[n][1] - 1e-9]
            same = [n for n in kept if abs(cells[n][1] - previous[n][1]) <= 1e-9]
            changes.append((
                stage, label,
                len(added), sum(cells[n][1] for n in added),
                len(removed), sum(previous[n][1] for n in removed),
                len(up), sum(previous[n][1] for n in up), sum(cells[n][1] for n in up),
                len(down), sum(previous[n][1] for n in down), sum(cells[n][1] for n in down),
                len(same)))
        previous = cells

    out = []
    out.append(f"# area_table.py from the stage dumps of flow/area_dump.tcl: {args.title}")
    out.append("#")
    out.append("# Area in um2 of standard cells (decap, fillers, taps and macros apart);")
    out.append("# utilization over the L counts cells, taps and macros as the floorplan")
    out.append("# check does; Vt mix in percent of the cells by count.")
    header = ["stage", "cells", "area"] + KINDS + ["taps", "util%", "SLVT%", "LVT%", "RVT%"]
    out.append(" ".join(f"{h:>9}" if i else f"{h:<16}" for i, h in enumerate(header)))
    for stage, label, count, total, area, taps, util, mix in rows:
        fields = [f"{stage:<16}", f"{count:>9d}", f"{total:>9.1f}"]
        fields += [f"{area.get(k, 0.0):>9.1f}" for k in KINDS]
        fields += [f"{taps:>9.1f}", f"{util:>9.2f}"] + [f"{m:>9.2f}" for m in mix]
        out.append(" ".join(fields))
    out.append("")
    out.append("# What each stage changed. Resized: to another footprint, area before -> after.")
    out.append("# Same-size swaps keep the footprint (another Vt or a twin of the same width).")
    out.append(f"{'stage':<16} {'added':>14} {'removed':>14} {'resized up':>24} {'resized down':>24} {'same-size':>9}")
    for (stage, label, n_add, a_add, n_rem, a_rem, n_up, a_up0, a_up1,
         n_dn, a_dn0, a_dn1, n_same) in changes:
        out.append(f"{stage:<16} {n_add:>6d} {a_add:>7.1f} {n_rem:>6d} {a_rem:>7.1f} "
                   f"{n_up:>6d} {a_up0:>7.1f}->{a_up1:>7.1f} {n_dn:>6d} {a_dn0:>7.1f}->{a_dn1:>7.1f} {n_same:>9d}")
    out.append("")
    by_stage = collections.Counter(hold_stage.values())
    final_cells = previous
    hold_area = collections.defaultdict(float)
    for name, stage in hold_stage.items():
        if name in final_cells:
            hold_area[stage] += final_cells[name][1]
    out.append("# Hold cells on the last stage, by the stage that added them")
    for stage in stages:
        if by_stage.get(stage):
            out.append(f"hold_{stage:<14} {by_stage[stage]:>6d} cells added, {hold_area[stage]:>7.1f} um2 left")
    first = {s: r for s, *r in rows}
    placed = first["8_detail_place"][2]
    last = rows[-1][3]
    out.append(f"growth_after_placement_um2 {last - placed:.1f}")
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
