# ------------------------------------------------------------------
# floorplan.tcl : L-shaped die, core rows and routing tracks
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ------------------------------------------------------------------
# Technology and netlist
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

read_verilog $::env(FLOW_NETLIST)
link_design fhtx

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The die is an L, a 1.5 to 1 box less its northeast corner.
lassign [l_outline $::env(FLOOR_HEIGHT_UM)] width height notch_x notch_y
set margin $::env(FLOOR_CORE_MARGIN_UM)

set die [list \
    0        0 \
    $width   0 \
    $width   $notch_y \
    $notch_x $notch_y \
    $notch_x $height \
    0        $height]

set core [list \
    $margin                    $margin \
    [expr {$width - $margin}]   $margin \
    [expr {$width - $margin}]   [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] \
    $margin                    [expr {$height - $margin}]]

initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

puts [format "outline: %.3f x %.3f um, notch above x %.3f and y %.3f" \
          $width $height $notch_x $notch_y]

save_stage 1_floorplan
