# ------------------------------------------------------------------
# check_clock.tcl : insertion delay and skew of registers and SRAMs
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl

set stage $::env(CHECK_STAGE)
open_routed $stage {slow fast} {func}

# Routed stages are timed on extracted wires, earlier ones on the
# placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    time_extracted ${stage}_clock
} else {
    estimate_parasitics -placement
}

set passed 0
set failed 0

proc verdict {name ok text} {
    if {$ok} {
        incr ::passed
        puts [format "PASS %-12s %s" $name $text]
    } else {
        incr ::failed
        puts [format "FAIL %-12s %s" $name $text]
    }
}

# Port registers and SRAMs must stand within 5% of the period of the
# mean register arrival at every corner, as the clocks check of
# sign-off asks of port registers on ASAP7.
set period  [get_property [get_clocks clk] period]
set allowed [expr {0.05 * $period}]

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# The rising arrival at a clock pin in one scene, midway between early
# and late, in ps.
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend registers $pin
    }
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [get_pins [$inst getName]/clk]
    }
}

# Registers that a port loads or drives.
set port_cells {}
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    lappend port_cells [get_full_name $cell]
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    lappend port_cells [get_full_name $cell]
}
set port_cells [lsort -unique $port_cells]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $reports/clock_$stage.txt w]
puts $report [format "Clock arrivals of %s: %d register and %d SRAM clock pins" \
                  $stage [llength $registers] [llength $srams]]
puts $report ""
puts $report [format "%-11s %9s %9s %9s %9s %9s %9s" \
                  scene earliest latest mean skew srams_min srams_max]

foreach scene {func_slow func_fast} {
    set times {}
    set port_times {}
    set unclocked {}
    foreach pin $registers {
        set time [arrival $pin $scene]
        if {$time eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend times $time
        if {[get_full_name [get_cells -of_objects $pin]] in $port_cells} {
            lappend port_times [list [get_full_name $pin] $time]
        }
    }
    set sram_times {}
    foreach pin $srams {
        set time [arrival $pin $scene]
        if {$time eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend sram_times [list [get_full_name $pin] $time]
    }
    verdict tree_$scene [expr {![llength $unclocked]}] [expr {[llength $unclocked] \
        ? "[llength $unclocked] clock pins get no rising clock, first [lindex $unclocked 0]" \
        : "[llength $registers] register and [llength $srams] SRAM clock pins reached"}]

    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sram_values [lmap entry $sram_times { lindex $entry 1 }]
    puts $report [format "%-11s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $scene $earliest $latest $mean \
                      [expr {$latest - $earliest}] \
                      [tcl::mathfunc::min {*}$sram_values] [tcl::mathfunc::max {*}$sram_values]]

    set far {}
    foreach entry $sram_times {
        lassign $entry name time
        if {abs($time - $mean) > $allowed} {
            lappend far [format "%s %.1f" $name [expr {$time - $mean}]]
        }
    }
    verdict srams_$scene [expr {![llength $far]}] [expr {[llength $far] \
        ? "off the mean by over [format %.1f $allowed] ps: [join $far {, }]" \
        : [format "%d SRAM clock pins within %.1f ps of the register mean %.1f ps" [llength $srams] $allowed $mean]}]

    set far {}
    set worst 0.0
    foreach entry $port_times {
        lassign $entry name time
        set worst [expr {max($worst, abs($time - $mean))}]
        if {abs($time - $mean) > $allowed} {
            lappend far [format "%s %.1f" $name [expr {$time - $mean}]]
        }
    }
    verdict ports_$scene [expr {![llength $far]}] [expr {[llength $far] \
        ? "[llength $far] port registers off the mean by over [format %.1f $allowed] ps, first [lindex $far 0]" \
        : [format "%d port registers within %.1f ps of the mean, worst %.1f ps" [llength $port_times] $allowed $worst]}]
}
# ------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------

# The worst setup path of each port group at SS, with the clock arrival
# at its register, for the clock arrival table of the integration notes.
puts $report ""
puts $report [format "%-22s %9s %9s %9s  %s" "port paths, func_slow" slack clock data register]
foreach {group direction ports} [list \
        lm_ready      out [get_ports lm_ready] \
        fh_outputs    out [get_ports {fh_valid fh_data[*] fh_last fh_sym fh_slot}] \
        lm_inputs     in  [get_ports {lm_valid lm_data[*] lm_cfg lm_sym lm_slot}] \
        fh_ready      in  [get_ports fh_ready] \
        rst_n         in  [get_ports rst_n]] {
    if {$direction eq "out"} {
        set path [lindex [find_timing_paths -to $ports -path_delay max -scene func_slow] 0]
        set register [get_property $path startpoint]
    } else {
        set path [lindex [find_timing_paths -from $ports -path_delay max -scene func_slow] 0]
        set register [get_property $path endpoint]
    }
    set cell [get_cells -of_objects $register]
    set name [get_full_name $cell]
    set clock "-"
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set clock [format %.1f [arrival $pin func_slow]]
        }
    }
    puts $report [format "%-22s %9.1f %9s %9.1f  %s" $group [get_property $path slack] $clock \
                      [get_property $path arrival] $name]
}
close $report

puts "check_clock: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
