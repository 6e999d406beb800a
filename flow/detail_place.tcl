# ------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 7_scan_stitch

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so that no port
# meets logic directly, scan outputs included once the chains are
# stitched. scan_en, held by case analysis in func, is left to its tree.
buffer_ports

# Slew, load and fanout limits of the slow corner. The scan enable and
# the stitched chains get their buffers here too.
estimate_parasitics -placement
repair_design

# buffer_ports skips scan_en, and repair can leave flops and gates on the
# port net itself, such as a spare group's gate. These move behind a
# buffer of their own, because sign-off fails a port that meets logic.
set port_loads {}
foreach pin [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] {
    if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend port_loads $pin
    }
}
if {[llength $port_loads]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port_loads \
        -buffer_name scan_en_port -net_name scan_en_port
    puts "detail_place: [llength $port_loads] loads of scan_en moved behind a buffer"
}
global_connect

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

# The DEF goes to sign-off and the pictures, the netlist to the
# equivalence check. Taps carry no logic and stay out of the netlist.
save_stage 8_detail_place
write_def $results/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/placed.v
