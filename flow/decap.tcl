# ------------------------------------------------------------------
# decap.tcl : decoupling cells in part of each row gap
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 11_groute

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set bin   [expr {round($::env(DECAP_BIN_UM) * $units)}]

# ------------------------------------------------------------------
# Bins of the lanes and the lane sum
# ------------------------------------------------------------------

# A bin belongs to the lanes when most of its registers and clock gates
# are theirs. Bins without logic get no decap.
set registers {}
set lane_registers {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    dict incr logic $key
    if {[regexp {^(SDFH|ICG)} [$master getName]] && ![string match spare_* [$inst getName]]} {
        dict incr registers $key
        if {[regexp {^u_(lanes|lane_sum)\.} [$inst getName]]} {
            dict incr lane_registers $key
        }
    }
}

proc lane_bin {key} {
    if {![dict exists $::registers $key] || ![dict exists $::lane_registers $key]} {
        return 0
    }
    expr {2 * [dict get $::lane_registers $key] > [dict get $::registers $key]}
}

# ------------------------------------------------------------------
# Gaps of every row
# ------------------------------------------------------------------

set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Decap of each threshold voltage, widest first, by width in sites.
set sizes {10 6 4 2 1}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc decap_master {size vt} {
    set master [$::db findMaster DECAPx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "decap: no master DECAPx${size}_ASAP7_75t_$vt"
    }
    return $master
}

set min_gap  [expr {$::env(DECAP_MIN_GAP_SITES) * $site_width}]
set fraction [dict create 1 $::env(DECAP_LANE_FRACTION) 0 $::env(DECAP_OTHER_FRACTION)]
set placed  0
set area    0
set by_kind [dict create 1 0 0 0]
set index   0

# Rows narrower than the spare span are SRAM channels, kept free for
# the repair at the SRAM pins.
set min_span [expr {round($::env(SPARE_MIN_SPAN_UM) * $units)}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {[$row_box xMax] - [$row_box xMin] < $min_span || ![dict exists $occupied $y]} {
        continue
    }
    set cells {}
    foreach cell [dict get $occupied $y] {
        lassign $cell low high
        if {$low >= [$row_box xMin] && $high <= [$row_box xMax]} {
            lappend cells $cell
        }
    }
    set cells [lsort -integer -index 0 $cells]

    # Gaps between cells only: the open ends of a row lie outside the
    # logic, where decap would only lengthen the fill.
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] - left_edge left
        lassign [lindex $cells $i] right_edge
        set gap [expr {$right_edge - $left_edge}]
        if {$gap < $min_gap} {
            continue
        }
        set key "[expr {$left_edge / $bin}],[expr {$y / $bin}]"
        if {![dict exists $logic $key]} {
            continue
        }
        set lanes [lane_bin $key]

        # Decap abuts the cell on its left, in that cell's threshold
        # voltage, and the rest of the gap stays free for repair.
        set vt R
        regexp {_ASAP7_75t_(R|L|SL)$} [[$left getMaster] getName] -> vt
        set budget [expr {int($gap * [dict get $fraction $lanes] / $site_width)}]
        set x $left_edge
        foreach size $sizes {
            set master [decap_master $size $vt]
            set sites [expr {[$master getWidth] / $site_width}]
            while {$sites <= $budget} {
                set inst [odb::dbInst_create $block $master "decap_$index"]
                incr index
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                set x [expr {$x + [$master getWidth]}]
                set budget [expr {$budget - $sites}]
                incr placed
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                dict incr by_kind $lanes
            }
        }
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage 11_decap

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

open_figures 11_decap
figure decap_cells $placed
figure decap_area_um2 [format %.1f [expr {double($area) / $units / $units}]]
figure decap_lane_cells [dict get $by_kind 1]
figure decap_other_cells [dict get $by_kind 0]
close_figures
