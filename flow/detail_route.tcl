# ------------------------------------------------------------------
# detail_route.tcl : detailed routing and timing on extracted wires
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 11_decap

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# Access points of every cell pin, counted ahead of the route; the
# log keeps the counts.
pin_access

detailed_route \
    -output_drc      $reports/12_droute_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATIONS) \
    -verbose         1

# The database is saved ahead of extraction, which in OpenROAD drops
# the metal patches of the router.
save_stage 12_droute

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

time_extracted 12_droute

open_figures 12_droute
stage_figures
set markers [drc_markers $reports/12_droute_drc.rpt]
figure drc_markers $markers
close_figures

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/12_droute_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/12_droute_hold.rpt

# Every marker the router leaves fails the stage, wherever it stands.
if {$markers ne "0"} {
    error "detail_route: the router left $markers markers, see $reports/12_droute_drc.rpt"
}
