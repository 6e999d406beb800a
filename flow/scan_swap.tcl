# ------------------------------------------------------------------
# scan_swap.tcl : every flop swapped for its scan twin
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 4_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold voltage.
# The twin keeps D, CLK and QN and adds SE and SI, so the master cannot
# simply be swapped: a new instance takes the name and the nets of the
# old one. Any other flop has no twin and stops the flow here.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}_plain"
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        error "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
}

# The new flops join the supply nets by the rules of the grid stage.
global_connect

puts "scan_swap: $swapped flops now scan flops"

save_stage 5_scan_swap
