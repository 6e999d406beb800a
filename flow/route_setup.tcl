# ------------------------------------------------------------------
# route_setup.tcl : corners, modes and databases after placement
# ------------------------------------------------------------------

if {[info exists ::env(STAGE_THREADS)]} {
    set_thread_count $::env(STAGE_THREADS)
} else {
    set_thread_count $::env(FLOW_THREADS)
}

source [file dirname [info script]]/outline.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)

# ------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------

# slow  SS 0.63 V 100 C, setup and hold
# fast  FF 0.77 V 0 C, hold and setup
# typ   TT 0.70 V 25 C, leakage only
set lib_dir $platform/lib/NLDM
set corner_kits {slow SS fast FF typ TT}

# The SRAMs have one typical view, read into every corner. The SDC
# derates them by 10% each way.
set macro_libraries [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

proc corner_libraries {corner} {
    set kit [dict get $::corner_kits $corner]
    set files {}
    foreach vt {SLVT LVT RVT} {
        lappend files \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    concat $files $::macro_libraries
}

# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

# Every mode is timed at every corner, one scene each (func_slow,
# shift_fast and so on). Each mode reads the SDC afresh, and once the
# tree is built the SDC sees ::clock_tree_built, propagates the clock
# and moves the port budgets to the mean clock arrival.
proc open_routed {name {corners {slow fast}} {modes {func shift}} {tree_built 1}} {
    set read {}
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            if {$file ni $read} {
                read_liberty $file
                lappend read $file
            }
        }
    }

    read_db $::results/$name.odb

    set ::clock_tree_built $tree_built
    set ::routed_modes $modes
    foreach mode $modes {
        set_mode $mode
        set ::SIGNOFF_MODE $mode
        read_sdc $::env(FLOW_SDC)
    }
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set_mode [lindex $modes 0]

    source $::platform/setRC.tcl
    set_dont_use $::env(FLOW_DONT_USE)
    set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
}

proc save_stage {name} {
    write_db $::results/$name.odb
}

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

# Hold cells go only where an end misses the margin, and they may be the
# kit's delay cells, which give more delay for less input capacitance
# than a buffer. The bar on the other weak cells stays for setup repair.
# Options of the router's own come from a hook kept with the tools:
# without it one ECO took 886 buffers on the scan links to mend 3 ends.
proc hold_repair {margin} {
    set hold_args {}
    if {$::env(ROUTE_HOOKS) ne ""} {
        source $::env(ROUTE_HOOKS)/hold.tcl
    }
    set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin {*}$hold_args
    set_dont_use $hold_cells
}

# ------------------------------------------------------------------
# Stage figures
# ------------------------------------------------------------------

# One line a figure, in the log and in reports/NAME.txt. Times in ps.
proc open_figures {name} {
    set ::figures [open $::reports/$name.txt w]
}

proc figure {name value} {
    puts $::figures [format "%-28s %s" $name $value]
    puts [format "%-28s %s" $name $value]
}

proc close_figures {} {
    close $::figures
}

# Cells, taps, fill and decap, and macros by their masters.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    } elseif {[string match TAPCELL* $name]} {
        return tap
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
        return fill
    }
    return cell
}

# Timing over every scene, then the cell count and area without taps,
# fill and macros.
proc stage_figures {} {
    figure setup_wns_ps [format %.1f [worst_slack -max]]
    figure setup_tns_ps [format %.1f [total_negative_slack -max]]
    figure hold_wns_ps  [format %.1f [worst_slack -min]]
    figure hold_tns_ps  [format %.1f [total_negative_slack -min]]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        figure setup_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
        figure hold_${scene}_ps  [format %.1f [worst_slack -min -scene $scene]]
    }

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[cell_kind $master] eq "cell"} {
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
    }
    figure cells $count
    figure cell_area_um2 [format %.1f $area]
}

# Parasitics of the routed wires, for every scene. The timer takes an
# extraction only through a SPEF, which is kept as NAME.spef.
proc time_extracted {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/$name.spef
    read_spef $::results/$name.spef
    read_constraints
}

# The port budgets count from the mean clock arrival, which the SDC takes
# from the tree when it is read. Read again on extracted wires, as
# sign-off reads it, the arrival moved by 4 ps and a port's hold from
# 4.9 to 8.3 ps.
proc read_constraints {} {
    foreach mode $::routed_modes {
        set_mode $mode
        set ::SIGNOFF_MODE $mode
        read_sdc $::env(FLOW_SDC)
    }
    set_mode [lindex $::routed_modes 0]
}

# Pins over the slew, capacitance or fanout limits of Liberty and SDC.
proc limit_faults {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
          + [sta::max_fanout_violation_count]}
}

# Violations in a report of the router, one "violation type" line each,
# wherever they stand. A missing report counts as unread, never as
# clean, and a marker without its box stops the count.
proc drc_markers {file} {
    if {![file exists $file]} {
        return unread
    }
    set markers 0
    set boxes 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type:*" $line]} {
            incr markers
        }
        if {[regexp {bbox = \( *[-0-9.]+, *[-0-9.]+ *\) - \( *[-0-9.]+, *[-0-9.]+ *\)} $line]} {
            incr boxes
        }
    }
    close $channel
    if {$markers != $boxes} {
        error "drc_markers: $markers markers but $boxes boxes in $file"
    }
    return $markers
}
