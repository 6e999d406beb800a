# ------------------------------------------------------------------
# check_vt.tcl : Vt mix by cell count and leakage at TT
# ------------------------------------------------------------------

source [file dirname [info script]]/route_setup.tcl

set stage $::env(CHECK_STAGE)
open_routed $stage {typ} {func}

set block [ord::get_db_block]
set scene [sta::find_scene func_typ]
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

# ------------------------------------------------------------------
# Count and leakage by flavour
# ------------------------------------------------------------------

# Cells are the logic, clock tree and repair cells. Taps, fillers and
# the SRAMs are left out of the mix, and the SRAMs' leakage is given on
# its own line.
set count   [dict create SL 0 L 0 R 0]
set leakage [dict create SL 0.0 L 0.0 R 0.0]
set macro_leakage 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind ni {cell macro}} {
        continue
    }
    set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 2]
    if {$kind eq "macro"} {
        set macro_leakage [expr {$macro_leakage + $power}]
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        error "check_vt: [$inst getName] is a [$master getName], of no known Vt"
    }
    dict incr count $flavour
    dict set leakage $flavour [expr {[dict get $leakage $flavour] + $power}]
}

set total [tcl::mathop::+ {*}[dict values $count]]
set cell_leakage [tcl::mathop::+ {*}[dict values $leakage]]
set slvt_pct [expr {100.0 * [dict get $count SL] / $total}]
set lvt_pct  [expr {100.0 * [dict get $count L] / $total}]
set rvt_pct  [expr {100.0 * [dict get $count R] / $total}]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $reports/vt_$stage.txt w]
puts $report "Vt mix and leakage of $stage at TT 0.70 V 25 C"
puts $report ""
puts $report [format "%-8s %8s %8s %14s" flavour cells pct leakage_uw]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts $report [format "%-8s %8d %8.2f %14.3f" $label [dict get $count $flavour] \
                      [expr {100.0 * [dict get $count $flavour] / $total}] \
                      [expr {1e6 * [dict get $leakage $flavour]}]]
}
puts $report [format "%-8s %8d %8.2f %14.3f" cells $total 100.0 [expr {1e6 * $cell_leakage}]]
puts $report [format "%-8s %8s %8s %14.3f" srams "" "" [expr {1e6 * $macro_leakage}]]
puts $report [format "%-8s %8s %8s %14.3f" total "" "" [expr {1e6 * ($cell_leakage + $macro_leakage)}]]
close $report

puts [format "%s: %d cells, SLVT %.2f%%, LVT %.2f%%, RVT %.2f%%, cell leakage %.3f uW, SRAM leakage %.3f uW" \
          $stage $total $slvt_pct $lvt_pct $rvt_pct [expr {1e6 * $cell_leakage}] [expr {1e6 * $macro_leakage}]]

# ------------------------------------------------------------------
# Limits of the mix
# ------------------------------------------------------------------

# The limits bind the recovered database, the one signed off. Before
# recovery the mix and leakage are reported only, as the requirements
# ask.
if {![info exists ::env(CHECK_VT_LIMITS)] || $::env(CHECK_VT_LIMITS) ni {0 1}} {
    error "check_vt: CHECK_VT_LIMITS must be 0 (report only) or 1 (hold the limits)"
}
if {!$::env(CHECK_VT_LIMITS)} {
    puts [format "check_vt: %s reported only, the limits (SLVT at most %s%%, RVT at least %s%%) bind the recovered database" \
              $stage $::env(VT_SLVT_MAX_PCT) $::env(VT_RVT_MIN_PCT)]
    exit 0
}

verdict slvt [expr {$slvt_pct <= $::env(VT_SLVT_MAX_PCT)}] \
    [format "%.2f%% of %d cells are SLVT, at most %s%%" $slvt_pct $total $::env(VT_SLVT_MAX_PCT)]
verdict rvt [expr {$rvt_pct >= $::env(VT_RVT_MIN_PCT)}] \
    [format "%.2f%% of %d cells are RVT, at least %s%%" $rvt_pct $total $::env(VT_RVT_MIN_PCT)]

puts "check_vt: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
