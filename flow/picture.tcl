# ------------------------------------------------------------------
# picture.tcl : image of a layout from its DEF
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {SL L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pin shapes, with the M9 supply straps as the only
# wiring, so that the picture stays readable at a few hundred pixels.
# The display controls exist only inside the viewer, which runs here
# without a window.
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "M9"}]
gui::show {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(PICTURE_UM_PER_PIXEL) $::env(PICTURE_PNG)
} false
