#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_compare_views.py : tables, tolerances and faults of the comparison
# ------------------------------------------------------------------

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_views as cv  # noqa: E402

# A view of two pins. The check table of a grows by 10 ps a row (clock
# slew) and 1 ps a column (data slew); the early clock-to-output table of
# q grows by 2 ps a row and 20 ps a column (load), the late one by 4 and
# 40.
LIBERTY = """
library (toy) {
  time_unit : "1ps";
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,20,40");
    index_2("0,10,20,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20");
    index_2("1,5,10");
  }
  cell ("fhtx") {
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("0,1,2,3", "10,11,12,13", "20,21,22,23", "30,31,32,33");
        }
        fall_constraint(check) {
          values("0,1,2,3", "10,11,12,13", "20,21,22,23", "30,31,32,33");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("100,120,140", "102,122,142", "104,124,144");
        }
        cell_fall(delay) {
          values("100,120,140", "102,122,142", "104,124,144");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("200,240,280", "204,244,284", "208,248,288");
        }
        cell_fall(delay) {
          values("200,240,280", "204,244,284", "208,248,288");
        }
      }
    }
  }
}
"""


class ComparisonTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.lib = os.path.join(self.folder.name, "toy.lib")
        with open(self.lib, "w") as out:
            out.write(LIBERTY)
        self.model = cv.read_model(self.lib)

    def tearDown(self):
        self.folder.cleanup()

    def test_check_spans_the_slew_cells(self):
        # clock 12 in 10..20, data 5 in 0..10: rows 1-2, columns 0-1
        self.assertAlmostEqual(cv.tolerance(self.model["a"], "setup", [12, 5, 5], [12, 5, 5]), 11.0)

    def test_check_spans_both_points_cells(self):
        # the block's clock slew 9 lies in the cell below the top's 12
        self.assertAlmostEqual(cv.tolerance(self.model["a"], "setup", [12, 5, 5], [9, 5, 5]), 21.0)

    def test_output_reads_the_early_group_for_the_earliest(self):
        # clock 5 in 0..10, load interpolated at 3 (half of 1..5)
        self.assertAlmostEqual(cv.tolerance(self.model["q"], "earliest", [5, 3], [5, 3]), 2.0)
        self.assertAlmostEqual(cv.tolerance(self.model["q"], "latest", [5, 3], [5, 3]), 4.0)

    def test_point_outside_a_table_fails(self):
        with self.assertRaises(cv.OutsideTable):
            cv.tolerance(self.model["a"], "setup", [50, 5, 5], [50, 5, 5])

    def test_table_that_turns_fails(self):
        table = self.model["a"][0][2]["rise_constraint"]
        table.values[2][3] = -5.0
        with self.assertRaises(cv.OutsideTable):
            table.spread({"related_pin_transition": 12, "constrained_pin_transition": 5},
                         {"related_pin_transition": 12, "constrained_pin_transition": 5})

    def test_missing_arc_gives_no_tolerance(self):
        self.assertIsNone(cv.tolerance(self.model["a"], "hold", [12, 5, 5], [12, 5, 5]))

    def test_pair_fails_over_tolerance_and_on_one_side_only(self):
        flat = {("a", "setup"): ("input", 15.0, [12, 5, 5]), ("q", "latest"): ("output", 222.0, [5, 3])}
        good = {("a", "setup"): ("input", 20.0, [12, 5, 5]), ("q", "latest"): ("output", 224.0, [5, 3])}
        rows = cv.compare_pair("fast", "func", flat, good, self.model)
        self.assertEqual([row[0] for row in rows], ["PASS", "PASS"])
        bad = {("a", "setup"): ("input", 30.0, [12, 5, 5])}
        rows = {row[3]: row for row in cv.compare_pair("fast", "func", flat, bad, self.model)}
        self.assertEqual(rows["a"][-1], "over tolerance")
        self.assertEqual(rows["q"][-1], "figure on one side only")

    def test_pair_fails_on_a_load_that_differs(self):
        flat = {("q", "latest"): ("output", 222.0, [5, 3])}
        view = {("q", "latest"): ("output", 222.0, [5, 4])}
        rows = cv.compare_pair("fast", "func", flat, view, self.model)
        self.assertTrue(rows[0][-1].startswith("load"))

    def test_shift_arc_moves_one_group(self):
        out = os.path.join(self.folder.name, "moved.lib")
        args = type("Args", (), {"lib": self.lib, "pin": "q", "timing_type": "rising_edge",
                                 "early": "yes", "add": -20.0, "out": out})
        cv.shift_arc(args)
        moved = cv.read_model(out)["q"]
        early = [tables for kind, is_early, tables in moved if is_early][0]
        late = [tables for kind, is_early, tables in moved if not is_early][0]
        self.assertEqual(early["cell_rise"].values[0][0], 80.0)
        self.assertEqual(late["cell_rise"].values[0][0], 200.0)


if __name__ == "__main__":
    unittest.main()
