# ------------------------------------------------------------------
# fill.tcl : filler cells in every gap of the rows
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 12_droute

# Plain fillers take what the decap left. Decap placed after routing
# can break the spacing to wires already on M1 and M2.
filler_placement $::env(FILL_MASTERS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage 13_fill

set count 0
set decap 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        incr decap
    } elseif {[cell_kind [$inst getMaster]] eq "fill"} {
        incr count
    }
}
open_figures 13_fill
figure fill_cells $count
figure decap_cells $decap
close_figures
