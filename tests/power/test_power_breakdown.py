#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_power_breakdown.py : the power breakdown on a toy layout
# ------------------------------------------------------------------

"""scripts/power_breakdown.py on the toy fhtx of tests/power: a clock
buffer, a clock gate, two flops, a fake weight macro, five cells of
logic and a fill and a tap cell, whose figures reconcile; then the
same with one fault each, which must fail."""

import csv
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = HERE.parents[1] / "scripts" / "power_breakdown.py"


class Toy(unittest.TestCase):

    def setUp(self):
        self.folder = pathlib.Path(tempfile.mkdtemp(prefix="power_test_"))
        for name in ("final.v", "fhtx.limits.toml", "signoff"):
            source = HERE / name
            if source.is_dir():
                shutil.copytree(source, self.folder / name)
            else:
                shutil.copy(source, self.folder / name)
        self.csv = self.folder / "out" / "breakdown.csv"

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_script(self, activity=True):
        signoff = self.folder / "signoff"
        command = [sys.executable, str(SCRIPT), "--power-dir", str(signoff / "power"),
                   "--report", str(signoff / "report.json"), "--netlist", str(self.folder / "final.v"),
                   "--limits", str(self.folder / "fhtx.limits.toml"), "--csv", str(self.csv),
                   "--rst", str(self.folder / "out" / "breakdown.rst")]
        if activity:
            command += ["--activity", str(signoff / "activity" / "activity.tcl")]
        return subprocess.run(command, capture_output=True, text=True)

    def figures(self):
        table = {}
        with open(self.csv, newline="") as handle:
            for record in csv.DictReader(handle):
                table[(record["table"], record["row"], record["field"])] = record["value"]
        return table

    def edit(self, path, old, new):
        path = self.folder / path
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new))

    def assert_fails(self, *words):
        done = self.run_script()
        self.assertEqual(done.returncode, 1, done.stdout + done.stderr)
        for word in words:
            self.assertIn(word, done.stderr)
        self.assertFalse(self.csv.exists(), "a failed run must write no CSV")

    # -- the toy as it is ---------------------------------------------

    def test_reconciles(self):
        done = self.run_script()
        self.assertEqual(done.returncode, 0, done.stderr)
        self.assertIn("All figures reconcile.", done.stdout)
        figures = self.figures()
        # Sign-off's groups come back from the rows: the clock gate is in the clock group.
        for group, value in (("clock", 0.00402), ("sequential", 0.00504), ("combinational", 0.001405), ("macro", 3.601)):
            self.assertAlmostEqual(float(figures[("groups", group, "Rows (mW)")]), value, places=9)
        self.assertEqual(figures[("groups", "clock", "Cells")], "2")
        for check in ("total", "standard cells", "macros"):
            self.assertEqual(figures[("reconciliation", check, "Verdict")], "pass")

    def test_units(self):
        self.assertEqual(self.run_script().returncode, 0)
        figures = self.figures()
        cells = {unit: int(figures[("units", unit, "Cells")])
                 for unit in ("input", "lanes", "output", "scan", "clock tree", "unattributed")}
        # input: its flop and _103_ (by its backward cone, lm_data[1]); lanes: the gate,
        # its flop, _101_ and _102_ (forward cone); output3 drives fh_data; input5 only SE pins.
        self.assertEqual(cells, {"input": 2, "lanes": 4, "output": 1, "scan": 1, "clock tree": 1, "unattributed": 0})
        self.assertEqual(figures[("kinds", "port buffers (input*, output*)", "Cells")], "2")
        self.assertEqual(figures[("registers", "all flops", "Ungated")], "1")

    def test_macro_clock(self):
        self.assertEqual(self.run_script().returncode, 0)
        figures = self.figures()
        macro = "u_bank_a.g_macro[0].u_ram"
        # 1 pJ an edge at 2e9 edges a second: 2 mW of the row's 2.101 mW.
        self.assertAlmostEqual(float(figures[("macros", macro, "Energy per edge (pJ)")]), 1.0)
        self.assertAlmostEqual(float(figures[("macros", macro, "Clock (mW)")]), 2.0)
        self.assertAlmostEqual(float(figures[("macros", macro, "ce_in duty")]), 0.25)
        self.assertAlmostEqual(float(figures[("macros", macro, "macro_mw (mW)")]), 1.5)

    def test_without_activity(self):
        # The clock then runs at 2 / period: 2e9 edges a second at 1 ns.
        self.assertEqual(self.run_script(activity=False).returncode, 0)
        self.assertAlmostEqual(float(self.figures()[("macros", "u_bank_a.g_macro[0].u_ram", "Clock (mW)")]), 2.0)

    # -- faults --------------------------------------------------------

    def test_row_not_in_netlist(self):
        self.edit("signoff/power/instances.tsv", "_102_\tAND2x2_ASAP7_75t_R", "_999_\tAND2x2_ASAP7_75t_R")
        self.assert_fails("not in the netlist", "_999_")

    def test_cell_without_row(self):
        path = self.folder / "signoff/power/instances.tsv"
        path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("_102_")))
        self.assert_fails("no row in instances.tsv", "_102_")

    def test_total_does_not_reconcile(self):
        path = self.folder / "signoff/report.json"
        report = json.loads(path.read_text())
        report["figures"]["power_mw"] += 0.01
        path.write_text(json.dumps(report))
        self.assert_fails("total:")

    def test_missing_macro_mw(self):
        # Without the limits' adder the macro group and the total lose 1.5 mW.
        self.edit("fhtx.limits.toml", "macro_mw.fakeram_test = 1.5", "macro_mw.fakeram_test = 0.5")
        self.assert_fails("group macro", "total:")

    def test_missing_figure(self):
        path = self.folder / "signoff/report.json"
        report = json.loads(path.read_text())
        del report["figures"]["macro_power_mw"]
        path.write_text(json.dumps(report))
        self.assert_fails("macro_power_mw")

    def test_unreadable_row(self):
        self.edit("signoff/power/instances.tsv", "1e-07\t2e-07\t1e-09\t3.01e-07", "1e-07\tlots\t1e-09\t3.01e-07")
        self.assert_fails("not a number")

    def test_unknown_prefix(self):
        self.edit("final.v", "output3", "wire3")
        self.edit("signoff/power/instances.tsv", "output3", "wire3")
        self.assert_fails("unclassified", "wire3")

    def test_fill_with_power(self):
        self.edit("signoff/power/instances.tsv", "TAP_1\tTAPCELL_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0",
                  "TAP_1\tTAPCELL_ASAP7_75t_R\t0.0\t0.0\t1e-09\t1e-09")
        self.assert_fails("fill or tap cells with power", "TAP_1")


if __name__ == "__main__":
    unittest.main()
