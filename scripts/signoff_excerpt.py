#!/usr/bin/env python3
# ------------------------------------------------------------------
# signoff_excerpt.py : excerpts of a sign-off run for runs/signoff
# ------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, type=pathlib.Path)
parser.add_argument("--log", required=True, type=pathlib.Path)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

HEADER = f"# {args.run}, written by scripts/signoff_excerpt.py from the sign-off's report and log\n"
GROUPS = ["slack", "clocks", "ir", "power", "drc", "lvs", "routing", "electrical", "goals",
          "coverage", "mutants", "equiv", "rtl", "gatesim"]

# Items of the main groups
report = json.loads(args.report.read_text())
lines = []
for name in GROUPS:
    if name not in report["checks"]:
        sys.exit(f"signoff_excerpt: no group {name} in {args.report}")
    group = report["checks"][name]
    lines.append(f"== {name}: {group.get('status', 'unknown')}")
    for item in group.get("items", []):
        lines.append(f"  {item['status']:5s} {item['name']}: {item['text']}")
(args.out / "items.txt").write_text(HEADER + "\n".join(lines) + "\n")

# Summary lines of the command's output, up to its verdict
summary = []
for line in args.log.read_text().splitlines():
    if line.startswith(("PASS ", "FAIL ", "N/A ", "signoff ", "        note:")) or line.startswith("SIGNOFF"):
        summary.append(line)
    if line.startswith("SIGNOFF"):
        break
if not summary or not summary[-1].startswith("SIGNOFF"):
    sys.exit(f"signoff_excerpt: no verdict in {args.log}")
(args.out / "summary.txt").write_text(HEADER + "\n".join(summary) + "\n")
