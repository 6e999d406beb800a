# ------------------------------------------------------------------
# supply_fault.tcl : placed DEF with the mirrored SRAMs unconnected
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(CHECK_DEF)

# As if the SRAM grid had been defined for R0 alone: the M4 to M5 vias
# over every mirrored SRAM are taken out.
set block [ord::get_db_block]
set mirrored {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        lappend mirrored [$inst getBBox]
    }
}

set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            foreach macro $mirrored {
                if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
                    && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
if {$removed == 0} {
    error "supply_fault: no via taken out"
}
puts "supply_fault: $removed vias taken out over [llength $mirrored] mirrored SRAMs"
write_def $::env(FAULT_DEF)
