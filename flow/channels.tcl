# ------------------------------------------------------------------
# channels.tcl : routing demand in the weight macro channels
# ------------------------------------------------------------------

# Channels between the facing pin edges of the weight macros, west to
# east, as {name x0 y0 x1 y1} in database units.
proc weight_channels {} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend macros [list [[$inst getBBox] xMin] $inst]
        }
    }
    set channels {}
    set index 0
    foreach {left right} [lmap item [lsort -integer -index 0 $macros] { lindex $item 1 }] {
        set box_left  [$left getBBox]
        set box_right [$right getBBox]
        lappend channels [list channel_$index [$box_left xMax] [$box_left yMin] [$box_right xMin] [$box_left yMax]]
        incr index
    }
    return $channels
}

# After a global route: for each channel and signal layer, the tracks
# that the route guides take against those the channel offers, and the
# overflowed cells that the router's congestion report places in it.
proc report_channels {congestion_file report_file} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set channels [weight_channels]

    # Overflowed cells by channel
    set overflow [dict create]
    foreach channel $channels {
        dict set overflow [lindex $channel 0] 0
    }
    if {[file exists $congestion_file]} {
        set stream [open $congestion_file]
        set markers 0
        set boxes 0
        while {[gets $stream line] >= 0} {
            if {[string match "*violation type*" $line]} {
                incr markers
            }
            if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
                incr boxes
                set cx [expr {($x0 + $x1) / 2.0 * $units}]
                set cy [expr {($y0 + $y1) / 2.0 * $units}]
                foreach channel $channels {
                    lassign $channel name cx0 cy0 cx1 cy1
                    if {$cx >= $cx0 && $cx <= $cx1 && $cy >= $cy0 && $cy <= $cy1} {
                        dict incr overflow $name
                    }
                }
            }
        }
        close $stream
        if {$markers != $boxes} {
            error "report_channels: $markers markers but $boxes boxes read from $congestion_file"
        }
    }

    # Guide demand by channel and layer
    set demand [dict create]
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            foreach channel $channels {
                lassign $channel name cx0 cy0 cx1 cy1
                set dx [expr {min([$box xMax], $cx1) - max([$box xMin], $cx0)}]
                set dy [expr {min([$box yMax], $cy1) - max([$box yMin], $cy0)}]
                if {$dx <= 0 || $dy <= 0} continue
                set length [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL" ? $dx : $dy}]
                dict update demand $name by_layer {
                    dict incr by_layer $layer $length
                }
            }
        }
    }

    set out [open $report_file w]
    puts $out [format "%-10s %-5s %10s %10s %7s %9s" channel layer demand_um capacity_um usage overflow]
    foreach channel $channels {
        lassign $channel name cx0 cy0 cx1 cy1
        foreach layer {M2 M3 M4 M5 M6 M7} {
            set routing [$tech findLayer $layer]
            set pitch [$routing getPitch]
            if {[$routing getDirection] eq "HORIZONTAL"} {
                set capacity [expr {double($cy1 - $cy0) / $pitch * ($cx1 - $cx0)}]
            } else {
                set capacity [expr {double($cx1 - $cx0) / $pitch * ($cy1 - $cy0)}]
            }
            set used 0
            if {[dict exists $demand $name $layer]} {
                set used [dict get $demand $name $layer]
            }
            puts $out [format "%-10s %-5s %10.1f %10.1f %6.1f%% %9d" $name $layer \
                           [expr {$used / $units}] [expr {$capacity / $units}] \
                           [expr {100.0 * $used / $capacity}] [dict get $overflow $name]]
        }
    }
    close $out
}
