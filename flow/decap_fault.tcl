# ------------------------------------------------------------------
# decap_fault.tcl : final layout with every decap cell removed
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(CHECK_DEF)

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "decap_fault: $removed decap cells removed"

write_def $::env(FAULT_DEF)
