# ------------------------------------------------------------------
# views.tcl : hand-off timing view and abstract of the block
# ------------------------------------------------------------------

# One corner a session: with several corners loaded, a fast view takes
# the slow corner's clock-to-output and hides hold misses above.
source [file dirname [info script]]/route_setup.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $results/15_vt_recover.odb

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::views_without_driver 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
read_spef $results/final.spef

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------

write_timing_model -library_name fhtx_$corner $views/fhtx_$corner.lib

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fhtx.lef
}
