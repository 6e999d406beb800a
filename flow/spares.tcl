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

# Rows narrower than the span are SRAM channels and get no group.
set row_height 0
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] >= $min_span} {
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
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
# least filled so far.
set members [concat $sequential $combinational $tie_cell]
set group_rows $::env(SPARE_ROWS)
set by_width {}
foreach {kind cell} $members {
    lappend by_width [list $kind $cell [[spare_master $cell] getWidth]]
}
set row_cells [lrepeat $group_rows {}]
set row_widths [lrepeat $group_rows 0]
foreach item [lsort -integer -decreasing -index 2 $by_width] {
    set least 0
    for {set row 1} {$row < $group_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $least]} {
            set least $row
        }
    }
    lset row_cells $least [concat [lindex $row_cells $least] [list $item]]
    lset row_widths $least [expr {[lindex $row_widths $least] + [lindex $item 2]}]
}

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
        lappend groups [list $column $line $layout]
    }
}

# ------------------------------------------------------------------
# Instances and nets
# ------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set scan_net  [$block findNet scan_en]
set def_orient {R0 N MX FS R180 S MY FN}

# The plan lists every spare cell where it was put, for the check of
# the spares on the placed and the final layout.
set plan [open $reports/spares.txt w]
puts $plan "# written by flow/spares.tcl: group column line kind master x y orient, in database units"

foreach group $groups {
    lassign $group column line layout
    set name "spare_${column}_${line}"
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

puts [format "spares: %d groups of %d cells at a pitch of %.1f um" \
          [llength $groups] [expr {[llength $members] / 2}] [expr {double($pitch) / $units}]]
foreach item $skipped {
    puts "spares: no group at $item"
}

save_stage 6_spares
