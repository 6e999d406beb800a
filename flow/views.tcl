# ------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ------------------------------------------------------------------

# VIEW_STEP picks the session: timing (SPEF and Liberty of one
# corner in mode func, or the Liberty of one corner in mode shift on
# that SPEF), constraints (the SDC of one mode) or abstract (the LEF).
# One corner a session: with several corners loaded, a fast view takes
# the slow corner's clock-to-output and hides hold misses above.
source [file dirname [info script]]/route_setup.tcl
source [file dirname [info script]]/outline.tcl

set step   $::env(VIEW_STEP)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

# File names of the views carry the level's name, and the cell inside
# them stays fhtx.
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "fhtx"}]

# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

# The views start from the routed DEF, which sign-off reads too.
if {$step ne "abstract"} {
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $results/final.def
source $platform/setRC.tcl

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so the three corners' SPEF
# carry the same values. Sign-off also reads one extraction of the
# routed DEF at SS, TT and FF.
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
if {$step eq "timing" && $mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${view_name}_$corner.spef
}
if {$step ne "abstract"} {
    read_spef $views/${view_name}_$corner.spef
}

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

# One mode a session, without the input driver, which
# write_timing_model would count into every arc. The level above times
# its own drivers. Mode func gives fhtx_CORNER.lib, mode shift
# fhtx_CORNER_shift.lib: in func scan_en is held at 0 and has no arc,
# in shift it is timed and every port has the tester's budget.
if {$step eq "timing"} {
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    set ::views_without_driver 1
    read_sdc $::env(FLOW_SDC)

    set name [expr {$mode eq "func" ? "${view_name}_$corner" : "${view_name}_${corner}_$mode"}]
    set library $views/$name.lib
    write_timing_model -library_name $name $library

    # The model carries no leakage, so the block's total at the corner
    # is added to the cell in the library's unit.
    with_output_to_variable power { report_power -format json -digits 6 }
    if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-+.0-9eE]+)} $power -> leakage]} {
        error "views: no leakage in the power report"
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp {leakage_power_unit\s*:\s*1pW;} $text]} {
        error "views: $library does not count leakage in pW"
    }
    set cell_line "cell (\"fhtx\") \{"
    set at [string first $cell_line $text]
    if {$at < 0} {
        error "views: no cell fhtx in $library"
    }
    set at [expr {$at + [string length $cell_line]}]
    set text [string range $text 0 $at-1][format "\n    cell_leakage_power : %.1f;" \
                  [expr {$leakage * 1e12}]][string range $text $at end]
    set channel [open $library w]
    puts -nonewline $channel $text
    close $channel
    puts [format "views: leakage %.3f uW at %s in %s" [expr {$leakage * 1e6}] $corner $mode]
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Each mode's SDC as signed off, input driver included, written flat so
# that it stands without the budget helper. The port budgets name the
# register nearest the mean clock arrival at this corner.
if {$step eq "constraints"} {
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(FLOW_SDC)
    write_sdc $views/${view_name}_$mode.sdc
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# The notch is given as an obstruction on every layer, not as a cut-out:
# the LEF macro is a rectangle, and the kit's technology has no overlap
# layer to draw an L. The bloated obstructions already cover the die box
# on the layers in use, and the notch is added on each layer left out.
# On M6 a strip of the notch in front of the framer pins stays open, up
# to a micron above the highest of them, so that the level above can
# reach them from the notch.
if {$step eq "abstract"} {
    set abstract $views/$view_name.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    lassign [die_outline] width height notch_x notch_y
    set notch [format "%.3f %.3f %.3f %.3f" $notch_x $notch_y $width $height]

    set channel [open $abstract]
    set text [read $channel]
    close $channel
    set obs_at [string first "\n  OBS\n" $text]
    if {$obs_at < 0} {
        error "views: no obstructions in $abstract"
    }

    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set strip_top $notch_y
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {abs([$box xMax] - round($notch_x * $units)) <= 1 && [$box yMin] >= round($notch_y * $units)} {
                    set strip_top [expr {max($strip_top, double([$box yMax]) / $units + 1.0)}]
                }
            }
        }
    }
    set box_rect [format "     RECT  0 0 %s %s ;\n" [format %g $width] [format %g $height]]
    set m6_rects [format "     RECT  0 0 %.3f %.3f ;\n     RECT  0 0 %.3f %.3f ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" \
                      $width $notch_y $notch_x $height $notch_x $strip_top $width $height]
    set m6_at [string first "\n    LAYER M6 ;\n$box_rect" $text $obs_at]
    if {$m6_at < 0} {
        error "views: no M6 obstruction over the die box in $abstract"
    }
    set m6_at [expr {$m6_at + [string length "\n    LAYER M6 ;\n"]}]
    set text [string range $text 0 $m6_at-1]$m6_rects[string range $text [expr {$m6_at + [string length $box_rect]}] end]
    puts [format "views: M6 open in the notch from y %.3f to %.3f um" $notch_y $strip_top]

    set obstructions [string range $text $obs_at end]
    set added {}
    set layers [[ord::get_db_tech] getLayers]
    foreach layer $layers {
        set name [$layer getName]
        if {![regexp "\n    LAYER $name ;\n" $obstructions]} {
            lappend added "    LAYER $name ;\n     RECT  $notch ;\n"
        }
    }
    set end_at [expr {[string first "\n  END\n" $text $obs_at] + 1}]
    set text [string range $text 0 $end_at-1][join $added ""][string range $text $end_at end]
    set channel [open $abstract w]
    puts -nonewline $channel $text
    close $channel
    puts "views: notch obstructed on [llength $layers] layers, added on [llength $added]"
}
