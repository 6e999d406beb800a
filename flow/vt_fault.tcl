# ------------------------------------------------------------------
# vt_fault.tcl : recovered layout with every RVT cell made SLVT
# ------------------------------------------------------------------

# A deliberate fault for the Vt mix check, which must fail on it.
source [file dirname [info script]]/route_setup.tcl
open_routed 15_vt_recover {typ} {func}

set db [ord::get_db]
set swapped 0
# The spares are dont_touch and keep their RVT.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
}
puts "vt_fault: $swapped RVT cells made SLVT"
save_stage vt_fault
