# ------------------------------------------------------------------
# repair_timing.tcl : setup and hold repair behind the tree
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 9_cts

estimate_parasitics -placement

open_figures 10_repair_before
stage_figures
close_figures

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

repair_design

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

# Hold is repaired in every scene at once, so the shift paths of the
# chains and the 50 ps hold of the SRAM pins at FF are covered.
hold_repair $::env(REPAIR_HOLD_MARGIN)

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

open_figures 10_repair
stage_figures
close_figures

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/10_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/10_repair_hold.rpt

save_stage 10_repair
