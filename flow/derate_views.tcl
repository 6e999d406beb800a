# ------------------------------------------------------------------
# derate_views.tcl : the integration notes' derates on each grade
# ------------------------------------------------------------------

# DERATE_STEP libraries reads the slow views of both grades into one
# session and lists what each library pattern of the notes matches.
# DERATE_STEP timing reads one grade's slow view under a one-instance
# top (DERATE_TOP) and times the clock-to-output of fh_data[0] before and
# after the notes' commands for that grade (DERATE_NAME).
source [file dirname [info script]]/route_setup.tcl

set step $::env(DERATE_STEP)

suppress_message STA 1212
foreach file [corner_libraries slow] {
    read_liberty $file
}

# ------------------------------------------------------------------
# Library names
# ------------------------------------------------------------------

proc matched {pattern} {
    lsort [lmap cell [get_lib_cells -quiet $pattern] { get_full_name $cell }]
}

if {$step eq "libraries"} {
    foreach view $::env(DERATE_VIEWS) {
        read_liberty $view
    }
    foreach pattern {fhtx_*/fhtx fhtx_slow/fhtx fhtx_1229_slow/fhtx} {
        set cells [matched $pattern]
        puts [format "derate_views: %-22s matches %d: %s" $pattern [llength $cells] [join $cells " "]]
    }
    exit
}

# ------------------------------------------------------------------
# Timing of one grade
# ------------------------------------------------------------------

set name $::env(DERATE_NAME)
read_liberty $::env(DERATE_VIEW)
read_verilog $::env(DERATE_TOP)
link_design fhtx_top

# Budgets of 0 ps, so that the slacks read the view's own arcs, and no
# derate from the block's SDC, which would hide the commands'.
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_input_delay  0 -clock clk [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

proc figures {label} {
    set latest   [lindex [find_timing_paths -to [get_ports {fh_data[0]}] -path_delay max] 0]
    set earliest [lindex [find_timing_paths -to [get_ports {fh_data[0]}] -path_delay min] 0]
    puts [format "derate_views: %-10s %-10s fh_data\[0\] clock to output %.1f ps latest, %.1f ps earliest" \
              $::name $label [get_property $latest arrival] [get_property $earliest arrival]]
}

figures underated
set cells [matched ${name}_slow/fhtx]
set_timing_derate -early -cell_delay 0.95 [get_lib_cells ${name}_slow/fhtx]
set_timing_derate -late  -cell_delay 1.05 [get_lib_cells ${name}_slow/fhtx]
figures derated
puts [format "derate_views: %-10s commands matched %d cell: %s" $name [llength $cells] [join $cells " "]]
