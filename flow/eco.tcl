# ------------------------------------------------------------------
# eco.tcl : last timing repairs on the routed database
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 13_fill

file delete -force $reports/14_eco_drc.rpt
time_extracted 13_fill

proc decap_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match DECAP* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

open_figures 14_eco_before
stage_figures
figure decap_cells [decap_count]
close_figures

# ------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------

set setup_target $::env(ECO_SETUP_TARGET_PS)
set hold_target  $::env(ECO_HOLD_TARGET_PS)
set setup_worst  [worst_slack -max]
set hold_worst   [worst_slack -min]
puts [format "eco: setup %.1f ps against %s, hold %.1f ps against %s" \
          $setup_worst $setup_target $hold_worst $hold_target]

set mend [expr {$setup_worst < $setup_target || $hold_worst < $hold_target}]

if {$mend} {

    # --------------------------------------------------------------
    # Repair on extracted wires
    # --------------------------------------------------------------

    # Plain fillers leave the rows so that sized and new cells find
    # room. They go by name, because remove_fillers would take the
    # decap too. The repair keeps the logic as it is and works by
    # sizing, buffering and Vt swaps alone.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_MASTERS)} {
            odb::dbInst_destroy $inst
        }
    }
    set before [llength [[ord::get_db_block] getInsts]]

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning
    hold_repair $hold_target
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    # --------------------------------------------------------------
    # Incremental routing and fill
    # --------------------------------------------------------------

    detailed_route \
        -output_drc      $reports/14_eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_END_ITERATIONS) \
        -verbose         1

    set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]

    filler_placement $::env(FILL_MASTERS)
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose

    save_stage 14_eco
    time_extracted 14_eco

} else {

    # The database was extracted in this session, so the routed file
    # itself is passed on, patches and all.
    puts "eco: every scene meets its target, the routed database stays as it is"
    file copy -force $results/13_fill.odb $results/14_eco.odb
    set added 0
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

open_figures 14_eco
stage_figures
figure eco_cells_added $added
figure decap_cells [decap_count]
set markers 0
if {$mend} {
    set markers [drc_markers $reports/14_eco_drc.rpt]
    figure drc_markers $markers
}
close_figures

# Every marker the router leaves fails the stage, wherever it stands.
if {$markers ne "0"} {
    error "eco: the router left $markers markers, see $reports/14_eco_drc.rpt"
}
