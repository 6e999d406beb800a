# ------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set units  [$block getDbUnitsPerMicron]
set margin $::env(FLOOR_CORE_MARGIN_UM)
set passed 0
set failed 0

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# From the requirements and the architecture plan.
set target_aspect       1.5
set target_notch_width  0.40
set target_notch_height 0.45
set target_utilization  54.0
set max_utilization     54.0
set target_output_room  $::env(FLOOR_OUTPUT_ROOM_UM)
set target_chains       16
set target_top_layer    M7

proc verdict {name ok text} {
    if {$ok} {
        incr ::passed
        puts [format "PASS %-12s %s" $name $text]
    } else {
        incr ::failed
        puts [format "FAIL %-12s %s" $name $text]
    }
}

proc microns {value} {
    expr {double($value) / $::units}
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# Boxes as {xmin ymin xmax ymax} in database units. Shapes that only
# touch the notch along its edge do not lie in it.
proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc some {names} {
    set shown [lrange $names 0 2]
    if {[llength $names] > 3} {
        lappend shown "and [expr {[llength $names] - 3}] more"
    }
    join $shown ", "
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# A box of 1.5 to 1 less a northeast notch of 40% by 45%, within the
# snapping of the corners to the site and row grid. Both grades keep
# the outline of release 1.7 to the database unit.
lassign [die_outline] width height notch_x notch_y
set notch_width  [expr {($width - $notch_x) / $width}]
set notch_height [expr {($height - $notch_y) / $height}]
set outline_faults {}
foreach name {width height notch_x notch_y} fixed $::env(FLOOR_FIXED_OUTLINE_UM) {
    if {round([set $name] * $units) != round($fixed * $units)} {
        lappend outline_faults [format "%s %.3f um, not %.3f" $name [set $name] $fixed]
    }
}
verdict outline [expr {
    [near [expr {$width / $height}] $target_aspect 0.005] &&
    [near $notch_width $target_notch_width 0.005] &&
    [near $notch_height $target_notch_height 0.005] &&
    [llength $outline_faults] == 0
}] [format "%.3f x %.3f um, notch %.3f of the width and %.3f of the height, floor at %.3f um%s" \
        $width $height $notch_width $notch_height $notch_y \
        [expr {[llength $outline_faults] ? ", [some $outline_faults]" : ", release 1.7's"}]]

# ------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------

# Cells, taps and macros over the L-shaped core, fill and decap cells
# left out. The outline is fixed, so the figure is only held to the
# bound: routed as it stands, placed with the growth still to come.
set used 0.0
set spares 0.0
set decap_cells 0
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match {DECAP*} [$master getName]]} {
        incr decap_cells
        set decap_area [expr {$decap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match {FILLER*} [$master getName]]} {
        continue
    }
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spares [expr {$spares + $area}]
    }
}
set core [core_area $margin]
set utilization [expr {100.0 * $used / $core}]
set without [expr {100.0 * ($used - $spares) / $core}]
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set level $::env(CHECK_LEVEL)

# The outline is fixed, so the bound is an upper one: at most 54.00% of
# the L, routed as it stands, and placed with this grade's growth after
# placement (tree, repair, hold and ECO cells) taken from its area
# table. Each item names its stage and grade, so that one grade's miss
# can be listed alone.
if {$routed} {
    verdict utilization_routed_$level [expr {$utilization <= $max_utilization}] \
        [format "%.2f%% of the L-shaped core routed (%.1f um2 of %.1f), %.2f%% without the spares, at most %.2f%%" \
             $utilization $used $core $without $max_utilization]
} else {
    set growth $::env(FLOOR_GROWTH_UM2)
    set expected [expr {100.0 * ($used + $growth) / $core}]
    verdict utilization_placed_$level [expr {$expected <= $max_utilization}] \
        [format "%.2f%% of the L-shaped core placed (%.1f um2 of %.1f), %.2f%% without the spares, %.2f%% with %.1f um2 of growth after placement, at most %.2f%%" \
             $utilization $used $core $without $expected $growth $max_utilization]
}

# The outline was sized for 54% of the L with the routed cells and
# stopped by the weight row's channels, so this figure is only reported.
set outline_rule [expr {100.0 * ($used + ($routed ? 0.0 : $::env(FLOOR_TREE_ALLOWANCE_UM2))) / $core}]
puts [format "NOTE outline_rule %.2f%% with %s, the outline was sized for %g%% and stopped at the weight row; not binding" \
          $outline_rule [expr {$routed ? "the routed cells" : "the tree allowance of $::env(FLOOR_TREE_ALLOWANCE_UM2) um2"}] \
          $target_utilization]

# ------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------

# On the final layout every decap cell that the decap stage placed
# must still stand, whatever repair came after it.
if {$routed} {
    set placed_decap [expr {[info exists ::env(CHECK_DECAP_CELLS)] ? $::env(CHECK_DECAP_CELLS) : ""}]
    verdict decap [expr {[string is integer -strict $placed_decap] && $placed_decap > 0
                         && $decap_cells == $placed_decap}] \
        [format "%d decap cells, %.1f um2, on the final layout, %s placed before routing" \
             $decap_cells $decap_area [expr {$placed_decap eq "" ? "none read as" : $placed_decap}]]
}

# ------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------

set notch [list [expr {round($notch_x * $units)}] [expr {round($notch_y * $units)}] \
               [[$block getDieArea] xMax] [[$block getDieArea] yMax]]

set intruders {}
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} {
        lappend intruders "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $notch]} {
        lappend intruders "cell [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps [box_of $box] $notch]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}

# Routed wires are walked path by path, supply wires box by box.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set walk [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $step]} {
            set shape [$step cget -shape]
            lappend shapes [list [$shape getTechLayer] [box_of [$shape getBox]]]
        }
    }
    return $shapes
}

foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
        if {[overlaps [lindex $shape 1] $notch]} {
            lappend intruders "wire of [$net getName]"
            break
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[overlaps [box_of $sbox] $notch]} {
                lappend intruders "supply shape of [$net getName]"
                break
            }
        }
    }
}
verdict notch [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "in the notch: [some $intruders]" : "no row, cell, pin, wire or supply shape in the notch"}]

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

# The layer stream on the free stretch of the west edge, the framer
# stream on the notch's vertical edge on M6, clock, reset and scan on
# the free stretch of the south edge, the supplies on M9 only. The
# spans come from the macros in the layout, not from the pin script.
lassign [free_span west] west_low west_high
lassign [free_span south] south_low south_high
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            lassign [box_of $box] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0 / $units}]
            set y [expr {($y0 + $y1) / 2.0 / $units}]
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set ok [expr {$layer eq "M9"}]
            } elseif {[string match lm_* $name]} {
                set ok [expr {$x0 == 0 && $y >= $west_low + 2.5 && $y <= $west_high - 2.5 && $layer in {M4 M6}}]
            } elseif {[string match fh_* $name]} {
                set ok [expr {$x1 == [lindex $notch 0] && $y >= $notch_y + 1.0 && $y <= $height - 1.0 && $layer eq "M6"}]
            } elseif {$name in {clk rst_n} || [string match scan_* $name]} {
                set ok [expr {$y0 == 0 && $x >= $south_low + 2.5 && $x <= $south_high - 2.5 && $layer in {M5 M7}}]
            } else {
                set ok 0
            }
            if {!$ok} {
                lappend misplaced [format "%s on %s at (%.3f, %.3f)" $name $layer $x $y]
            }
            incr counted
        }
    }
}
verdict pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [some $misplaced] : "$counted pins on their edges and layers"}]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Each SRAM pair stands mirrored (MY) then unmirrored (R0), so both pin
# edges face the channel between them. The weight pairs stand in a row
# at the north edge west of the notch with the channel that the width
# there leaves, the grid pair at the north edge of the strip under the
# notch, with room for the output register between it and the notch
# edge.
proc pair_faults {master count channel top west east} {
    global block units notch margin
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [[$inst getBBox] xMin] $inst]
        }
    }
    set found [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
    if {[llength $found] != $count} {
        return [list "[llength $found] $master, not $count"]
    }
    set faults {}
    foreach {left right} $found {
        set gap [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
            lappend faults "[$left getName] [$left getOrient] and [$right getName] [$right getOrient] do not face"
        }
        if {![near $gap $channel 0.01]} {
            lappend faults "channel of [format %.2f $gap] um beside [$left getName]"
        }
    }
    foreach inst $found {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] is not fixed"
        }
        set edge_ok [expr {[microns $y1] <= $top && $top - [microns $y1] <= 0.5 &&
                           [microns $x0] >= $west - 0.001 && [microns $x1] <= $east}]
        if {!$edge_ok} {
            lappend faults "[$inst getName] off its edge"
        }
    }
    return $faults
}

set weight_width [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $units}]
set faults [concat \
    [pair_faults fakeram_256x128 6 [weight_channel $weight_width] [expr {$height - $margin}] $margin [expr {$notch_x - $margin}]] \
    [pair_faults fakeram7_256x32 2 8.0 [expr {$notch_y - $margin}] [expr {$notch_x + $target_output_room}] [expr {$width - $margin}]]]
verdict macros [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [some $faults] : "three weight pairs and one grid pair face their channels"}]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# From a net, through buffers, delay cells and inverters only, to the scan inputs
# and scan outputs that it reaches.
proc reached {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}

set chains $target_chains
set lengths {}
set chain_faults {}
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "no net at scan_in\[$chain\]"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        set next [reached $net]
        if {$next eq [list "scan_out\[$chain\]"]} break
        if {[llength $next] != 1 || [string match scan_out* $next]} {
            lappend chain_faults "chain $chain forks or ends early after $length flops"
            break
        }
        if {[dict exists $on_chain $next]} {
            lappend chain_faults "chain $chain meets [$next getName] twice"
            break
        }
        dict set on_chain $next $chain
        incr length
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    lappend chain_faults "lengths from $shortest to $longest"
}
if {[dict size $on_chain] != $scan_flops} {
    lappend chain_faults "[dict size $on_chain] of $scan_flops scan flops on a chain"
}
if {[llength $plain_flops]} {
    lappend chain_faults "flops without scan: [some $plain_flops]"
}
verdict chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [some $chain_faults] : "$chains chains of $shortest to $longest flops"}]

# scan_en reaches every scan flop and clock gate through buffers, delay cells and
# pairs of inverters alone, with a short fanout at the port.
set enable_port [$block findNet scan_en]
if {$enable_port eq "NULL"} {
    error "check_floorplan: the layout has no net scan_en"
}
set port_fanout [llength [$enable_port getITerms]]
set queue [list $enable_port 0]
set enables 0
set repeaters 0
set stray {}
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            incr repeaters
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDFH|ICG)} $master] && !$inverted} {
            incr enables
        } else {
            lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
verdict scan_enable [expr {$enables == $scan_flops + $gates && ![llength $stray] && $port_fanout <= 32}] \
    "$enables of [expr {$scan_flops + $gates}] enables through $repeaters buffers, delay cells and inverters, $port_fanout loads at the port[expr {[llength $stray] ? ", also [some $stray]" : ""}]"

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin of every cell, tap and macro sits on a supply net of
# its own kind.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
# The grid itself must reach every instance, the SRAMs through their own
# vias, which a net assignment alone does not show.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend floating "$net grid does not reach every instance ([string trim $message])"
    }
}
verdict supplies [expr {[llength $floating] == 0}] \
    [expr {[llength $floating] ? "[some $floating]" : "every supply pin on its net, and both grids reach every instance"}]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# Signals and clocks on M1 to M7 by the flow's settings and in the
# layout, M8 and M9 for the supply nets alone.
set layer_faults {}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach setting {FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS} {
    set top [lindex [split $::env($setting) -] end]
    if {[[$tech findLayer $top] getRoutingLevel] > $top_level} {
        lappend layer_faults "$setting is $::env($setting)"
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach shape [wire_shapes $net] {
        set layer [lindex $shape 0]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            lappend layer_faults "[$net getName] on [$layer getName]"
            break
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && !$supply} {
                lappend layer_faults "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
verdict layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [some $layer_faults] : "signals on M1 to M7, M8 and M9 for supplies only"}]

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

# The settings that shape the outline and the chains agree with the
# targets, so that the next outline is derived for the right ones.
set setting_faults {}
foreach {setting target} [list \
        FLOOR_NOTCH_WIDTH  $target_notch_width \
        FLOOR_NOTCH_HEIGHT $target_notch_height \
        FLOOR_UTILIZATION  $target_utilization \
        PLACE_CHAINS       $target_chains] {
    if {$::env($setting) != $target} {
        lappend setting_faults "$setting is $::env($setting), not $target"
    }
}
verdict settings [expr {[llength $setting_faults] == 0}] \
    [expr {[llength $setting_faults] ? [some $setting_faults] : "notch, utilization and chain settings at their targets"}]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
