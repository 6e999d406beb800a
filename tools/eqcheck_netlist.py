#!/usr/bin/env python3
# ------------------------------------------------------------------
# eqcheck_netlist.py : netlist copy without scan outputs for eqcheck
# ------------------------------------------------------------------
"""Copy a gate netlist of fhtx for the equivalence check.

The named output ports become plain wires, so the cells that drive them
stay but are no longer compared. Instances of cells without a logic view
(taps, fillers, decaps) are dropped.
"""

import argparse
import re
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def strip_ports(text, top, ports):
    header = re.compile(r"(\bmodule\s+%s\b\s*(?:#\s*\(.*?\)\s*)?\()(.*?)(\)\s*;)"
                        % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        sys.exit("eqcheck_netlist: module %s not found" % top)

    names = [name.strip() for name in match.group(2).split(",")]
    kept = [name for name in names if name and name not in ports]
    if len(kept) + len(ports) != len([name for name in names if name]):
        sys.exit("eqcheck_netlist: port list of %s lacks one of %s" % (top, ports))

    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?%s\s*;)"
                                 % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit("eqcheck_netlist: no single output declaration of %s" % port)

    return (text[:match.start()] + match.group(1) + ",\n    ".join(kept)
            + match.group(3) + body + text[body_end:])


def drop_physical_cells(text):
    kept = []
    skipping = False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if not skipping and words and PHYSICAL_CELLS.match(words[0]):
            skipping = True
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    text = strip_ports(text, args.top, args.ports)
    text = drop_physical_cells(text)
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
