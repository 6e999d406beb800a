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

# Three pairs along the south edge, under the notch. Sorted by name,
# bank A's macros come before bank B's, so macro k of both banks holds
# the same antennas and shares a pair. Its channel keeps the address,
# write and read registers beside the pins. The row ends at the east
# edge of the core and leaves the west to the lanes.
set weight [macros_of fakeram_256x128]
if {[llength $weight] != 6} {
    error "macros: expected 6 fakeram_256x128, found [llength $weight]"
}

set weight_width   [lindex [size_of [lindex $weight 0]] 0]
set weight_channel 12.0
set pair_gap       2.16
set pair_width     [expr {2 * $weight_width + $weight_channel}]
set row_x [expr {$width - $margin - 3 * $pair_width - 2 * $pair_gap}]

for {set pair 0} {$pair < 3} {incr pair} {
    set x [expr {$row_x + $pair * ($pair_width + $pair_gap)}]
    place_pair [lindex $weight $pair] [lindex $weight [expr {$pair + 3}]] $x $margin $weight_channel
}

# ------------------------------------------------------------------
# Beam grid
# ------------------------------------------------------------------

# One pair at the north edge of the output corner, clear of the notch
# edge so the scaler and output register sit between it and the pins.
set grid [macros_of fakeram7_256x32]
if {[llength $grid] != 2} {
    error "macros: expected 2 fakeram7_256x32, found [llength $grid]"
}

lassign [size_of [lindex $grid 0]] grid_width grid_height
set grid_channel 8.0
set output_room  14.0
set grid_x [expr {$notch_x - $margin - $output_room - 2 * $grid_width - $grid_channel}]
set grid_y [expr {$height - $margin - $grid_height}]
place_pair {*}$grid $grid_x $grid_y $grid_channel

# ------------------------------------------------------------------
# Rows around the macros
# ------------------------------------------------------------------

set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2.16

foreach name [concat $weight $grid] {
    set box [[$block findInst $name] getBBox]
    puts [format "macro %-40s %-3s at %8.3f %8.3f" $name [[$block findInst $name] getOrient] \
              [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

save_stage 2_macros
