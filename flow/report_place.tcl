# ------------------------------------------------------------------
# report_place.tcl : timing, area and outline of the placed block
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/channels.tcl
open_stage 8_detail_place

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set margin $::env(FLOOR_CORE_MARGIN_UM)
set summary [open $reports/place_summary.txt w]

proc figure {name value} {
    puts $::summary [format "%-26s %s" $name $value]
    puts [format "%-26s %s" $name $value]
}

# ------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------

# Mode func with ideal clocks, the SDC's derates and uncertainty, and
# wires estimated from the placement.
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/place_endpoints.rpt

figure setup_wns_ps [format %.1f [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]

# Worst path into each unit
set unit_report [open $reports/place_units.rpt w]
foreach unit {u_input u_weight_fetch u_lanes u_lane_sum u_beam_path.u_dft
              u_beam_path.u_serializer u_beam_path.u_stats u_beam_path.u_sorter
              u_beam_path.u_scaler u_beam_path.u_output} {
    set ends [get_pins -quiet $unit.*/D]
    if {[llength $ends] == 0} {
        puts $unit_report [format "%-28s no register" $unit]
        continue
    }
    set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
    puts $unit_report [format "%-28s %8.1f ps  %s -> %s" $unit \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# Paths between units that the floorplan stretches
foreach {from to} {u_lane_sum u_beam_path.u_dft u_beam_path.u_serializer u_beam_path.u_stats
                   u_weight_fetch u_lanes u_beam_path.u_scaler u_beam_path.u_output} {
    set path [lindex [find_timing_paths -from [get_pins -quiet $from.*/CLK] -to [get_pins -quiet $to.*/D] \
                          -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts $unit_report [format "%-28s no path to %s" $from $to]
        continue
    }
    puts $unit_report [format "%-28s %8.1f ps  %s -> %s" "$from > $to" \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# SRAM input pins and each port group
proc worst_line {label path} {
    if {$path eq ""} {
        return [format "%-28s no path" $label]
    }
    format "%-28s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "clk"} {
                lappend sram_pins $pin
            }
        }
    }
}
puts $unit_report [worst_line "SRAM pins" \
    [lindex [find_timing_paths -to $sram_pins -path_delay max -group_path_count 1] 0]]

foreach {group direction ports} [list \
        lm_inputs  in  [get_ports {lm_valid lm_data[*] lm_cfg lm_sym lm_slot}] \
        lm_ready   out [get_ports lm_ready] \
        fh_ready   in  [get_ports fh_ready] \
        fh_outputs out [get_ports {fh_valid fh_data[*] fh_last fh_sym fh_slot}] \
        rst_n      in  [get_ports rst_n] \
        scan_in    in  [get_ports scan_in[*]]] {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    puts $unit_report [worst_line "port $group" \
        [lindex [find_timing_paths $side $ports -path_delay max -group_path_count 1] 0]]
}
close $unit_report

# ------------------------------------------------------------------
# Area and utilization over the L
# ------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells 0
set taps  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [core_area $margin]
set used [expr {$cell_area + $tap_area + $macro_area}]

figure placed_cells    $cells
figure cell_area_um2   [format %.1f $cell_area]
figure taps            $taps
figure tap_area_um2    [format %.1f $tap_area]
figure macro_area_um2  [format %.1f $macro_area]
figure core_l_um2      [format %.1f $core]
figure utilization_pct [format %.2f [expr {100 * $used / $core}]]

# ------------------------------------------------------------------
# Outline for the next freeze
# ------------------------------------------------------------------

# The core of an L of height H is (1.5 - 1.5 w h) H^2 - 5 m H + 4 m^2
# for a notch of w by h and a margin m. The allowance covers the clock
# tree and hold buffers still to come.
set notch_width  $::env(FLOOR_NOTCH_WIDTH)
set notch_height $::env(FLOOR_NOTCH_HEIGHT)
set target       [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set needed       [expr {($used + $::env(FLOOR_TREE_ALLOWANCE_UM2)) / $target}]
set a [expr {1.5 - 1.5 * $notch_width * $notch_height}]
set b [expr {-5.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

figure outline_height_um         [format %.3f [lindex [die_outline] 1]]
figure height_for_target_um      [format %.3f $height]
figure rows_for_target           [expr {int(floor($height / 0.27 + 1e-6))}]
figure notch_floor_for_target_um [format %.3f [expr {(1.0 - $notch_height) * $height}]]

# ------------------------------------------------------------------
# Static drop estimate
# ------------------------------------------------------------------

# Each rail at the slow corner's 0.63 V, fed over all its M9 straps,
# the block pins, with the SRAMs at the power of the requirements and
# a toggle rate of 0.2 on every other net. M8 and M9 get the resistance
# of the extraction rules, which the platform leaves at zero. Sign-off
# measures the drop at the workload.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 0.006 }
        fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
    }
}

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL -voltage_file $reports/place_ir_$net.csv
    set supply [expr {$net eq "VDD" ? 0.63 : 0.0}]
    set worst 0.0
    set csv [open $reports/place_ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set worst [expr {max($worst, abs([lindex [split $line ,] end] - $supply))}]
    }
    close $csv
    figure ir_drop_${net}_pct [format %.2f [expr {100 * $worst / 0.63}]]
}

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------

# A trial global route of the placement, kept out of the database,
# shows where the channels and the inner corner crowd.
global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $reports/place_congestion.rpt
report_channels $reports/place_congestion.rpt $reports/place_channels.rpt

close $summary
