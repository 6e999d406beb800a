# ------------------------------------------------------------------
# spares.tcl : spare cell groups on a grid over the logic
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 6_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set pitch     [expr {round($::env(SPARE_PITCH_UM) * $units)}]
set reach     [expr {$::env(SPARE_REACH_UM) * $units}]
set min_span  [expr {round($::env(SPARE_MIN_SPAN_UM) * $units)}]
set min_cells $::env(SPARE_MIN_CELLS)
set origin    [expr {round($::env(FLOOR_CORE_MARGIN_UM) * $units)}]

# ------------------------------------------------------------------
# Logic cells and rows
# ------------------------------------------------------------------

set logic {}
set taps  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        continue
    }
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows narrower than the span are SRAM channels, which take groups of
# their own in place of the grid's.
set row_height 0
set segments {}
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] >= $min_span} {
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    } else {
        dict lappend channel_rows [list [$box xMin] [$box xMax]] [list [$box yMin] [$row getOrient]]
    }
}

# ------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------

# Combinational spares and hold buffers, then the two scan flops and
# their clock gate. Every input is tied low by the group's tie cell,
# except the gate's enable and the second flop's data input.
set combinational {
    nand2_0 NAND2x1   nand2_1 NAND2x1
    nor2_0  NOR2x1    nor2_1  NOR2x1
    inv_0   INVx1     inv_1   INVx1
    aoi22   AOI22x1   oai22   OAI22x1
    xor2    XOR2x1    xnor2   XNOR2x1
    buf     BUFx2
    hold_0  HB1xp67   hold_1  HB4xp67
}
set sequential {
    flop_0 SDFHx1     flop_1 SDFHx1
    gate   ICGx1
}
set tie_cell {tie TIELOx1 tie_high TIEHIx1}
set vt R

proc spare_master {cell} {
    set master [$::db findMaster ${cell}_ASAP7_75t_$::vt]
    if {$master eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_$::vt"
    }
    return $master
}

# Cells go to the group's rows widest first, each to the row that is
# least filled so far. Returns the cells and the width of each row.
set members [concat $sequential $combinational $tie_cell]
set by_width {}
foreach {kind cell} $members {
    lappend by_width [list $kind $cell [[spare_master $cell] getWidth]]
}

proc spread {group_rows} {
    set row_cells [lrepeat $group_rows {}]
    set row_widths [lrepeat $group_rows 0]
    foreach item [lsort -integer -decreasing -index 2 $::by_width] {
        set least 0
        for {set row 1} {$row < $group_rows} {incr row} {
            if {[lindex $row_widths $row] < [lindex $row_widths $least]} {
                set least $row
            }
        }
        lset row_cells $least [concat [lindex $row_cells $least] [list $item]]
        lset row_widths $least [expr {[lindex $row_widths $least] + [lindex $item 2]}]
    }
    list $row_cells $row_widths
}

set group_rows $::env(SPARE_ROWS)
lassign [spread $group_rows] row_cells row_widths

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# Sites from x for the given width in the row at y, stepping over taps.
# Returns the cell origins, or nothing where the row segment ends.
proc lay_row {y x cells} {
    set placed {}
    foreach item $cells {
        lassign $item kind cell width
        set moved 1
        set row_taps {}
        if {[dict exists $::taps $y]} {
            set row_taps [dict get $::taps $y]
        }
        while {$moved} {
            set moved 0
            foreach tap $row_taps {
                lassign $tap tap_low tap_high
                if {$x < $tap_high && $tap_low < $x + $width} {
                    set x $tap_high
                    set moved 1
                }
            }
        }
        lappend placed [list $kind $cell $x]
        set x [expr {$x + $width}]
    }
    return [list $placed $x]
}

proc segment_at {y low high} {
    if {![dict exists $::segments $y]} {
        return {}
    }
    foreach segment [dict get $::segments $y] {
        lassign $segment segment_low segment_high orient
        if {$segment_low <= $low && $high <= $segment_high} {
            return $segment
        }
    }
    return {}
}

set core  [$block getCoreArea]
set die   [$block getDieArea]
set columns [expr {([$die xMax] - $origin + $pitch - 1) / $pitch}]
set lines   [expr {([$die yMax] - $origin + $pitch - 1) / $pitch}]
set widest  [tcl::mathfunc::max {*}$row_widths]

set groups {}
set skipped {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set center_x [expr {$origin + $column * $pitch + $pitch / 2}]
        set center_y [expr {$origin + $line * $pitch + $pitch / 2}]

        # Logic within reach of the tile's centre
        set near 0
        foreach cell $logic {
            lassign $cell x y
            if {hypot($x - $center_x, $y - $center_y) <= $reach} {
                incr near
            }
        }
        if {$near < $min_cells} {
            if {$near > 0} {
                lappend skipped [format "%d_%d (%d cells near)" $column $line $near]
            }
            continue
        }

        # Rows of the group, centred on the tile and moved inside the
        # row segment where the centre lies near its end.
        set first_row [expr {$origin + (($center_y - $origin) / $row_height - $group_rows / 2) * $row_height}]
        set low  [expr {$origin + (($center_x - $widest / 2 - $origin) / $site_width) * $site_width}]
        set segment [segment_at $first_row $center_x $center_x]
        if {$segment ne {}} {
            lassign $segment segment_low segment_high
            set low [expr {max($low, $segment_low)}]
            set low [expr {min($low, $segment_high - $widest - 4 * $site_width)}]
        }
        set layout {}
        set fits [expr {$segment ne {}}]
        for {set row 0} {$fits && $row < $group_rows} {incr row} {
            set y [expr {$first_row + $row * $row_height}]
            lassign [lay_row $y $low [lindex $row_cells $row]] placed high
            set segment [segment_at $y $low $high]
            if {$segment eq {}} {
                set fits 0
                break
            }
            lappend layout [list $y [lindex $segment 2] $placed]
        }
        if {!$fits} {
            lappend skipped [format "%d_%d (%d cells near, no row of the standard-cell area)" $column $line $near]
            continue
        }
        lappend groups [list "spare_${column}_${line}" $column $line $layout]
    }
}

# ------------------------------------------------------------------
# Channel groups
# ------------------------------------------------------------------

# Global placement leaves some cells over the SRAMs, and detailed
# placement moves them into the channels beside. The pin registers are
# found where a trial legalization puts them, after which every cell
# goes back to its global place for the scan stitch.
set global_places {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend global_places [list $inst {*}[$inst getLocation] [$inst getOrient]]
    }
}
detailed_placement

# Cells that drive or load a signal pin of an SRAM, the clock aside:
# the address, write and read registers at the channel's pin edges.
set clock_net [[$block findBTerm clk] getNet]
set pin_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![[$cell getMaster] isBlock]} {
                set box [$cell getBBox]
                lappend pin_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}

foreach item $global_places {
    lassign $item inst x y orient
    $inst setLocation $x $y
    $inst setOrient $orient
}

# A place is near a group when a spare of every kind lies within reach
# of it: its distance to the group's centre plus half the group's
# diagonal, with a margin for the rounding of groups to rows and sites.
set margin [expr {$::env(SPARE_CHANNEL_MARGIN_UM) * $units}]
set grid_half [expr {hypot($widest, $group_rows * $row_height) / 2}]
set grid_centres {}
foreach group $groups {
    lassign [lindex $group 3 0] y orient placed
    set low [lindex $placed 0 2]
    lappend grid_centres [list [expr {$low + $widest / 2}] [expr {$y + $group_rows * $row_height / 2}]]
}

set channel_group_rows $::env(SPARE_CHANNEL_ROWS)
lassign [spread $channel_group_rows] channel_cells channel_widths
set channel_widest [tcl::mathfunc::max {*}$channel_widths]
set channel_half [expr {hypot($channel_widest, $channel_group_rows * $row_height) / 2}]
set cover [expr {$reach - $channel_half - $margin}]
set lane [expr {round($::env(SPARE_CHANNEL_LANE_UM) * $units)}]

# Channels west to east, each as its row span and the rows it holds
set channels {}
foreach span [lsort -integer -index 0 [dict keys $channel_rows]] {
    lappend channels [list $span [lsort -integer -index 0 [dict get $channel_rows $span]]]
}

set channel_groups {}
set channel_index 0
foreach channel $channels {
    lassign $channel span rows
    lassign $span channel_low channel_high
    set bottom [lindex $rows 0 0]
    set top [expr {[lindex $rows end 0] + $row_height}]
    set middle [expr {($channel_low + $channel_high) / 2}]
    set count [llength $rows]

    # The group takes the middle sites and leaves a lane along each
    # SRAM's pin edge for the address, write and read registers. One
    # that legalization put between the lanes keeps its row and the
    # rows beside it, so that detailed placement need not move it off.
    set low [expr {$channel_low + (($middle - $channel_widest / 2 - $channel_low) / $site_width) * $site_width}]
    if {$low - $channel_low < $lane || $channel_high - $low - $channel_widest < $lane} {
        error [format "spares: a group %.3f um wide leaves no %.2f um lanes in the channel at %.3f um" \
                   [expr {double($channel_widest) / $units}] [expr {double($lane) / $units}] \
                   [expr {double($channel_low) / $units}]]
    }
    set taken [lrepeat $count 0]
    foreach cell $pin_cells {
        lassign $cell x y
        if {$x >= $channel_low + $lane && $x < $channel_high - $lane && $y >= $bottom && $y < $top} {
            set row [expr {($y - $bottom) / $row_height}]
            for {set near [expr {$row - 1}]} {$near <= $row + 1} {incr near} {
                if {$near >= 0 && $near < $count} {
                    lset taken $near 1
                }
            }
        }
    }

    # Both ends of every channel row out of reach of the grid groups,
    # south to north. Repair and the tree put cells into rows of the
    # channel that held none at placement, so the groups reach all of it.
    set ends {}
    set far {}
    foreach row $rows {
        set y [expr {[lindex $row 0] + $row_height / 2}]
        foreach x [list [expr {$channel_low + $site_width / 2}] [expr {$channel_high - $site_width / 2}]] {
            lappend ends [list $x $y]
        }
    }
    foreach cell $ends {
        lassign $cell x y
        set near 0
        foreach centre $grid_centres {
            lassign $centre centre_x centre_y
            if {hypot($x - $centre_x, $y - $centre_y) <= $reach - $grid_half - $margin} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend far $cell
        }
    }
    set far [lsort -integer -index 1 $far]

    # The southmost place left sets the next group, as far north as
    # reaches it. A group on taken rows moves south, which keeps that
    # place within reach.
    set span_y [expr {sqrt(max(0.0, $cover * $cover - pow(($channel_high - $channel_low) / 2.0, 2)))}]
    set k 0
    while {[llength $far]} {
        set south [lindex $far 0 1]
        set centre_row [expr {int(($south + $span_y - $bottom) / $row_height)}]
        set first [expr {min(max($centre_row - $channel_group_rows / 2, 0), $count - $channel_group_rows)}]
        while {$first >= 0 && [lsearch [lrange $taken $first [expr {$first + $channel_group_rows - 1}]] 1] >= 0} {
            incr first -1
        }
        if {$first < 0 || $bottom + ($first + $channel_group_rows / 2.0) * $row_height < $south - $span_y} {
            error [format "spares: no free rows for a group by the place at %.3f %.3f um" \
                       [expr {double([lindex $far 0 0]) / $units}] [expr {double($south) / $units}]]
        }

        set layout {}
        for {set row 0} {$row < $channel_group_rows} {incr row} {
            lassign [lindex $rows [expr {$first + $row}]] y orient
            lassign [lay_row $y $low [lindex $channel_cells $row]] placed high
            if {$high > $channel_high - $lane} {
                error [format "spares: a channel group's row at %.3f um runs into the lane" [expr {double($y) / $units}]]
            }
            lappend layout [list $y $orient $placed]
        }
        set centre_x [expr {$low + $channel_widest / 2}]
        set centre_y [expr {$bottom + $first * $row_height + $channel_group_rows * $row_height / 2}]
        set left {}
        foreach cell [lrange $far 1 end] {
            lassign $cell x y
            if {hypot($x - $centre_x, $y - $centre_y) > $cover} {
                lappend left $cell
            }
        }
        set far $left
        lappend channel_groups [list "spare_ch${channel_index}_$k" $channel_index $k $layout]
        incr k
    }
    puts [format "spares: channel %d, %.3f to %.3f um wide %.3f um, %d groups" $channel_index \
              [expr {double($bottom) / $units}] [expr {double($top) / $units}] \
              [expr {double($channel_high - $channel_low) / $units}] $k]
    incr channel_index
}

# ------------------------------------------------------------------
# Instances and nets
# ------------------------------------------------------------------

set scan_net  [$block findNet scan_en]
set def_orient {R0 N MX FS R180 S MY FN}

# The plan lists every spare cell where it was put, for the check of
# the spares on the placed and the final layout.
set plan [open $reports/spares.txt w]
puts $plan "# written by flow/spares.tcl: group column line kind master x y orient, in database units;"
puts $plan "# a channel group gives its channel and its place in it, south to north, for column and line"

foreach group [concat $groups $channel_groups] {
    lassign $group name column line layout
    set low_net    [odb::dbNet_create $block "${name}_low"]
    set high_net   [odb::dbNet_create $block "${name}_high"]
    set clock_out  [odb::dbNet_create $block "${name}_clock"]
    set enable_net [odb::dbNet_create $block "${name}_enable"]

    foreach row $layout {
        lassign $row y orient placed
        foreach item $placed {
            lassign $item kind cell x
            set inst [odb::dbInst_create $block [spare_master $cell] "${name}_$kind"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM

            # Ties, flops and the gate by their pins
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] && ![$term isOutputSignal]} {
                    continue
                }
                set pin [[$term getMTerm] getName]
                # The gate's enable comes from the second flop, whose
                # data input is tied high. A timer reads a gate with its
                # enable tied low as closed in every mode and leaves the
                # flops and the next scan inputs untimed. Here the flop
                # closes the gate at its first edge and keeps it closed.
                if {$kind eq "tie"} {
                    $term connect $low_net
                } elseif {$kind eq "tie_high"} {
                    $term connect $high_net
                } elseif {$kind eq "gate"} {
                    switch $pin {
                        CLK  { $term connect $clock_net }
                        ENA  { $term connect $enable_net }
                        SE   { $term connect $scan_net }
                        GCLK { $term connect $clock_out }
                    }
                } elseif {[string match flop_* $kind]} {
                    switch $pin {
                        CLK { $term connect $clock_out }
                        D   { $term connect [expr {$kind eq "flop_1" ? $high_net : $low_net}] }
                        SE  { $term connect $scan_net }
                        QN  { if {$kind eq "flop_1"} { $term connect $enable_net } }
                    }
                } elseif {[$term isInputSignal]} {
                    $term connect $low_net
                }
            }

            # The flops and their gate stay free for the tree builder.
            if {![regexp {^(flop_|gate)} $kind]} {
                $inst setDoNotTouch 1
            }
            puts $plan [format "%s %d %d %s %s %d %d %s" $name $column $line $kind \
                [[$inst getMaster] getName] $x $y [dict get $def_orient $orient]]
        }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
}
close $plan

global_connect

puts [format "spares: %d groups of %d cells at a pitch of %.1f um, %d more in the SRAM channels" \
          [llength $groups] [expr {[llength $members] / 2}] [expr {double($pitch) / $units}] \
          [llength $channel_groups]]
foreach item $skipped {
    puts "spares: no group at $item"
}

save_stage 6_spares
