# ------------------------------------------------------------------
# final.tcl : final DEF, netlist, SPEF and timing of the block
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 15_vt_recover

# ------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------

# Both are written ahead of extraction, which in OpenROAD drops the
# metal patches of the router. Taps and fillers carry no logic and stay out of the
# netlist.
write_def $results/final.def
set physical [concat TAPCELL_ASAP7_75t_R $::env(FILL_MASTERS)]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $results/final.v

check_placement -verbose

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves the slow
# and the fast corner.
time_extracted final

# ------------------------------------------------------------------
# Timing and figures
# ------------------------------------------------------------------

# The markers are those the router left at its last run, in the ECO
# stage if it rerouted (that stage deletes an older report first). Any
# marker fails this stage too.
set drc_report $reports/14_eco_drc.rpt
if {![file exists $drc_report]} {
    set drc_report $reports/12_droute_drc.rpt
}

open_figures final
stage_figures
set markers [drc_markers $drc_report]
figure drc_markers        $markers
figure slew_faults        [sta::max_slew_violation_count]
figure capacitance_faults [sta::max_capacitance_violation_count]
figure fanout_faults      [sta::max_fanout_violation_count]
close_figures

foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $reports/final_${scene}_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $reports/final_${scene}_hold.rpt
}
# The framer pins' wires cross the easternmost weight macro to the
# output register.
report_checks -scenes func_slow -path_delay max -to [get_ports fh_*] -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $reports/final_func_slow_framer.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

if {$markers ne "0"} {
    error "final: the router left $markers markers, see $drc_report"
}
