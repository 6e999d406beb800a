# ------------------------------------------------------------------
# vt_recover.tcl : threshold voltage raised where slack allows
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl
open_routed 14_eco

# Swaps keep every wire, so this extraction serves the whole stage.
# Here it leaves the router's patches in the database (a DEF written
# before and after it is the same), so the result is saved from this
# session.
time_extracted 15_vt_recover

set db    [ord::get_db]
set block [ord::get_db_block]

open_figures 15_vt_recover_before
stage_figures
close_figures

# ------------------------------------------------------------------
# Limits kept
# ------------------------------------------------------------------

# No swap may take a scene below these slacks, or below where it
# already stands if that is lower.
set setup_floor [expr {min($::env(VT_SETUP_KEEP_PS), [worst_slack -max])}]
set hold_floor  [expr {min($::env(VT_HOLD_KEEP_PS),  [worst_slack -min])}]
set faults_before [limit_faults]
puts [format "vt_recover: setup kept above %.4f ps, hold above %.4f ps, %d limit faults now" \
          $setup_floor $hold_floor $faults_before]

# Floors taken from the layout itself are met within 0.01 ps, the
# timer's rounding when it times the same path again.
proc timing_holds {} {
    expr {[worst_slack -max] >= $::setup_floor - 0.01 && [worst_slack -min] >= $::hold_floor - 0.01
          && [limit_faults] <= $::faults_before}
}

# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------

# The worst setup slack over the outputs of a cell, which every path
# through it reaches, and for a register the worst hold slack over its
# inputs. A slower gate only helps hold, but a register of another Vt
# has another hold time.
proc cell_slacks {cell} {
    set setup ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && ($setup eq "" || $value < $setup)} {
            set setup $value
        }
    }
    set hold ""
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set value [get_property $pin slack_min]
            if {$value ne "" && ($hold eq "" || $value < $hold)} {
                set hold $value
            }
        }
    }
    list $setup $hold
}

# Cells of one flavour, off the clock network, whose twin of the next
# higher Vt exists and whose slack leaves room for the slower twin.
# The twins differ only in the implant, so a swap needs no new routing.
# Returns {cell master twin slack}, most slack first.
proc candidates {from to} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[cell_kind $master] ne "cell" || ![regsub "_$from\$" $name "_$to" twin]} {
            continue
        }
        if {[$::db findMaster $twin] eq "NULL"} {
            continue
        }
        set cell [get_cells [$inst getName]]
        set clocked 0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set clocked 1
            }
        }
        lassign [cell_slacks $cell] setup hold
        if {!$clocked && $setup ne "" && $setup > $::local_floor + $::env(VT_GUARD_PS)} {
            lappend found [list $cell $name $twin $setup]
        }
    }
    lsort -real -decreasing -index 3 $found
}

# ------------------------------------------------------------------
# Swaps by slack
# ------------------------------------------------------------------

# Each swap is timed at once on the pins of its own cell, and taken
# back if a path through it falls under the floor. The local floor
# keeps a margin for what a swap does to its neighbours, whose drivers
# see a new input capacitance.
set local_floor [expr {$setup_floor + $::env(VT_LOCAL_MARGIN_PS)}]
set swapped [dict create]

foreach {from to} {SL L L R} {
    set entries [candidates $from $to]
    set kept 0
    foreach entry $entries {
        lassign $entry cell master twin
        replace_cell $cell [get_lib_cells */$twin]
        lassign [cell_slacks $cell] setup hold
        if {$setup < $local_floor || ($hold ne "" && $hold < $hold_floor)} {
            replace_cell $cell [get_lib_cells */$master]
            continue
        }
        set name [get_full_name $cell]
        if {![dict exists $swapped $name]} {
            dict set swapped $name $master
        }
        incr kept
    }
    puts [format "vt_recover: %s to %s, %d of %d candidates swapped" $from $to $kept [llength $entries]]
}

# ------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------

# Where a path still ends under the setup floor, every swapped cell on
# it goes back to its first master.
proc restore_paths {} {
    set restored 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $::setup_floor \
                          -group_path_count 100 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $::swapped $name]} {
                replace_cell [get_cells $name] [get_lib_cells */[dict get $::swapped $name]]
                dict unset ::swapped $name
                incr restored
            }
        }
    }
    return $restored
}

# A swap slows its own cell, which only helps hold, but a register of
# another Vt loads its clock net differently, and a cell of another Vt
# loads its input net differently. Where hold ends under its floor, the
# swapped cells on the path's nets and on every clock net from the root
# to either register go back. A gated branch's head can drive flops and
# leaf buffers at once, so the nets above a leaf count too.
proc clock_nets_above {pin} {
    set nets {}
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne "" && [get_full_name $net] ni [lmap item $nets { get_full_name $item }]} {
        lappend nets $net
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set net ""
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                set net [get_nets -quiet -of_objects $input]
            }
        }
    }
    return $nets
}

# A port's budget counts from the clock pin of the register nearest the
# mean arrival, which the SDC names as the ports' reference pin. A swap
# on that register's clock nets moves every port path.
proc port_reference_nets {} {
    if {![info exists ::outside] || [set at [lsearch -exact $::outside -reference_pin]] < 0} {
        return {}
    }
    clock_nets_above [lindex $::outside [expr {$at + 1}]]
}

proc restore_hold {} {
    set restored 0
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$::hold_floor - 0.001}] \
                          -group_path_count 100 -endpoint_path_count 1] {
        set pins [[$path_end path] pins]
        set nets {}
        foreach end [list [lindex $pins 0] [lindex $pins end]] {
            if {[$end is_top_level_port]} {
                lappend nets {*}[port_reference_nets]
                continue
            }
            foreach pin [get_pins -quiet -of_objects [get_cells [get_full_name [$end instance]]] -filter "direction == input"] {
                if {[sta::is_clock $pin]} {
                    lappend nets {*}[clock_nets_above $pin]
                }
            }
        }
        foreach pin $pins {
            lappend nets [get_nets -quiet -of_objects $pin]
        }
        foreach net $nets {
            if {$net eq ""} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net] {
                set name [get_full_name [$load instance]]
                if {[dict exists $::swapped $name]} {
                    replace_cell [get_cells $name] [get_lib_cells */[dict get $::swapped $name]]
                    dict unset ::swapped $name
                    incr restored
                }
            }
        }
    }
    return $restored
}

# A swapped driver is a weaker one, so where a limit fails, the driver
# of each failing pin goes back as well.
proc restore_limits {} {
    set restored 0
    if {[limit_faults] <= $::faults_before} {
        return 0
    }
    set file $::reports/15_vt_recover_limits.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set name [get_full_name [$driver instance]]
            if {[dict exists $::swapped $name]} {
                replace_cell [get_cells $name] [get_lib_cells */[dict get $::swapped $name]]
                dict unset ::swapped $name
                incr restored
            }
        }
    }
    close $channel
    return $restored
}

# A swapped cell beside a late path loads one of its nets differently.
# When no swap on the late paths is left, the swapped loads of their nets
# go back as well.
proc restore_side_loads {} {
    set restored 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $::setup_floor \
                          -group_path_count 100 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                set name [get_full_name [$load instance]]
                if {[dict exists $::swapped $name]} {
                    replace_cell [get_cells $name] [get_lib_cells */[dict get $::swapped $name]]
                    dict unset ::swapped $name
                    incr restored
                }
            }
        }
    }
    return $restored
}

while {![timing_holds]} {
    set restored [expr {[restore_paths] + [restore_limits] + [restore_hold]}]
    if {!$restored} {
        set restored [restore_side_loads]
    }
    puts [format "vt_recover: %d cells restored on paths under the floor, setup %.4f ps, hold %.4f ps" \
              $restored [worst_slack -max] [worst_slack -min]]
    if {!$restored} {
        report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
            -fields {fanout capacitance slew} -digits 1 > $reports/15_vt_recover_failed_setup.rpt
        report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
            -fields {fanout capacitance slew} -digits 1 > $reports/15_vt_recover_failed.rpt
        error [format "vt_recover: setup %.1f ps, hold %.1f ps and %d limit faults against %.1f, %.1f and %d, with no swap to take back" \
                   [worst_slack -max] [worst_slack -min] [limit_faults] $setup_floor $hold_floor $faults_before]
    }
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

save_stage 15_vt_recover

open_figures 15_vt_recover
stage_figures
figure limit_faults [limit_faults]
close_figures
