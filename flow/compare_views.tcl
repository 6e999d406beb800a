# ------------------------------------------------------------------
# compare_views.tcl : port timing of the block, flat and as its model
# ------------------------------------------------------------------

# One session a corner (COMPARE_CORNER), mode (COMPARE_MODE) and side
# (COMPARE_STEP): flat, the routed netlist with its SPEF; model, a top
# with one instance of the block's view. Both read the mode's SDC and
# set every port budget to 0 ps, so that a slack reads the block's own
# figure at each port (integration notes, section 10):
#   input   setup = period - setup slack, hold = - hold slack
#   output  the latest and the earliest clock-to-output arrival
# The top derates the view as the SDC derates any cell: the view's
# clock-to-output arcs hold no derate of their own.
source [file dirname [info script]]/route_setup.tcl

set step   $::env(COMPARE_STEP)
set corner $::env(COMPARE_CORNER)
set mode   $::env(COMPARE_MODE)
set views  $::env(VIEW_DIR)

# File names of the views carry the level's name, and the cell inside
# them stays fhtx.
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "fhtx"}]

# The kit's own Liberty warns of timing groups on output pins.
suppress_message STA 1212

foreach file [corner_libraries $corner] {
    read_liberty $file
}

if {$step eq "flat"} {
    read_verilog $views/$view_name.v
    link_design fhtx
    read_spef $views/${view_name}_$corner.spef
    set prefix ""
} elseif {$step eq "model"} {
    set model $::env(COMPARE_MODEL)
    read_liberty $model
    read_verilog $::env(COMPARE_TOP)
    link_design fhtx_top
    set prefix u_fhtx/
} else {
    error "compare_views: unknown step '$step'"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLOW_SDC)

set clock  [get_clocks clk]
set period [get_property $clock period]
set inputs  [lsearch -all -inline -not [lmap port [all_inputs] { get_full_name $port }] clk]
set outputs [lmap port [all_outputs] { get_full_name $port }]
foreach name $inputs {
    set_input_delay 0 -clock clk [get_ports $name]
}
foreach name $outputs {
    set_output_delay 0 -clock clk [get_ports $name]
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# Worst path of a kind from or to a port; "none" where no path is timed,
# as for an input that the mode holds constant.
proc worst_path {kind args} {
    set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    return [lindex $ends 0]
}

# Each line ends with the point at which the block is read, latest
# slews for setup and the latest arrival, earliest for hold and the
# earliest: the clock's rising slew at clk, and at an input the data's
# rising and falling slew, at an output the load. In the model session
# it is the point at which the top reads the view's tables.
proc terminal {name} {
    if {$::prefix eq ""} {
        return [get_ports $name]
    }
    get_pins $::prefix$name
}

proc slew {name kind edge} {
    get_property [terminal $name] slew_${kind}_$edge
}

set channel [open $::env(COMPARE_OUT) w]
puts $channel "# written by flow/compare_views.tcl, $step session at $corner in $mode"
puts $channel "# port direction check figure_ps clock_slew_ps, then data_rise_slew_ps data_fall_slew_ps or load_ff"
foreach name $inputs {
    foreach kind {max min} check {setup hold} {
        set point [format " %.3f %.3f %.3f" [slew clk $kind rise] [slew $name $kind rise] [slew $name $kind fall]]
        set end [worst_path $kind -from [get_ports $name]]
        if {$end eq ""} {
            puts $channel "$name input $check none$point"
            continue
        }
        set slack [get_property $end slack]
        set figure [expr {$check eq "setup" ? $period - $slack : -$slack}]
        puts $channel [format "%s input %s %.3f%s" $name $check $figure $point]
    }
}
foreach name $outputs {
    set load [get_property [get_nets -of_objects [terminal $name]] capacitance]
    foreach kind {max min} check {latest earliest} {
        set point [format " %.3f %.4f" [slew clk $kind rise] $load]
        set end [worst_path $kind -to [get_ports $name]]
        if {$end eq ""} {
            puts $channel "$name output $check none$point"
            continue
        }
        puts $channel [format "%s output %s %.3f%s" $name $check [get_property $end arrival] $point]
    }
}
close $channel
puts "compare_views: $step $corner $mode, [llength $inputs] inputs and [llength $outputs] outputs"
