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

# West edge of the weight macro row in microns.
proc macro_row_west {} {
    set block [ord::get_db_block]
    set west [[$block getDieArea] xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set west [expr {min($west, [[$inst getBBox] xMin])}]
        }
    }
    expr {double($west) / [$block getDbUnitsPerMicron]}
}

# The south pins stay west of the weight macro row, and the clock keeps
# the east part of that stretch. Returns microns as {low high}.
proc clock_span {} {
    set west [macro_row_west]
    list [expr {0.7 * $west}] [expr {$west - 2.0}]
}
