#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_dropin.py : one grade's abstract and layout fit the other's
# ------------------------------------------------------------------
"""Compares two grades of the block for a drop-in swap.

The abstracts must agree in size and in every pin's direction, layers
and shapes, and the layouts in the die polygon, every pin's layer,
shape, place and orientation, and every macro's master, place and
orientation. Prints a PASS or FAIL line an item and a summary line.
One grade can instead be compared with a reference summary of a
release, which --write-reference makes from that release's files.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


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


def compare_lef(items, a, b):
    items.item("lef_size", a["size"] == b["size"],
               f"{a['size'][0]} x {a['size'][1]} um against {b['size'][0]} x {b['size'][1]} um")
    moved = differing(a["pins"], b["pins"])
    items.item("lef_pins", not moved and len(a["pins"]) > 0,
               f"{len(a['pins'])} and {len(b['pins'])} pins, "
               + (f"{len(moved)} differ: {' '.join(moved[:8])}" if moved else "direction, layers and shapes equal"))


def compare_def(items, a, b):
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


# ------------------------------------------------------------------
# Reference of a release
# ------------------------------------------------------------------

def plain(summary):
    """The summary as it reads back from JSON, so that both sides compare alike."""
    return json.loads(json.dumps(summary))


def dumps(value, indent=0):
    """JSON with tables opened out and lists on one line, so that a pin or a macro is one row."""
    if not isinstance(value, dict) or not value:
        return json.dumps(value)
    rows = [f"{' ' * (indent + 1)}{json.dumps(key)}: {dumps(entry, indent + 1)}" for key, entry in value.items()]
    return "{\n" + ",\n".join(rows) + "\n" + " " * indent + "}"


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def write_reference(args):
    path = Path(args.write_reference)
    reference = json.loads(path.read_text()) if path.exists() else {"levels": {}}
    generated = f"generated by scripts/check_dropin.py --write-reference from commit {args.commit}; do not edit"
    if reference.get("generated", generated) != generated:
        raise ValueError(f"{path} holds levels of another commit: {reference['generated']}")
    entry = {}
    if args.lef:
        entry["lef"] = {"macro": args.macro, "source": args.lef[0], "sha256": digest(args.lef[0])}
        entry["lef"] |= plain(read_lef(args.lef[0], args.macro))
    if args.defs:
        entry["def"] = {"source": args.defs[0], "sha256": digest(args.defs[0])}
        entry["def"] |= plain(read_def(args.defs[0], args.macro_masters))
    reference["levels"][args.level] = entry
    path.write_text(dumps({"generated": generated, "levels": dict(sorted(reference["levels"].items()))}) + "\n")
    print(f"check_dropin: wrote level {args.level} to {path}")


def compare_reference(items, args):
    """This grade's files against the reference's entry for its level."""
    reference = json.loads(Path(args.reference).read_text())
    entry = reference.get("levels", {}).get(args.level)
    if entry is None:
        raise ValueError(f"{args.reference} holds no level {args.level}")
    for view, given in (("lef", args.lef), ("def", args.defs)):
        if given and view not in entry:
            raise ValueError(f"{args.reference} holds no {view.upper()} of level {args.level}")
    if args.lef:
        macro = args.macro or entry["lef"]["macro"]
        compare_lef(items, entry["lef"], plain(read_lef(args.lef[0], macro)))
    if args.defs:
        compare_def(items, entry["def"], plain(read_def(args.defs[0], args.macro_masters)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", metavar="LEF", help="abstracts of the two grades, or of one against a reference")
    parser.add_argument("--def", dest="defs", nargs="+", metavar="DEF", help="layouts of the two grades, or of one against a reference")
    parser.add_argument("--macro", help="name of the block in the abstracts (default fhtx, or the reference's)")
    parser.add_argument("--macro-masters", default=r"fakeram\S*", help="masters that count as macros in the layouts")
    parser.add_argument("--reference", metavar="FILE", help="compare one grade with this reference summary")
    parser.add_argument("--write-reference", metavar="FILE", help="add one grade's summary to this reference")
    parser.add_argument("--level", help="level of the grade in the reference")
    parser.add_argument("--commit", help="commit of the release that the summarised files were built from")
    args = parser.parse_args()
    if not args.lef and not args.defs:
        parser.error("give --lef, --def or both")
    if args.reference and args.write_reference:
        parser.error("give --reference or --write-reference, not both")
    files = 1 if args.reference or args.write_reference else 2
    if any(given and len(given) != files for given in (args.lef, args.defs)):
        parser.error(f"give {files} file{'s' if files > 1 else ''} to --lef and --def")
    if files == 1 and not args.level:
        parser.error("a reference needs --level")
    if args.write_reference and not args.commit:
        parser.error("--write-reference needs --commit")

    if args.write_reference:
        args.macro = args.macro or "fhtx"
        try:
            write_reference(args)
        except (OSError, ValueError, AttributeError, IndexError) as error:
            print(f"check_dropin: no reference written: {error}")
            return 1
        return 0

    items = Items()
    try:
        if args.reference:
            compare_reference(items, args)
        else:
            if args.lef:
                compare_lef(items, *(read_lef(path, args.macro or "fhtx") for path in args.lef))
            if args.defs:
                compare_def(items, *(read_def(path, args.macro_masters) for path in args.defs))
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        items.item("read", False, str(error))
    print(f"check_dropin: {items.passed} passed, {items.failed} failed")
    return 1 if items.failed or not items.passed else 0


if __name__ == "__main__":
    sys.exit(main())
