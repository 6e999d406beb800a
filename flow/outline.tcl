# ------------------------------------------------------------------
# outline.tcl : queries of the L-shaped die and its macro row
# ------------------------------------------------------------------

# The notch is found from the die polygon: its inner corner is the one
# vertex that lies on no edge of the bounding box. Returns microns as
# {width height notch_x notch_y}.
proc die_outline {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box [$block getDieArea]

    # The vertices come as a list of {x y} pairs, or as a vector object
    # in builds whose Tcl wrapper does not convert it, and the polygon
    # may repeat its first vertex at the end.
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength $points] == 1} {
        set vector $points
        set points {}
        for {set i 0} {$i < [$vector size]} {incr i} {
            lappend points [list [[$vector get $i] getX] [[$vector get $i] getY]]
        }
    }

    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }

    set inner {}
    foreach point $points {
        lassign $point x y
        if {$x ni [list [$box xMin] [$box xMax]] && $y ni [list [$box yMin] [$box yMax]]} {
            lappend inner $x $y
        }
    }
    if {[llength $points] != 6 || [llength $inner] != 2} {
        error "die_outline: the die is not an L with one notch"
    }
    lmap value [list [$box xMax] [$box yMax] {*}$inner] { expr {double($value) / $units} }
}

# The L for a height in microns: the height rounded down to the row
# grid, so that utilization is never below the target, the width 1.5
# times it and the notch corner snapped to the site and row grid.
# Returns microns as {width height notch_x notch_y}.
proc l_outline {height} {
    set site_width 0.054
    set row_height 0.27
    set height  [expr {floor($height / $row_height + 1e-6) * $row_height}]
    set width   [expr {round(1.5 * $height / $site_width) * $site_width}]
    set notch_x [expr {round($width * (1.0 - $::env(FLOOR_NOTCH_WIDTH)) / $site_width) * $site_width}]
    set notch_y [expr {round($height * (1.0 - $::env(FLOOR_NOTCH_HEIGHT)) / $row_height) * $row_height}]
    list $width $height $notch_x $notch_y
}

# Area of the L-shaped core, the die less the core margin on every
# edge, in square microns, for the die or for an outline of l_outline.
proc core_area {margin {outline {}}} {
    if {$outline eq {}} {
        set outline [die_outline]
    }
    lassign $outline width height notch_x notch_y
    expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}
}

# The weight row takes the core's width west of the notch: six macros
# and three equal channels, rounded down to the site width so that the
# row ends short of the notch edge.
proc weight_channel {macro_width} {
    lassign [die_outline] width height notch_x notch_y
    set margin $::env(FLOOR_CORE_MARGIN_UM)
    set free [expr {$notch_x - 2 * $margin - 6 * $macro_width}]
    expr {floor($free / 3.0 / 0.054 + 1e-6) * 0.054}
}

# The longest stretch of the west or south edge that no macro stands
# against, within the core. A macro blocks an edge when it lies within
# a halo of it. Returns microns as {low high}.
proc free_span {edge} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set margin $::env(FLOOR_CORE_MARGIN_UM)
    set halo 1.08
    lassign [die_outline] width height
    if {$edge eq "west"} {
        set extent [list $margin [expr {$height - $margin}]]
    } else {
        set extent [list $margin [expr {$width - $margin}]]
    }

    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $units}]
        set y0 [expr {double([$box yMin]) / $units}]
        set x1 [expr {double([$box xMax]) / $units}]
        set y1 [expr {double([$box yMax]) / $units}]
        if {$edge eq "west" && $x0 <= $margin + $halo} {
            lappend blocked [list [expr {$y0 - $halo}] [expr {$y1 + $halo}]]
        } elseif {$edge eq "south" && $y0 <= $margin + $halo} {
            lappend blocked [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
        }
    }

    set best {0 0}
    set low [lindex $extent 0]
    foreach interval [concat [lsort -real -index 0 $blocked] [list [list [lindex $extent 1] inf]]] {
        lassign $interval start end
        set high [expr {min($start, [lindex $extent 1])}]
        if {$high - $low > [lindex $best 1] - [lindex $best 0]} {
            set best [list $low $high]
        }
        if {$end ne "inf"} {
            set low [expr {max($low, $end)}]
        }
    }
    return $best
}

# The south pins take the west part of the free south edge, the clock
# the rest, where it moves to the register mass once cells are placed.
# Returns microns as {test_low test_high clock_low clock_high}.
proc south_spans {} {
    lassign [free_span south] low high
    set split [expr {$low + 0.35 * ($high - $low)}]
    list [expr {$low + 3.0}] [expr {$split - 2.0}] [expr {$split + 2.0}] [expr {$high - 3.0}]
}

# Framer pins stand on the notch's vertical edge from just above its
# corner, two M6 tracks apart, so that their wires reach the strip
# under the notch by the shortest way. Returns microns as {low high}.
proc framer_span {count} {
    lassign [die_outline] width height notch_x notch_y
    set low [expr {$notch_y + 1.2}]
    list $low [expr {$low + ($count - 1) * 0.128}]
}
