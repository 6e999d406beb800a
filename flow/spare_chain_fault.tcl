# ------------------------------------------------------------------
# spare_chain_fault.tcl : placed layout with a functional flop stitched
# between a spare group's two flops
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(CHECK_DEF)

# The chain ... flop_0, flop_1, next, after ... becomes
# ... flop_0, next, flop_1, after ..., so that flop_0 feeds the scan
# input of a functional flop, as the stitch did before it kept the
# group's flops together.
set block [ord::get_db_block]
set group $::env(SPARE_FAULT_GROUP)
set first  [$block findInst ${group}_flop_0]
set second [$block findInst ${group}_flop_1]
if {$first eq "NULL" || $second eq "NULL"} {
    error "spare_chain_fault: no flops of $group"
}

proc scan_load {net} {
    foreach term [$net getITerms] {
        if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
            return [$term getInst]
        }
    }
    return "NULL"
}

set first_out  [[$first findITerm QN] getNet]
set second_out [[$second findITerm QN] getNet]
set next [scan_load $second_out]
if {$next eq "NULL" || [string match spare_* [$next getName]]} {
    error "spare_chain_fault: $group's second flop feeds no functional flop's scan input"
}
set next_out [[$next findITerm QN] getNet]
set after [scan_load $next_out]
if {$after eq "NULL"} {
    error "spare_chain_fault: [$next getName] ends its chain"
}

[$next findITerm SI] connect $first_out
[$second findITerm SI] connect $next_out
[$after findITerm SI] connect $second_out
puts "spare_chain_fault: [$next getName] stitched between ${group}_flop_0 and ${group}_flop_1"

write_def $::env(FAULT_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FAULT_NETLIST)
