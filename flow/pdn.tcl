# ------------------------------------------------------------------
# pdn.tcl : well taps and the supply grid from M1 to M9
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
open_stage 3_pins

# ------------------------------------------------------------------
# Well taps
# ------------------------------------------------------------------

# A checkerboard of taps 40 um apart and one tap at each row end keep
# every cell within the kit's 30 um of a tap. The short rows in the
# macro channels get theirs from the row ends.
tapcell \
    -distance       40 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   1.08 \
    -halo_width_y   1.08

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# pdngen keeps every stripe inside the L-shaped core, so the notch gets
# no supply metal. The M9 straps are the supply pins of the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps every 2.7 um, and M7 and M8 every 10.8 um, took the static
# drop estimated at the macros' full power from 3.3% to 1.5% of the
# supply, against a limit of 3% per rail.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 6.0

# Vias from M6 up get cut pitches that the kit's rule deck needs: the
# generated arrays of V6 and V7 stand closer than its 45 nm, and those of
# V8 break its wire checks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAM supply pins run east to west on M4 and meet the M5 straps
# of the core grid that pass over them.
# The grid is defined for every orientation in which an SRAM stands,
# since one defined for fewer leaves the others unconnected.
set sram_orients {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram7_256x32}} {
        lappend sram_orients [$inst getOrient]
    }
}
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} \
    -orient [lsort -unique $sram_orients] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 4_pdn
