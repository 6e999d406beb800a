# ------------------------------------------------------------------
# spare_fault.tcl : placed layout with one spare group removed
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(CHECK_DEF)

# The group's flops leave their scan chain, which is closed again
# around them, so that only the group is missing.
set block [ord::get_db_block]
set group $::env(SPARE_FAULT_GROUP)
set removed 0
foreach kind {flop_0 flop_1} {
    set flop [$block findInst ${group}_$kind]
    if {$flop eq "NULL"} {
        error "spare_fault: no ${group}_$kind"
    }
    set shift_in  [[$flop findITerm SI] getNet]
    set shift_out [[$flop findITerm QN] getNet]
    foreach term [$shift_out getITerms] {
        if {[$term getInst] ne $flop} {
            $term connect $shift_in
        }
    }
    foreach term [$shift_out getBTerms] {
        $term connect $shift_in
    }
}
foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match ${group}_* [$net getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "spare_fault: $removed cells of $group removed"

write_def $::env(FAULT_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FAULT_NETLIST)
