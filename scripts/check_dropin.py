#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_dropin.py : one grade's abstract and layout fit the other's
# ------------------------------------------------------------------
"""Compares two grades of the block for a drop-in swap.

The abstracts must agree in size and in every pin's direction, layers
and shapes, and the layouts in the die polygon, every pin's layer,
shape, place and orientation, and every macro's master, place and
orientation. Prints a PASS or FAIL line an item and a summary line.
"""

import argparse
import re
import sys


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef(path, macro):
    """{'size': (w, h), 'pins': {name: (direction, ((layer, rect), ...))}}"""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", []]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin] = (pins[pin][0], tuple(sorted(pins[pin][1])))
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                rect = tuple(round(float(value), 4) for value in words[1:5])
                pins[pin][1].append((layer, rect))
    if size is None:
        raise ValueError(f"{path}: no macro {macro} with a SIZE")
    return {"size": size, "pins": pins}


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def def_sections(path):
    """Statements of the DIEAREA line and of the PINS and COMPONENTS sections."""
    die = None
    sections = {"PINS": [], "COMPONENTS": []}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("DIEAREA"):
                die = text
            elif text.split(" ")[0] in sections and text.endswith(";") and current is None:
                current = text.split(" ")[0]
            elif current and text == f"END {current}":
                current = None
            elif current:
                statement = f"{statement} {text}".strip()
                if statement.endswith(";"):
                    sections[current].append(statement)
                    statement = ""
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, sections


def read_def(path, macro_pattern):
    die, sections = def_sections(path)
    points = tuple(re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die))

    pins = {}
    for statement in sections["PINS"]:
        name = statement.split()[1]
        layers = tuple(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement))
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins[name] = (layers, placed.groups()[1:] if placed else None)

    macros = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if not re.fullmatch(macro_pattern, words[2]):
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        macros[words[1]] = (words[2],) + (placed.groups() if placed else ("UNPLACED",))
    return {"die": points, "pins": pins, "macros": macros}


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

class Items:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name:<14} {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def differing(first, second):
    names = sorted(set(first) | set(second))
    return [name for name in names if first.get(name) != second.get(name)]


def compare_lef(items, first, second, macro):
    a = read_lef(first, macro)
    b = read_lef(second, macro)
    items.item("lef_size", a["size"] == b["size"],
               f"{a['size'][0]} x {a['size'][1]} um against {b['size'][0]} x {b['size'][1]} um")
    moved = differing(a["pins"], b["pins"])
    items.item("lef_pins", not moved and len(a["pins"]) > 0,
               f"{len(a['pins'])} and {len(b['pins'])} pins, "
               + (f"{len(moved)} differ: {' '.join(moved[:8])}" if moved else "direction, layers and shapes equal"))


def compare_def(items, first, second, macro_pattern):
    a = read_def(first, macro_pattern)
    b = read_def(second, macro_pattern)
    items.item("def_die", a["die"] == b["die"] and len(a["die"]) >= 4,
               f"die polygons of {len(a['die'])} and {len(b['die'])} vertices"
               + (" equal" if a["die"] == b["die"] else " differ"))
    moved = differing(a["pins"], b["pins"])
    items.item("def_pins", not moved and len(a["pins"]) > 0,
               f"{len(a['pins'])} and {len(b['pins'])} pins, "
               + (f"{len(moved)} differ: {' '.join(moved[:8])}" if moved else "layers, places and orientations equal"))
    moved = differing(a["macros"], b["macros"])
    items.item("def_macros", not moved and len(a["macros"]) > 0,
               f"{len(a['macros'])} and {len(b['macros'])} macros, "
               + (f"{len(moved)} differ: {' '.join(moved)}" if moved else "masters, places and orientations equal"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs=2, metavar=("FIRST", "SECOND"), help="abstracts of the two grades")
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("FIRST", "SECOND"), help="layouts of the two grades")
    parser.add_argument("--macro", default="fhtx", help="name of the block in the abstracts")
    parser.add_argument("--macro-masters", default=r"fakeram\S*", help="masters that count as macros in the layouts")
    args = parser.parse_args()
    if not args.lef and not args.defs:
        parser.error("give --lef, --def or both")

    items = Items()
    try:
        if args.lef:
            compare_lef(items, *args.lef, args.macro)
        if args.defs:
            compare_def(items, *args.defs, args.macro_masters)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        items.item("read", False, str(error))
    print(f"check_dropin: {items.passed} passed, {items.failed} failed")
    return 1 if items.failed else 0


if __name__ == "__main__":
    sys.exit(main())
