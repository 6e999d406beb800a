# ------------------------------------------------------------------
# tree_report.tcl : clock tree cells, leaves, wire and arrivals
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl

set stage $::env(CHECK_STAGE)
open_routed $stage {slow fast} {func}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    time_extracted ${stage}_tree
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Network
# ------------------------------------------------------------------

# The clock is traced from its port through buffers, inverters and
# clock gates. A buffer's level counts the buffers above it, gates
# not included, so that a gated branch reads like a free one.
proc is_repeater {master} {
    regexp {^(BUF|INV|HB|CKINV)} $master
}

set tree_cells {}
set gates {}
set clock_nets {}
set level_of [dict create]
set sinks_of [dict create]
set sink_levels {}
set registers 0
set macros 0

set queue [list [list [[$block findBTerm clk] getNet] 0 ""]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level driver
    lappend clock_nets $net
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            incr macros
            dict lappend sinks_of $driver $inst
            lappend sink_levels $level
        } elseif {[string match ICG* $master]} {
            if {[[$term getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend gates $inst
            lappend queue [list [[$inst findITerm GCLK] getNet] $level $inst]
        } elseif {[is_repeater $master]} {
            lappend tree_cells $inst
            dict set level_of [$inst getName] [expr {$level + 1}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$level + 1}] $inst]
                }
            }
        } else {
            incr registers
            dict lappend sinks_of $driver $inst
            lappend sink_levels $level
        }
    }
}

set report [open $reports/tree_$stage.txt w]
puts $report [format "Clock tree of %s: %d buffers, %d clock gates, %d register and %d SRAM clock pins" \
                  $stage [llength $tree_cells] [llength $gates] $registers $macros]

# ------------------------------------------------------------------
# Cells by size and Vt
# ------------------------------------------------------------------

# A leaf driver is a buffer or a gate that drives register or SRAM
# clock pins itself.
set leaves {}
foreach inst [concat $tree_cells $gates] {
    if {[dict exists $sinks_of $inst]} {
        lappend leaves $inst
    }
}

set by_master [dict create]
foreach inst $tree_cells {
    set master [[$inst getMaster] getName]
    set role [expr {$inst in $leaves ? "leaf" : "trunk"}]
    dict incr by_master "$master $role"
}
puts $report ""
puts $report [format "%-24s %6s %6s" cell leaf trunk]
foreach master [lsort -unique [lmap key [dict keys $by_master] { lindex $key 0 }]] {
    set leaf  [expr {[dict exists $by_master "$master leaf"] ? [dict get $by_master "$master leaf"] : 0}]
    set trunk [expr {[dict exists $by_master "$master trunk"] ? [dict get $by_master "$master trunk"] : 0}]
    puts $report [format "%-24s %6d %6d" $master $leaf $trunk]
}
set gate_masters [dict create]
foreach inst $gates {
    dict incr gate_masters [[$inst getMaster] getName]
}
set gate_leaves 0
foreach inst $gates {
    if {$inst in $leaves} {
        incr gate_leaves
    }
}
puts $report [format "clock gates: %d, of which %d drive clock pins themselves" [llength $gates] $gate_leaves]
dict for {master count} $gate_masters {
    puts $report [format "  %-22s %6d" $master $count]
}

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

puts $report ""
puts $report [format "levels of buffers above a sink: %d to %d" \
                  [tcl::mathfunc::min {*}$sink_levels] [tcl::mathfunc::max {*}$sink_levels]]
set per_level [dict create]
foreach inst $tree_cells {
    dict incr per_level [dict get $level_of [$inst getName]]
}
foreach level [lsort -integer [dict keys $per_level]] {
    puts $report [format "  level %d: %d buffers" $level [dict get $per_level $level]]
}

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

# Sinks under each leaf driver, and the span of the sinks' box. Sinks
# straight on the port have no leaf driver and are listed apart.
set counts {}
set spans {}
set histogram [dict create]
set bins {1 4 8 16 24 32 48 64 1000}
foreach inst $leaves {
    set sinks [dict get $sinks_of $inst]
    set count [llength $sinks]
    lappend counts $count
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                     + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]
    lappend spans $span
    foreach bin $bins {
        if {$count <= $bin} {
            dict incr histogram $bin
            break
        }
    }
}
puts $report ""
puts $report [format "leaf drivers: %d, sinks each %d to %d (mean %.1f), box half-perimeter up to %.1f um (mean %.1f)" \
                  [llength $leaves] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
                  [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}] \
                  [tcl::mathfunc::max {*}$spans] [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}]]
set low 1
foreach bin $bins {
    if {[dict exists $histogram $bin]} {
        set label [expr {$bin == 1000 ? "$low and more" : "$low to $bin"}]
        puts $report [format "  %-12s sinks: %d leaf drivers" $label [dict get $histogram $bin]]
    }
    set low [expr {$bin + 1}]
}
set direct [expr {[dict exists $sinks_of ""] ? [llength [dict get $sinks_of ""]] : 0}]
puts $report "sinks on the port with no tree cell between: $direct"

# ------------------------------------------------------------------
# Wire by layer
# ------------------------------------------------------------------

set by_layer [dict create]
set ruled {}
set shape [odb::dbShape]
foreach net [lsort -unique $clock_nets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled "[$net getName] ([[$net getNonDefaultRule] getName])"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set length [expr {max([$shape getDX], [$shape getDY]) / double($units)}]
        dict set by_layer [[$shape getTechLayer] getName] \
            [expr {([dict exists $by_layer [[$shape getTechLayer] getName]] \
                    ? [dict get $by_layer [[$shape getTechLayer] getName]] : 0.0) + $length}]
    }
}
puts $report ""
if {$routed} {
    set total 0.0
    foreach layer [lsort [dict keys $by_layer]] {
        puts $report [format "clock wire on %-3s %9.1f um" $layer [dict get $by_layer $layer]]
        set total [expr {$total + [dict get $by_layer $layer]}]
    }
    puts $report [format "clock wire total %9.1f um on %d nets" $total [llength [lsort -unique $clock_nets]]]
} else {
    puts $report "clock wire: not routed at this stage"
}
puts $report "nets with a non-default rule: [llength $ruled] of [llength [lsort -unique $clock_nets]]"
foreach entry [lsort $ruled] {
    puts $report "  $entry"
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set register_pins {}
set spare_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    lappend register_pins $pin
    if {[string match spare_* [get_full_name $cell]]} {
        lappend spare_pins $pin
    }
}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [get_pins [$inst getName]/clk]
    }
}

puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s %9s %9s %11s" \
                  scene earliest latest mean skew srams_min srams_max spares_off]
foreach scene {func_slow func_fast} {
    set times {}
    foreach pin $register_pins {
        set time [arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sram_times [lmap pin $sram_pins { arrival $pin $scene }]
    set spare_off {}
    foreach pin $spare_pins {
        lappend spare_off [expr {[arrival $pin $scene] - $mean}]
    }
    set spare_text [expr {[llength $spare_off] \
        ? [format "%+.1f..%+.1f" [tcl::mathfunc::min {*}$spare_off] [tcl::mathfunc::max {*}$spare_off]] : "-"}]
    puts $report [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %11s" $scene \
                      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
                      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
                      [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $spare_text]
    if {[llength $times] != [llength $register_pins]} {
        close $report
        error "tree_report: [expr {[llength $register_pins] - [llength $times]}] register clock pins without a rising clock in $scene"
    }
}
puts $report "(ps; spares_off is the spare flops' arrival against the register mean)"
close $report

puts [read [open $reports/tree_$stage.txt]]
puts "tree_report: $stage, [llength $tree_cells] buffers, [llength $leaves] leaf drivers"
