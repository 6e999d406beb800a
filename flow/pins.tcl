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

# The database stands for the notch by an obstruction on every layer
# over the notch's rectangle. On M6 the framer pins' line ends abut it,
# and the router reads each as a short and an end-of-line spacing fault
# (69 of each in the 1.0 layout). The M6 obstruction is therefore set
# back in front of the pins: a pocket 72 nm deep from the notch edge,
# reaching 72 nm below the lowest pin and above the highest. 72 nm is
# M6's spacing to a shape wider than 33 nm, as the obstruction is; a
# 64 nm pocket left 71 spacing faults (run route-05).
# 72 nm also covers the layer's end-of-line spacing (37.5 nm) and
# keep-out (50 nm ahead, 48 nm aside), and is narrower than a wire with
# its spacings (32 nm, with 32 nm to a pin and 72 nm to the
# obstruction), so no wire fits in the pocket and the notch stays
# empty. Like the database's own, the new obstructions are system
# reserved: the DEF carries the polygon and no blockage.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pocket [expr {round(0.072 * $units)}]
set framer_low  {}
set framer_high {}
foreach port $framer_ports {
    foreach bpin [[$block findBTerm $port] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend framer_low  [$box yMin]
            lappend framer_high [$box yMax]
        }
    }
}
set pocket_low  [expr {[tcl::mathfunc::min {*}$framer_low]  - $pocket}]
set pocket_high [expr {[tcl::mathfunc::max {*}$framer_high] + $pocket}]
set m6 [[ord::get_db_tech] findLayer M6]
set notch_obstruction {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$obstruction isSystemReserved]} {
        lappend notch_obstruction $obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
if {[llength $notch_obstruction] != 5} {
    error "pins: expected one system obstruction over the notch on M6, found [expr {[llength $notch_obstruction] / 5}]"
}
lassign $notch_obstruction obstruction x0 y0 x1 y1
if {$pocket_low <= $y0 || $pocket_high >= $y1} {
    error "pins: the framer pins' pocket leaves the notch edge"
}
odb::dbObstruction_destroy $obstruction
foreach rect [list \
        [list $x0 $y0 $x1 $pocket_low] \
        [list [expr {$x0 + $pocket}] $pocket_low $x1 $pocket_high] \
        [list $x0 $pocket_high $x1 $y1]] {
    [odb::dbObstruction_create $block $m6 {*}$rect] setIsSystemReserved 1
}
puts [format "pins: M6 notch obstruction set back %.3f um from y %.3f to %.3f um" \
          [expr {double($pocket) / $units}] [expr {double($pocket_low) / $units}] \
          [expr {double($pocket_high) / $units}]]

# The pocket lets the router end an M6 wire or via at the notch edge on a
# track between two pins, where the die edge itself stands for the notch
# and such a shape is 67 nm from it against the 72 nm it needs. M5 and M7
# are therefore blocked in a strip along the edge beside the pocket, so
# that no via lands there and M6 reaches the edge only on a pin's track.
set strip [expr {round(0.150 * $units)}]
foreach layer {M5 M7} {
    [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
         [expr {$x0 - $strip}] $pocket_low $x0 $pocket_high] setIsSystemReserved 1
}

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
