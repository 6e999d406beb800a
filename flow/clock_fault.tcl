# ------------------------------------------------------------------
# clock_fault.tcl : built tree with one SRAM clocked from the root
# ------------------------------------------------------------------

# A deliberate fault for the clock arrival check, which must fail on it:
# the first weight SRAM's clock pin leaves its leaf and joins the clock
# port's net, so it is clocked ahead of every register.
source [file dirname [info script]]/route_setup.tcl
open_routed 9_cts {slow} {func}

set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]
set sram  [lindex [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]] 0]
set pin   [[$block findInst $sram] findITerm clk]
$pin disconnect
$pin connect $root
puts "clock_fault: $sram/clk moved to [$root getName]"
save_stage clock_fault
