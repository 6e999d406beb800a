# ------------------------------------------------------------------
# area_dump.tcl : every instance of one stage's database, for the
# area table
# ------------------------------------------------------------------

# Writes one line an instance: name, master, area in um2, and 1 where
# an output drives a clock net. scripts/area_table.py reads the lines
# of every stage and follows each cell from the stage that added it.

source [file dirname [info script]]/outline.tcl

set results $::env(FLOW_RESULTS)
set stage   $::env(AREA_STAGE)
set out     $::env(AREA_OUT)

read_db $results/$stage.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set file  [open $out.new w]
puts $file "# area_dump.tcl: instances of $stage.odb (name master area_um2 clock_output)"
puts $file [format "# core_um2 %.4f" [core_area $::env(FLOOR_CORE_MARGIN_UM)]]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    puts $file [format "%s %s %.6f %d" [$inst getName] [$master getName] $area $clock]
    incr count
}
close $file
file rename -force $out.new $out
puts "area_dump: $count instances of $stage"
