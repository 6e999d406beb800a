# ------------------------------------------------------------------
# pins.tcl : port pins on the west, notch and south edges
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 2_macros

lassign [die_outline] width height notch_x notch_y

proc bus {name width {first 0}} {
    set bits {}
    for {set i $first} {$i < $first + $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# ------------------------------------------------------------------
# Layer stream, west edge
# ------------------------------------------------------------------

# Every span comes from the free stretch of its edge, and stays a few
# microns inside it so that snapping to a track keeps each pin there.
set layer_ports [concat [bus lm_data 64] {lm_valid lm_ready lm_cfg lm_sym lm_slot} [bus lm_data 64 64]]
lassign [free_span west] west_low west_high
if {$west_high - $west_low < 6.0} {
    error "pins: no free stretch on the west edge"
}
place_edge $layer_ports {M4 M6} vertical 0.0 +1 [expr {$west_low + 3.0}] [expr {$west_high - 3.0}]

# ------------------------------------------------------------------
# Framer stream, notch edge
# ------------------------------------------------------------------

# The notch edge is part of the die boundary, so these are boundary
# pins of the L like those on the outer edges. The easternmost weight
# macro stands a micron behind this edge and blocks M4, so the pins
# are on M6, packed at the foot of the edge next to the output register
# in the strip under the notch.
set framer_ports [concat [bus fh_data 32] {fh_valid fh_ready fh_last fh_sym fh_slot} [bus fh_data 32 32]]
place_edge $framer_ports {M6} vertical $notch_x -1 {*}[framer_span [llength $framer_ports]]

# ------------------------------------------------------------------
# Clock, reset and scan, south edge
# ------------------------------------------------------------------

# The scan pins of one chain sit side by side. The clock takes the east
# end of its stretch here and is moved to the register mass once cells
# are placed.
set test_ports {}
for {set chain 0} {$chain < $::env(PLACE_CHAINS)} {incr chain} {
    lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend test_ports rst_n scan_en

lassign [south_spans] test_low test_high clock_low clock_high
if {$test_high - $test_low < 6.0} {
    error "pins: no free stretch on the south edge"
}
place_edge $test_ports {M5 M7} horizontal 0.0 +1 $test_low $test_high
place_edge clk {M7} horizontal 0.0 +1 $clock_high $clock_high

save_stage 3_pins
