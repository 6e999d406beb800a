# ------------------------------------------------------------------
# setup.tcl : libraries, constraints and wire models of each stage
# ------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

set platform $::env(PLATFORM_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
set flow_dir [file dirname [info script]]
source $flow_dir/outline.tcl

# ------------------------------------------------------------------
# Slow corner libraries
# ------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
foreach vt {SLVT LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

# Every stage after the floorplan opens the database of the one before
# and times it in mode func with ideal clocks.
proc open_stage {name} {
    read_db $::results/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_dont_use $::env(FLOW_DONT_USE)
    set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
}

proc save_stage {name} {
    write_db $::results/$name.odb
}

# ------------------------------------------------------------------
# Pin placement
# ------------------------------------------------------------------

# Every pin is 0.1 um deep from its edge, on a track of its layer, and
# alternates between two layers so that neighbours on one layer keep
# two pin steps apart.
set pin_depth 0.1

proc on_track {layer value} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set routing_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $routing_layer]
    if {[$routing_layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set target [expr {round($value * $units)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    expr {double($best) / $units}
}

proc layer_width {layer} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $units}
}

# Spreads the ports evenly from low to high along one edge. An edge is
# vertical (pins on horizontal layers at x = position) or horizontal
# (pins on vertical layers at y = position). Inward gives the side of
# the die, +1 or -1 from the edge.
proc place_edge {ports layers edge position inward low high} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
    set depth_centre [expr {$position + $inward * $::pin_depth / 2}]
    set i 0
    foreach port $ports {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set along [on_track $layer [expr {$low + $i * $step}]]
        set thick [layer_width $layer]
        if {$edge eq "vertical"} {
            place_pin -pin_name $port -layer $layer -location [list $depth_centre $along] \
                -pin_size [list $::pin_depth $thick]
        } else {
            place_pin -pin_name $port -layer $layer -location [list $along $depth_centre] \
                -pin_size [list $thick $::pin_depth]
        }
        incr i
    }
}
