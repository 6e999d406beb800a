# ------------------------------------------------------------------
# read_views.tcl : hand-off views read back in OpenROAD
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl

set views   $::env(READ_DIR)

# File names of the views carry the level's name, and the cell inside
# them stays fhtx.
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "fhtx"}]
set corners {slow fast typ}
set modes   {func shift}
set passed  0
set failed  0

proc verdict {name ok text} {
    if {$ok} {
        incr ::passed
        puts [format "PASS %-14s %s" $name $text]
    } else {
        incr ::failed
        puts [format "FAIL %-14s %s" $name $text]
    }
}

proc first_few {items} {
    if {[llength $items] > 3} {
        return "[join [lrange $items 0 2] {, }] and [expr {[llength $items] - 3}] more"
    }
    join $items ", "
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------

# The kit's own Liberty warns of timing groups on output pins.
suppress_message STA 1212

set read {}
foreach corner $corners {
    foreach file [corner_libraries $corner] {
        if {$file ni $read} {
            read_liberty $file
            lappend read $file
        }
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

read_verilog $views/$view_name.v
link_design fhtx

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}

# Every instance of the netlist has its LEF master in the database, and
# every cell a Liberty cell in the libraries of each corner.
set instances [llength [get_cells *]]
foreach corner $corners {
    set files [corner_libraries $corner]
    set libraries {}
    foreach library [get_libs *] {
        if {[get_property $library filename] in $files} {
            lappend libraries $library
        }
    }
    set missing {}
    foreach name [dict keys $masters] {
        set found 0
        foreach library $libraries {
            if {[$library find_liberty_cell $name] ne "NULL"} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend missing $name
        }
    }
    verdict netlist_$corner [expr {![llength $missing] && $instances == [llength [$block getInsts]]}] \
        "$instances instances, [llength [$block getInsts]] with LEF, of [dict size $masters] cells,\
         [expr {[llength $missing] ? "no $corner Liberty for [first_few $missing]" : "each in the $corner Liberty"}]"
}

# Signal ports of the netlist, by name, with their direction
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
}

# ------------------------------------------------------------------
# Outline of the routed layout
# ------------------------------------------------------------------

# The die polygon of the routed DEF, in microns. Its one vertex off the
# bounding box is the inner corner of the notch.
set channel [open $::env(READ_DEF)]
set units 0
set outline {}
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[string match "DIEAREA *" $line]} {
        set outline [regexp -all -inline -- {-?\d+} $line]
        break
    }
}
close $channel
if {!$units || [llength $outline] != 12} {
    error "read_views: no L-shaped DIEAREA in $::env(READ_DEF)"
}
set outline [lmap value $outline { expr {double($value) / $units} }]
set width  [tcl::mathfunc::max {*}[lmap {x y} $outline { set x }]]
set height [tcl::mathfunc::max {*}[lmap {x y} $outline { set y }]]
foreach {x y} $outline {
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
        set notch_x $x
        set notch_y $y
    }
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

read_lef $views/$view_name.lef
set master [[ord::get_db] findMaster fhtx]
set tech   [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]

proc um {value} {
    expr {$value / $::micron}
}

proc near {a b} {
    expr {abs($a - $b) < 0.001}
}

# A box covers a rectangle given in microns
proc covers {box x0 y0 x1 y1} {
    expr {[um [$box xMin]] <= $x0 + 0.001 && [um [$box yMin]] <= $y0 + 0.001 &&
          [um [$box xMax]] >= $x1 - 0.001 && [um [$box yMax]] >= $y1 - 0.001}
}

set master_width  [um [$master getWidth]]
set master_height [um [$master getHeight]]
verdict lef_outline [expr {[$master getType] eq "BLOCK" && [near $master_width $width] && [near $master_height $height]}] \
    [format "CLASS %s, SIZE %.3f by %.3f um against the die's %.3f by %.3f" \
         [$master getType] $master_width $master_height $width $height]

# Each signal pin lies on the L's boundary, on a signal layer. The notch
# counts its two inner edges.
lassign [split $::env(FLOW_SIGNAL_LAYERS) -] low_layer high_layer
set low_level  [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]

proc pin_side {x0 y0 x1 y1} {
    if {[near $x0 0]} {
        return west
    } elseif {[near $y0 0]} {
        return south
    } elseif {[near $x1 $::width]} {
        return east
    } elseif {[near $y1 $::height]} {
        return north
    } elseif {([near $x1 $::notch_x] && $y0 >= $::notch_y) || ([near $y1 $::notch_y] && $x0 >= $::notch_x)} {
        return notch
    }
    return inside
}

set faults {}
set sides {}
set side_layers {}
foreach {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend faults "$name missing"
        continue
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
        lappend faults "$name [string tolower [$mterm getIoType]]"
    }
    set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
    if {![llength $boxes]} {
        lappend faults "$name without shapes"
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level < $low_level || $level > $high_level} {
            lappend faults "$name on [$layer getName]"
        }
        set side [pin_side [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {$side eq "inside"} {
            lappend faults "$name off the boundary"
        }
        dict incr sides $side
        dict set side_layers $side [$layer getName] 1
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
        lappend faults "[$mterm getName] not in the netlist"
    }
}
set summary [lmap side [lsort [dict keys $sides]] {
    format "%d %s on %s" [dict get $sides $side] $side [join [lsort [dict keys [dict get $side_layers $side]]] /]
}]
verdict lef_pins [expr {![llength $faults]}] \
    "[dict size $ports] ports of the netlist: [join $summary {, }][expr {[llength $faults] ? ", [first_few $faults]" : ""}]"

# Supply pins, every shape on M9
set supply {}
set faults {}
foreach mterm [$master getMTerms] {
    set kind [$mterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
    set off [lsearch -all -inline -not [lmap box $boxes { [$box getTechLayer] getName }] M9]
    if {[llength $off] || ![llength $boxes]} {
        lappend faults "[$mterm getName] on [lsort -unique $off]"
    }
    lappend supply "[$mterm getName] [string tolower $kind] [llength $boxes] straps"
}
verdict lef_supply [expr {[llength $supply] == 2 && ![llength $faults]}] \
    "[join $supply {, }] on M9[expr {[llength $faults] ? ", [first_few $faults]" : ""}]"

# Obstructions over both arms of the L on every routing layer, and over
# the notch on every layer.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}

proc covered {layer x0 y0 x1 y1} {
    if {![dict exists $::obstructions $layer]} {
        return 0
    }
    foreach box [dict get $::obstructions $layer] {
        if {[covers $box $x0 $y0 $x1 $y1]} {
            return 1
        }
    }
    return 0
}

set routing {}
set open {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend routing [$layer getName]
    if {![covered [$layer getName] 0 0 $notch_x $height] || ![covered [$layer getName] 0 0 $width $notch_y]} {
        lappend open [$layer getName]
    }
}
verdict lef_routed [expr {![llength $open]}] \
    "routed area obstructed on [expr {[llength $routing] - [llength $open]}] of [llength $routing] routing layers[expr {[llength $open] ? ", open on [first_few $open]" : ""}]"

# Every layer covers the notch but M6, which leaves a strip open in front
# of the framer pins, from the notch floor to a micron above the highest
# pin that faces the notch, and covers the rest.
set strip_top $notch_y
set strip_low $height
foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            if {[pin_side [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] eq "notch"} {
                set strip_top [expr {max($strip_top, [um [$box yMax]] + 1.0)}]
                set strip_low [expr {min($strip_low, [um [$box yMin]])}]
            }
        }
    }
}

proc touches {layer x0 y0 x1 y1} {
    if {[dict exists $::obstructions $layer]} {
        foreach box [dict get $::obstructions $layer] {
            if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
                return 1
            }
        }
    }
    return 0
}

set open {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name eq "M6"} {
        set ok [expr {[covered M6 $notch_x $strip_top $width $height] &&
                      ![touches M6 $notch_x $strip_low $width [expr {$strip_top - 1.0}]]}]
    } else {
        set ok [covered $name $notch_x $notch_y $width $height]
    }
    if {!$ok} {
        lappend open $name
    }
}
verdict lef_notch [expr {![llength $open] && $strip_top > $notch_y}] \
    [format "notch above x %.3f and y %.3f obstructed on %d of %d layers, M6 open in front of the framer pins to y %.3f%s" \
         $notch_x $notch_y [expr {[llength [$tech getLayers]] - [llength $open]}] [llength [$tech getLayers]] \
         $strip_top [expr {[llength $open] ? ", wrong on [first_few $open]" : ""}]]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Every net with a load is annotated. A driver whose net has no load
# (unused SRAM and adder outputs) has no wires to extract.
file mkdir $views/logs
foreach corner $corners {
    read_spef -name $corner $views/${view_name}_$corner.spef
    report_parasitic_annotation -name $corner -report_unannotated > $views/logs/annotation_$corner.txt
    set report [read_text $views/logs/annotation_$corner.txt]

    # The report names a driver as get_pins or get_ports takes it, and
    # a port's net has the port's name. A driver whose net is not found
    # counts as loaded, so that a name the check can't follow fails it.
    set unloaded 0
    set missing {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set net {}
        set loads -1
        if {[llength [set driver [get_pins -quiet $name]]]} {
            set net [get_nets -quiet -of_objects $driver]
            set loads 0
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        }
        if {[llength $net]} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                             + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} {
            lappend missing $name
        } else {
            incr unloaded
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        error "read_views: no annotation report for $corner"
    }
    regexp {Found (\d+) partially unannotated drivers} $report -> partial
    verdict spef_$corner [expr {![llength $missing] && $partial == 0 && $count == [llength $missing] + $unloaded}] \
        "[llength [$block getNets]] nets, every loaded net annotated[expr {[llength $missing] ? " but [first_few $missing]" : ""}],\
         $partial in part, $unloaded drivers without a load"
}

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# Ports that each mode's SDC budgets, each of which needs its arcs in
# that mode's views
foreach mode $modes {
    set sdc [read_text $views/${view_name}_$mode.sdc]
    set inputs  {}
    set outputs {}
    foreach {line names} [regexp -all -inline -line -- {^set_input_delay .*\[get_ports \{([^\}]*)\}\]$} $sdc] {
        lappend inputs {*}$names
    }
    foreach {line names} [regexp -all -inline -line -- {^set_output_delay .*\[get_ports \{([^\}]*)\}\]$} $sdc] {
        lappend outputs {*}$names
    }
    dict set budgeted_inputs  $mode [lsort -unique $inputs]
    dict set budgeted_outputs $mode [lsort -unique $outputs]
}

set conditions {slow {0.63 100} fast {0.77 0} typ {0.7 25}}

# The func views of every corner, and the shift views of the slow and
# the fast corner
set timing_views {}
foreach corner $corners {
    lappend timing_views $corner func ${view_name}_$corner
}
foreach corner {slow fast} {
    lappend timing_views $corner shift ${view_name}_${corner}_shift
}

foreach {corner mode name} $timing_views {
    set file $views/$name.lib
    read_liberty $file
    set text [read_text $file]
    set cell [get_lib_cells -quiet $name/fhtx]
    if {![llength $cell]} {
        error "read_views: no cell fhtx in library $name"
    }
    set item [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]

    # Ports and operating point
    lassign [dict get $conditions $corner] volts degrees
    regexp {nom_voltage\s*:\s*([-.0-9]+)} $text -> nom_voltage
    regexp {nom_temperature\s*:\s*([-.0-9]+)} $text -> nom_temperature
    set faults {}
    set count 0
    foreach port [get_lib_pins -quiet $name/fhtx/*] {
        if {[$port is_bus]} continue
        incr count
        set port_name [get_property $port name]
        if {![dict exists $ports $port_name]} {
            lappend faults "$port_name not in the netlist"
        } elseif {[get_property $port direction] ne [dict get $ports $port_name]} {
            lappend faults "$port_name [get_property $port direction]"
        }
    }
    if {$count != [dict size $ports]} {
        lappend faults "$count pins for [dict size $ports] ports"
    }
    verdict lib_$item [expr {![llength $faults] && [near $nom_voltage $volts] && [near $nom_temperature $degrees]}] \
        "$count pins as the netlist's ports, $nom_voltage V, $nom_temperature C, mode $mode[expr {[llength $faults] ? ", [first_few $faults]" : ""}]"

    # Clock pin and arcs from it
    set clock_pin [get_lib_pins -quiet $name/fhtx/clk]
    # The tree's latency arcs have no from pin.
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from ne "NULL" && [$from name] ne "clk"} continue
        dict set arcs [[$arc_set to] name] [$arc_set role] 1
    }
    set tree [expr {[dict exists $arcs clk "max clock tree path"] && [dict exists $arcs clk "min clock tree path"]}]
    verdict clock_$item [expr {[llength $clock_pin] && [get_property $clock_pin is_clock] && $tree}] \
        "clk is a clock pin[expr {$tree ? " with its tree's min and max latency" : ", no tree latency"}]"

    # In func, scan_en is held at 0 by case analysis and needs no arc.
    set missing {}
    set inputs [dict get $budgeted_inputs $mode]
    if {$mode eq "func"} {
        set inputs [lsearch -all -inline -not $inputs scan_en]
    }
    foreach port_name $inputs {
        set roles [expr {[dict exists $arcs $port_name] ? [dict keys [dict get $arcs $port_name]] : {}}]
        if {!("setup" in $roles || "recovery" in $roles) || !("hold" in $roles || "removal" in $roles)} {
            lappend missing $port_name
        }
    }
    set outputs [dict get $budgeted_outputs $mode]
    foreach port_name $outputs {
        if {![dict exists $arcs $port_name "Reg Clk to Q"]} {
            lappend missing $port_name
        }
    }
    verdict arcs_$item [expr {![llength $missing] && [llength $inputs] && [llength $outputs]}] \
        "setup and hold on [llength $inputs] and clock to output on [llength $outputs] ports budgeted in $mode[expr {[llength $missing] ? ", none on [first_few $missing]" : ""}]"

    # OpenSTA keeps the leakage but gives no command that reads it back,
    # so it is taken from the cell's text once the reader took the file.
    set leakage 0
    set at [string first "cell (\"fhtx\")" $text]
    regexp -start $at {cell_leakage_power\s*:\s*([-+.0-9eE]+)\s*;} $text -> leakage
    set in_pw [regexp {leakage_power_unit\s*:\s*1pW\s*;} $text]
    verdict leakage_$item [expr {$at >= 0 && $in_pw && $leakage > 0}] \
        [format "cell leakage %.1f uW" [expr {$leakage * 1e-6}]]
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Each mode is read on its own, and timed with its SPEF at the slow and
# the fast corner as sign-off times it. Once scenes are defined, no
# Liberty can be read, and only the scene of commands, not set_mode,
# selects the mode that get_clocks and check_setup see.
foreach mode $modes {
    set_mode $mode
    read_sdc $views/${view_name}_$mode.sdc
}
foreach mode $modes {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
    }
}

foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set clock [get_clocks -quiet clk]
    set period [expr {[llength $clock] ? [get_property $clock period] : 0}]
    check_setup -verbose > $views/logs/check_setup_$mode.txt
    set gaps [string trim [read_text $views/logs/check_setup_$mode.txt]]
    verdict sdc_$mode [expr {$period > 0 && $gaps eq ""}] \
        "clock clk of [format %g $period] ps[expr {$gaps eq "" ? ", check_setup clean" : ", [first_few [split $gaps \n]]"}]"
    puts [format "note %s timing: setup %.1f ps at slow, hold %.1f ps at fast" $mode \
              [worst_slack -max -scene ${mode}_slow] [worst_slack -min -scene ${mode}_fast]]
}

puts "read_views: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
