#!/usr/bin/env python3
# ------------------------------------------------------------------
# decap_estimate.py : decap capacitance against switched capacitance
# ------------------------------------------------------------------
"""Estimates the capacitance that the decap cells of a layout add
between VDD and VSS, beside the capacitance switched in one cycle.

The kit has no Liberty view of its decap cells. Each holds one n-type
and one p-type device whose gates sit across the supplies, so its
capacitance is estimated from the devices' fins and gate length in the
kit's netlist of the cell layouts, with the oxide thickness, fin shape
and overlap capacitance of the kit's typical model. The switched
capacitance is P / (V^2 f) from sign-off's power at TT. Both figures
are estimates; no dynamic drop follows from them.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

EPSILON_0 = 8.854e-12


def read_decap_devices(netlist):
    """{cell: [(model, nfin, length_m)]} of the kit's DECAP subcircuits."""
    devices = collections.defaultdict(list)
    cell = None
    for line in Path(netlist).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT":
            cell = words[1] if words[1].startswith("DECAP") else None
        elif words[0].upper() == ".ENDS":
            cell = None
        elif cell and words[0].upper().startswith("M"):
            values = dict(re.findall(r"(\w+)=([0-9.e+-]+)", line))
            if "nfin" not in values or "l" not in values or len(words) < 6:
                sys.exit(f"decap_estimate: no model, nfin or l in '{line.strip()}'")
            devices[cell].append((words[5], int(float(values["nfin"])), float(values["l"]) * 1e-9))
    return devices


def read_model(path, model):
    """eot, epsrox, hfin, tfin, cgso and cgdo of one model card."""
    text = Path(path).read_text()
    start = text.find(f".model {model} ")
    if start < 0:
        sys.exit(f"decap_estimate: no model {model} in {path}")
    end = text.find(".model", start + 1)
    card = text[start:end if end > 0 else len(text)]
    values = {}
    for name in ("eot", "epsrox", "hfin", "tfin", "cgso", "cgdo"):
        match = re.search(rf"\b{name}\s*=\s*([-0-9.e+]+)", card)
        if not match:
            sys.exit(f"decap_estimate: no {name} in model {model}")
        values[name] = float(match.group(1))
    return values


def fin_capacitance(model, length):
    """Gate capacitance of one fin, intrinsic over the gate and both overlaps."""
    width = 2 * model["hfin"] + model["tfin"]
    oxide = model["epsrox"] * EPSILON_0 / model["eot"]
    return oxide * width * length + (model["cgso"] + model["cgdo"]) * width


def read_def_masters(path):
    counts = collections.Counter()
    inside = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside and text.startswith("-"):
                words = text.split()
                if len(words) >= 3:
                    counts[words[2]] += 1
    if not counts:
        sys.exit(f"decap_estimate: no components in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="the kit's cell netlists, one a Vt")
    parser.add_argument("--model", required=True, help="the kit's typical model cards")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--voltage", type=float, required=True, help="supply at TT, V")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    devices = {}
    for netlist in args.netlists:
        devices.update(read_decap_devices(netlist))
    models = {}
    counts = {master: count for master, count in read_def_masters(args.def_file).items()
              if master.startswith("DECAP")}
    if not counts:
        sys.exit(f"decap_estimate: no decap cell in {args.def_file}")

    print(f"{'Cell':<24} {'Count':>7} {'Fins':>5} {'fF each':>8} {'pF':>8}")
    total = 0.0
    for master in sorted(counts):
        if master not in devices or len(devices[master]) != 2:
            sys.exit(f"decap_estimate: {master} has no pair of devices in the kit's netlists")
        # Both gates sit across the supplies, the n gate held high and
        # the p gate held low by the other device.
        each = 0.0
        for model, nfin, length in devices[master]:
            if model not in models:
                models[model] = read_model(args.model, model)
            each += fin_capacitance(models[model], length) * nfin
        fins = sum(nfin for _, nfin, _ in devices[master])
        total += each * counts[master]
        print(f"{master:<24} {counts[master]:>7} {fins:>5} {each * 1e15:>8.3f} {each * counts[master] * 1e12:>8.2f}")

    report = json.loads(Path(args.report).read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"decap_estimate: no power_mw or macro_power_mw in {args.report}")
    frequency = 1e9 / args.period_ns
    switched = {
        "whole block": figures["power_mw"] * 1e-3 / (args.voltage ** 2 * frequency),
        "standard cells": (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3 / (args.voltage ** 2 * frequency),
    }
    print(f"decap_estimate: {sum(counts.values())} decap cells, {total * 1e12:.2f} pF between VDD and VSS (estimate)")
    for what, value in switched.items():
        print(f"decap_estimate: switched in one cycle, {what}: {value * 1e12:.2f} pF "
              f"(P / (V^2 f) at {args.voltage:g} V and {args.period_ns:g} ns, estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
