# ------------------------------------------------------------------
# macros.tcl : weight and grid SRAMs in facing pairs
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [die_outline] width height notch_x notch_y
set margin $::env(FLOOR_CORE_MARGIN_UM)

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc size_of {name} {
    set master [[$::block findInst $name] getMaster]
    list [expr {double([$master getWidth]) / $::units}] [expr {double([$master getHeight]) / $::units}]
}

# Pins of both SRAMs lie on their west edge. A pair stands with the
# left one mirrored (MY), so both pin edges face a channel between them.
proc place_pair {first second x y channel} {
    set macro_width [lindex [size_of $first] 0]
    place_macro -macro_name $first  -location [list $x $y] -orientation MY
    place_macro -macro_name $second -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
    foreach name [list $first $second] {
        [$::block findInst $name] setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------
# Weight banks
# ------------------------------------------------------------------

# Three pairs side by side west of the notch, the backs of neighbouring
# pairs abutting. Sorted by name, bank A's macros come before bank B's,
# so macro k of both banks holds the same antennas and shares a pair,
# whose channel keeps the address, write and read registers beside the
# pins. The row stands at the north, read pins at its south end, so the
# band below it and the strip under the notch form one region. The
# south row exists only to compare the two at placement.
set weight [macros_of fakeram_256x128]
if {[llength $weight] != 6} {
    error "macros: expected 6 fakeram_256x128, found [llength $weight]"
}

lassign [size_of [lindex $weight 0]] weight_width weight_height
set weight_channel [weight_channel $weight_width]
if {$weight_channel < $::env(FLOOR_WEIGHT_CHANNEL_MIN_UM)} {
    error [format "macros: channels of %.3f um, under the %.1f um minimum" \
               $weight_channel $::env(FLOOR_WEIGHT_CHANNEL_MIN_UM)]
}
puts [format "macros: weight channels of %.3f um" $weight_channel]
set pair_width [expr {2 * $weight_width + $weight_channel}]
set row_x $margin
set row_east [expr {$row_x + 3 * $pair_width}]
if {$row_east > $notch_x - $margin} {
    error [format "macros: the weight row ends at %.3f um, past the notch edge at %.3f um" \
               $row_east [expr {$notch_x - $margin}]]
}

set row_height 0.27
if {$::env(FLOOR_SRAM_ROW) eq "north"} {
    set rows_below [expr {int(($height - 2 * $margin - $weight_height) / $row_height)}]
    set row_y [expr {$margin + $rows_below * $row_height}]
} else {
    set row_y $margin
}

for {set pair 0} {$pair < 3} {incr pair} {
    set x [expr {$row_x + $pair * $pair_width}]
    place_pair [lindex $weight $pair] [lindex $weight [expr {$pair + 3}]] $x $row_y $weight_channel
}

# ------------------------------------------------------------------
# Beam grid
# ------------------------------------------------------------------

# One pair at the north edge of the strip under the notch, clear of the
# notch edge so that the scaler and output register sit between it and
# the framer pins.
set grid [macros_of fakeram7_256x32]
if {[llength $grid] != 2} {
    error "macros: expected 2 fakeram7_256x32, found [llength $grid]"
}

lassign [size_of [lindex $grid 0]] grid_width grid_height
set grid_channel 8.0
set grid_x [expr {$notch_x + $::env(FLOOR_OUTPUT_ROOM_UM)}]
set grid_y [expr {$margin + int(($notch_y - 2 * $margin - $grid_height) / $row_height) * $row_height}]
place_pair {*}$grid $grid_x $grid_y $grid_channel

# ------------------------------------------------------------------
# Rows around the macros
# ------------------------------------------------------------------

set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2.16

# The row must end west of the notch edge after place_macro has put
# the pins on their tracks.
set core_east [expr {round(($notch_x - $margin) * $units)}]
foreach name [concat $weight $grid] {
    set box [[$block findInst $name] getBBox]
    if {[$box xMax] > $core_east && [$box yMax] > round(($notch_y - $margin) * $units)} {
        error "macros: $name reaches past the notch edge"
    }
    puts [format "macro %-40s %-3s at %8.3f %8.3f" $name [[$block findInst $name] getOrient] \
              [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

save_stage 2_macros
