# ------------------------------------------------------------------
# cts.tcl : clock tree over the registers and SRAMs
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 8_detail_place {slow fast} {func shift} 0

# The platform prices clock wires at 51 ohm/um, and the tree is routed
# on M4 to M7, where M5's 19 ohm/um is the nearer figure.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

estimate_parasitics -placement

# Sink clusters are bounded by count and span, so that the leaf drivers
# stay small and the large buffers stand only at the root and trunk.
set cts_args [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT)]
if {$::env(CTS_LEAF_BUFFER) ne ""} {
    lappend cts_args -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM)
}

# Options of the router's own, such as the bound on skew, come from a
# hook kept with the tools.
if {$::env(ROUTE_HOOKS) ne ""} {
    source $::env(ROUTE_HOOKS)/cts.tcl
}

# The SRAM clock pins stay on the net. The builder balances them with
# the registers (within 10 ps of their mean), whereas taking them off
# and hanging them on the nearest leaf afterwards left the far weight
# macros 250 ps late.
clock_tree_synthesis {*}$cts_args

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# The port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(FLOW_SDC)
}
set_mode func
estimate_parasitics -placement

open_figures 9_cts
stage_figures
close_figures

report_clock_latency > $reports/9_cts_latency.rpt
report_clock_skew -setup >> $reports/9_cts_latency.rpt
report_clock_skew -hold  >> $reports/9_cts_latency.rpt

save_stage 9_cts
