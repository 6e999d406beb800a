# ------------------------------------------------------------------
# global_route.tcl : global routes and repair on their parasitics
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
source [file dirname [info script]]/channels.tcl
open_routed 10_repair

# ------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------

# Without -allow_congestion any overflow stops the stage, so a saved
# database always has none.
global_route \
    -congestion_report_file $reports/11_groute_congestion.rpt \
    -verbose

estimate_parasitics -global_routing

open_figures 11_groute_before
stage_figures
close_figures

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
hold_repair $::env(REPAIR_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental \
    -congestion_report_file $reports/11_groute_congestion.rpt
report_channels $reports/11_groute_congestion.rpt $reports/11_groute_channels.rpt

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

estimate_parasitics -global_routing

open_figures 11_groute
stage_figures
figure overflow 0
close_figures

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/11_groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/11_groute_hold.rpt

save_stage 11_groute
