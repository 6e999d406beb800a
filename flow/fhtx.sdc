# ------------------------------------------------------------------
# fhtx.sdc : clock and port constraints for modes func and shift
# ------------------------------------------------------------------

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "fhtx.sdc: unknown mode '$mode', expected func or shift"
}

set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------

# Each level's design file gives its functional period in ps, which the
# flow and sign-off pass in as CLOCK_PERIOD_PS. Without it the period is
# that of the 904 ps grade.
set func_period 904
if {[info exists ::CLOCK_PERIOD_PS]} {
    set func_period $::CLOCK_PERIOD_PS
} elseif {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set func_period $::env(CLOCK_PERIOD_PS)
}
set period [dict get [list func $func_period shift 10000] $mode]
create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------

# A timing view of the block leaves the drive of its inputs to the level
# above, which times its own drivers into the ports.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# In func the chains never shift and every clock gate follows its own
# enable, so scan_en is held at 0. It stays a timed input in shift: held
# at 1 there, an ICG with its test enable tied high passes no rising edge
# in the timer and every gated register would go untimed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set layer_inputs   [get_ports {lm_valid lm_data[*] lm_cfg lm_sym lm_slot}]
set layer_outputs  [get_ports lm_ready]
set framer_inputs  [get_ports fh_ready]
set framer_outputs [get_ports {fh_valid fh_data[*] fh_last fh_sym fh_slot}]
set reset_input    [get_ports rst_n]
set scan_inputs    [get_ports scan_in[*]]
set scan_outputs   [get_ports scan_out[*]]

if {$mode eq "func"} {

    # Layer stream, west edge
    set_input_delay  {*}$outside -max 490 $layer_inputs
    set_input_delay  {*}$outside -min 0   $layer_inputs
    set_output_delay {*}$outside -max 490 $layer_outputs
    set_output_delay {*}$outside -min 0   $layer_outputs

    # Framer stream, notch edge
    set_input_delay  {*}$outside -max 320 $framer_inputs
    set_input_delay  {*}$outside -min 0   $framer_inputs
    set_output_delay {*}$outside -max 320 $framer_outputs
    set_output_delay {*}$outside -min 0   $framer_outputs

    # Reset, south edge
    set_input_delay  {*}$outside -max 450 $reset_input
    set_input_delay  {*}$outside -min 0   $reset_input

    # The SI setup arc of the scan flop has no condition on SE, so the
    # chains stay timed with scan_en at 0. The scan pins sit beside rst_n
    # and take its budget, which keeps them constrained without an
    # exception.
    set_input_delay  {*}$outside -max 450 $scan_inputs
    set_input_delay  {*}$outside -min 0   $scan_inputs
    set_output_delay {*}$outside -max 450 $scan_outputs
    set_output_delay {*}$outside -min 0   $scan_outputs

} else {

    # Every port but the clock, tester budget
    set tester_inputs  [concat $layer_inputs $framer_inputs $reset_input \
                            $scan_inputs [get_ports scan_en]]
    set tester_outputs [concat $layer_outputs $framer_outputs $scan_outputs]

    set_input_delay  {*}$outside -max 4000 $tester_inputs
    set_input_delay  {*}$outside -min 0    $tester_inputs
    set_output_delay {*}$outside -max 4000 $tester_outputs
    set_output_delay {*}$outside -min 0    $tester_outputs
}
