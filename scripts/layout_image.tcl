# ============================================================================
# layout_image.tcl : PNG of a placed or routed DEF
# ============================================================================

# LEF files in reading order, then the DEF
set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $def_file

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible true
set width 2000
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width $png_file
exit
