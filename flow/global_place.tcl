# ------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 5_scan_swap

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The flops are not chained yet, so their SI pins are open and the
# chains leave no trace on where the cells go.
set place_args [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(ROUTE_HOOKS) ne ""} {
    source $::env(ROUTE_HOOKS)/global_place.tcl
}
global_placement {*}$place_args

# ------------------------------------------------------------------
# Clock pin
# ------------------------------------------------------------------

# The clock pin moves along its stretch of the south edge to the point
# nearest the mean x of the flops. Clocks are ideal until the tree is
# built, so the placement does not depend on it. A fixed place, such as
# that of an earlier release, wins over it.
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
}
set register_x [expr {$sum / $count / $units}]
lassign [south_spans] - - clock_low clock_high
set clock_x [expr {min(max($register_x, $clock_low), $clock_high)}]
if {[info exists ::env(PLACE_CLOCK_X_UM)] && $::env(PLACE_CLOCK_X_UM) ne ""} {
    set clock_x $::env(PLACE_CLOCK_X_UM)
}
place_edge clk {M7} horizontal 0.0 +1 $clock_x $clock_x
puts [format "clock pin at x %.3f um, flops centred at x %.3f um" $clock_x $register_x]

save_stage 6_global_place
