# ------------------------------------------------------------------
# fill.tcl : filler cells in every gap of the rows
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 12_droute

# Plain fillers only: decap cells placed after routing can break the
# spacing to wires already on M1 and M2.
filler_placement $::env(FILL_MASTERS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage 13_fill

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[cell_kind [$inst getMaster]] eq "fill"} {
        incr count
    }
}
open_figures 13_fill
figure fill_cells $count
close_figures
