#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py : scan chain tracing and planted chain faults
# ------------------------------------------------------------------

"""Trace the scan chains of a stitched fhtx netlist, or plant a fault in one."""

import argparse
import pathlib
import re
import sys

CHAINS = 16

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.MULTILINE | re.DOTALL)
ASSIGN   = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)
PIN      = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.DOTALL)
MODULE   = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
OUTPUT   = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

BUFFER   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")


def plain(name):
    """A net or instance name without Verilog escaping."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name + " "


# ------------------------------------------------------------------
# Models and netlist
# ------------------------------------------------------------------

def output_pins(model_paths):
    outputs = {}
    for path in model_paths:
        text = path.read_text()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = set()
            for names in OUTPUT.findall(text[start:end]):
                pins.update(pin.strip() for pin in names.split(","))
            outputs[name] = pins
    return outputs


def outputs_of(cell, outputs):
    if cell in outputs:
        return outputs[cell]
    twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    return outputs.get(twin)


class Netlist:
    def __init__(self, path, outputs):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
        body_start = text.find(";", MODULE.search(text).end()) + 1
        body = text[body_start:]
        self.cells   = {}
        self.pins    = {}
        self.drivers = {}
        self.unknown = set()
        for match in INSTANCE.finditer(body):
            cell, name = plain(match.group(1)), plain(match.group(2))
            if cell in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name]  = pins
            cell_outputs = outputs_of(cell, outputs)
            if cell_outputs is None:
                self.unknown.add(cell)
                continue
            for pin, net in pins.items():
                if pin in cell_outputs and net and not net.startswith("{"):
                    self.drivers[net] = (name, pin)
        for target, source in ASSIGN.findall(body):
            self.drivers[plain(target)] = ("assign", plain(source))

    def instances(self, pattern):
        return sorted(name for name, cell in self.cells.items() if pattern.match(cell))


def back_through_buffers(netlist, net, limit=64):
    """Follow a net back through buffers and inverters to its real source."""
    inversions = 0
    for _ in range(limit):
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, None, inversions
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell = netlist.cells[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = netlist.pins[name].get("A", "")
            continue
        return net, driver, inversions
    return net, ("loop", ""), inversions


# ------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------

def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, end = 1, index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_report(path):
    chains = {}
    for line in path.read_text().splitlines():
        words = tcl_words(line)
        if len(words) < 3 or words[0] != "chain":
            continue
        chain, length = int(words[1]), int(words[2])
        flops = [re.sub(r"\\(.)", r"\1", word) for word in words[3:]]
        if len(flops) != length:
            sys.exit(f"scan_chains: report line of chain {chain} lists {len(flops)} flops for length {length}")
        chains[chain] = flops
    return chains


# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

def trace_chain(netlist, chain, flop_count):
    """Flops of one chain from scan_in to scan_out, or an error text."""
    net, driver, inversions = back_through_buffers(netlist, f"scan_out[{chain}]")
    flops, seen = [], set()
    while True:
        if driver is None:
            if net == f"scan_in[{chain}]":
                return list(reversed(flops)), inversions, None
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return flops[::-1], inversions, f"reaches {net} after {len(flops)} flops"
            return flops[::-1], inversions, f"net {net} has no driver after {len(flops)} flops"
        name, pin = driver
        if name == "loop":
            return flops[::-1], inversions, f"buffer loop at net {net}"
        if not SCAN_FLOP.match(netlist.cells[name]) or pin != "QN":
            return flops[::-1], inversions, \
                f"reaches {netlist.cells[name]} {name} pin {pin} after {len(flops)} flops"
        if name in seen or len(flops) > flop_count:
            return flops[::-1], inversions, f"loops back to {name} after {len(flops)} flops"
        seen.add(name)
        flops.append(name)
        net, driver, more = back_through_buffers(netlist, netlist.pins[name].get("SI", ""))
        inversions += more


def check_enable(netlist, pattern, kind):
    """Every SE pin of the given cells must follow scan_en without inversion."""
    names = netlist.instances(pattern)
    wrong = []
    for name in names:
        source, driver, inversions = back_through_buffers(netlist, netlist.pins[name].get("SE", ""))
        if driver is not None or source != "scan_en" or inversions % 2:
            wrong.append(f"{name} SE from {source}{' inverted' if inversions % 2 else ''}")
    count = len(names)
    if wrong:
        print(f"FAIL scan_enable_{kind} {len(wrong)} of {count} not driven by scan_en, first: {wrong[0]}")
    else:
        print(f"PASS scan_enable_{kind} {count} SE pins follow scan_en")
    return not wrong


def write_include(path, report):
    longest = max(len(flops) for flops in report.values())
    lines = ["// generated by tests/scan/scan_chains.py from the chain report, do not edit",
             f"localparam int CHAINS  = {CHAINS};",
             f"localparam int LONGEST = {longest};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(report[chain])) for chain in range(CHAINS)) + "};",
             "",
             "wire [LONGEST-1:0] flop_qn [CHAINS];",
             ""]
    for chain in range(CHAINS):
        for position, flop in enumerate(report[chain]):
            lines.append(f"assign flop_qn[{chain}][{position}] = dut.{escaped(flop)}.QN;")
        for position in range(len(report[chain]), longest):
            lines.append(f"assign flop_qn[{chain}][{position}] = 1'b0;")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def trace(args):
    for path in [args.netlist, args.report, *args.models]:
        if not path.is_file():
            print(f"FAIL scan_inputs missing file {path}")
            return 1

    netlist = Netlist(args.netlist, output_pins(args.models))
    report  = read_report(args.report)
    failed  = 0
    if netlist.unknown:
        print(f"FAIL scan_models no model for cells {', '.join(sorted(netlist.unknown))}")
        failed += 1
    if sorted(report) != list(range(CHAINS)):
        print(f"FAIL scan_report lists chains {sorted(report)}, not 0 to {CHAINS - 1}")
        return 1

    all_flops = netlist.instances(SCAN_FLOP)
    unscanned = [name for name, cell in netlist.cells.items() if re.match(r"^DFF|^DHL|^DLL", cell)]
    in_chains = {}
    for chain in range(CHAINS):
        flops, inversions, error = trace_chain(netlist, chain, len(all_flops))
        expected = report[chain]
        if error is None and flops != expected:
            first = next((index for index, (seen, want) in enumerate(zip(flops, expected)) if seen != want),
                         min(len(flops), len(expected)))
            error = f"differs from the report at position {first}"
        if error is None and inversions % 2:
            error = f"{inversions} inverters between the flops"
        for flop in flops:
            in_chains.setdefault(flop, []).append(chain)
        if error:
            print(f"FAIL trace_chain_{chain} length {len(flops)}, reported {len(expected)}: {error}")
            failed += 1
        else:
            print(f"PASS trace_chain_{chain} length {len(flops)} from scan_in[{chain}] to scan_out[{chain}]")

    outside = [flop for flop in all_flops if flop not in in_chains]
    shared  = [flop for flop, chains in in_chains.items() if len(chains) > 1]
    if outside or shared or unscanned:
        print(f"FAIL scan_flops {len(all_flops)} scan flops, {len(outside)} outside every chain, "
              f"{len(shared)} in two chains, {len(unscanned)} flops or latches without scan")
        failed += 1
    else:
        print(f"PASS scan_flops {len(all_flops)} scan flops, each in exactly one chain")

    failed += not check_enable(netlist, SCAN_FLOP, "flops")
    failed += not check_enable(netlist, CLOCK_GATE, "clock_gates")

    missing = [flop for chain in range(CHAINS) for flop in report[chain] if flop not in netlist.cells]
    if missing:
        print(f"FAIL scan_report {len(missing)} reported flops not in the netlist, first {missing[0]}")
        return 1
    write_include(args.include, report)
    return 1 if failed else 0


# ------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------

def fault(args):
    report = read_report(args.report)
    chain  = report[args.chain]
    first, second = chain[args.position], chain[args.position + 1]
    text = args.netlist.read_text()

    def si_span(flop):
        instance = re.compile(r"\s\\?" + re.escape(flop) + r"\s*\(").search(text)
        if instance is None:
            sys.exit(f"scan_chains: flop {flop} not found in {args.netlist}")
        match = re.compile(r"\.SI\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)").search(text, instance.end())
        return match.start(1), match.end(1), match.group(1)

    spans = sorted([si_span(first), si_span(second)], reverse=True)
    swapped = {spans[0][2]: spans[1][2], spans[1][2]: spans[0][2]}
    for start, end, net in spans:
        text = text[:start] + swapped[net] + text[end:]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"scan_chains: chain {args.chain}, SI of {first} and {second} swapped in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    verbs  = parser.add_subparsers(dest="verb", required=True)

    tracer = verbs.add_parser("trace", help="trace the chains and write the testbench include")
    tracer.add_argument("--netlist", required=True, type=pathlib.Path)
    tracer.add_argument("--report", required=True, type=pathlib.Path)
    tracer.add_argument("--include", required=True, type=pathlib.Path)
    tracer.add_argument("models", nargs="+", type=pathlib.Path, help="cell and macro models")

    planter = verbs.add_parser("fault", help="swap the scan inputs of two adjacent flops")
    planter.add_argument("--netlist", required=True, type=pathlib.Path)
    planter.add_argument("--report", required=True, type=pathlib.Path)
    planter.add_argument("--chain", type=int, default=7)
    planter.add_argument("--position", type=int, default=120)
    planter.add_argument("--out", required=True, type=pathlib.Path)

    args = parser.parse_args()
    sys.exit(trace(args) if args.verb == "trace" else fault(args))


if __name__ == "__main__":
    main()
