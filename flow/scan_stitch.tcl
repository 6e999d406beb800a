# ------------------------------------------------------------------
# scan_stitch.tcl : sixteen scan chains stitched by location
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 6_spares

set block  [ord::get_db_block]
set chains $::env(PLACE_CHAINS)

# ------------------------------------------------------------------
# Scan flops by place
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
if {$total < $chains} {
    error "scan_stitch: $total scan flops for $chains chains"
}

# Chain lengths differ by one at most.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

# The die is cut into four columns of flops and each column into four
# blocks, every block holding exactly the flops of one chain. Chain 0
# takes the southwest block, chain 3 the northwest, chain 15 the
# northeast, so the chains follow their pins along the south edge.
set columns 4
set per_column [expr {$chains / $columns}]
set by_x [lsort -integer -index 1 $flops]
set groups {}
set first 0
for {set column 0} {$column < $columns} {incr column} {
    set column_lengths [lrange $lengths [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set count [tcl::mathop::+ {*}$column_lengths]
    set by_y [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $count - 1}]]]
    set start 0
    foreach length $column_lengths {
        lappend groups [lrange $by_y $start [expr {$start + $length - 1}]]
        incr start $length
    }
    incr first $count
}

# A spare group's two flops stay in one block. Where a cut between
# blocks falls between them, flop_1 joins flop_0's block and gives its
# place to the flop of that block nearest to it that is no spare.
set block_of [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach flop [lindex $groups $chain] {
        dict set block_of [lindex $flop 0] $chain
    }
}
set moved 0
foreach flop $flops {
    lassign $flop inst
    if {![regexp {^(spare_.+)_flop_0$} [$inst getName] -> group]} {
        continue
    }
    set second [$block findInst ${group}_flop_1]
    if {$second eq "NULL"} {
        error "scan_stitch: spare group $group has no flop_1"
    }
    set home [dict get $block_of $inst]
    set away [dict get $block_of $second]
    if {$home == $away} {
        continue
    }
    set home_group [lindex $groups $home]
    set away_group [lindex $groups $away]
    set second_index [lsearch -exact -index 0 $away_group $second]
    lassign [lindex $away_group $second_index] - second_x second_y
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $home_group]} {incr i} {
        lassign [lindex $home_group $i] other x y
        if {[string match spare_* [$other getName]]} {
            continue
        }
        set distance [expr {abs($x - $second_x) + abs($y - $second_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    set given [lindex $home_group $best]
    lset groups $home $best [lindex $away_group $second_index]
    lset groups $away $second_index $given
    dict set block_of $second $home
    dict set block_of [lindex $given 0] $away
    incr moved
}
puts "scan_stitch: $moved spare groups taken whole into one block"

# Within a block the chain snakes through bands of 20 rows, west to east
# and back, from the south up.
set band [expr {round(20 * 0.27 * [$block getDbUnitsPerMicron])}]
proc snake_order {group band} {
    set keyed {}
    foreach flop $group {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# ------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------

# A chain ends on an ordinary flop: not one that a port loads or drives
# (the pin registers and the first reset stage), so that scan_out never
# shares a net with a functional port.
proc port_net {net} {
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

proc touches_port {inst} {
    set data [[$inst findITerm D] getNet]
    if {[port_net $data] || [port_net [[$inst findITerm QN] getNet]]} {
        return 1
    }
    foreach iterm [$data getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [port_net [$input getNet]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# The netlist holds scan_out low through a tie cell, perhaps behind
# buffers. Once the port leaves that net, the cells that drove only the
# port are removed, back to the tie.
proc remove_unloaded {net} {
    set terms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $terms] != 1 || ![[lindex $terms 0] isOutputSignal]} {
        return
    }
    set driver [[lindex $terms 0] getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [$term getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

# SDFH has only QN, so each flop shifts in the inverse of the one
# before it. scan_out takes over the QN net of the last flop, under the
# port's name.
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [snake_order [lindex $groups $chain] $band]
    set last [expr {[llength $order] - 1}]
    while {[touches_port [lindex $order $last]]} {
        incr last -1
    }
    lappend orders [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# A spare group's first flop holds whatever it took at power-up: its
# own clock gate closes at the first edge and nothing resets it. Its
# output must reach no functional flop, not even through a scan input,
# or the equivalence check has a free state to match. So each group's
# two flops stand together in one chain, flop_0 first, and flop_0 feeds
# only flop_1. flop_1 moves to just after flop_0, or flop_0 to just
# before flop_1 where flop_1 ends the chain, so that chain lengths and
# the flop that ends each chain stay as they were.
proc chain_of {orders inst} {
    for {set chain 0} {$chain < [llength $orders]} {incr chain} {
        set index [lsearch -exact [lindex $orders $chain] $inst]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    return {}
}

set regrouped 0
foreach order $orders {
    foreach inst $order {
        if {![regexp {^(spare_.+)_flop_0$} [$inst getName] -> group]} {
            continue
        }
        set second [$block findInst ${group}_flop_1]
        if {$second eq "NULL"} {
            error "scan_stitch: spare group $group has no flop_1"
        }
        lassign [chain_of $orders $inst] chain first_index
        lassign [chain_of $orders $second] second_chain second_index
        if {$second_chain != $chain} {
            error "scan_stitch: spare group $group has its flops in chains $chain and $second_chain"
        }
        if {$second_index == $first_index + 1} {
            continue
        }
        set order [lindex $orders $chain]
        set last [expr {[llength $order] - 1}]
        if {$second_index == $last} {
            # flop_1 ends the chain: flop_0 moves to just before it
            set order [lreplace $order $first_index $first_index]
            set order [linsert $order [lsearch -exact $order $second] $inst]
        } else {
            # flop_1 moves to just after flop_0
            set order [lreplace $order $second_index $second_index]
            set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
        }
        lset orders $chain $order
        incr regrouped
    }
}

set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set shift_net [$in_port getNet]
    if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $shift_net
    }
    set link 0
    foreach inst $order {
        [$inst findITerm SI] connect $shift_net
        set shift_net [[$inst findITerm QN] getNet]
        if {$shift_net eq "NULL"} {
            set shift_net [odb::dbNet_create $block "scan_link_${chain}_$link"]
            [$inst findITerm QN] connect $shift_net
        }
        incr link
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$out_port getNet]
    $out_port disconnect
    if {$tied_net ne "NULL"} {
        remove_unloaded $tied_net
    }
    $out_port connect $shift_net
    if {[$block findNet [$out_port getName]] eq "NULL"} {
        $shift_net rename [$out_port getName]
    }

    puts $report "chain $chain [llength $order] [lmap inst $order { $inst getName }]"
}
close $report

puts "scan_stitch: $total flops in $chains chains of [lindex $lengths end] to [lindex $lengths 0]"
puts "scan_stitch: $regrouped spare groups brought together"

save_stage 7_scan_stitch
