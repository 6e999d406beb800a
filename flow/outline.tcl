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

# Area of the L-shaped core, the die less the core margin on every
# edge, in square microns.
proc core_area {margin} {
    lassign [die_outline] width height notch_x notch_y
    expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}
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

# Framer pins stand on the notch's vertical edge, clear of its corner
# and of the die's north edge. Returns microns as {low high}.
proc framer_span {} {
    lassign [die_outline] width height notch_x notch_y
    list [expr {$notch_y + 6.0}] [expr {$height - 3.0}]
}
