# ============================================================================
# eco_image.tcl : PNG of named cells highlighted in a layout
# ============================================================================

# LEF files in reading order, then the DEF
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# cells by name pattern, inside the window of interest
set window [lmap value $::env(IMAGE_AREA) {expr {round($value * $dbu)}}]
lassign $window x0 y0 x1 y1
set cells {}
foreach pattern $::env(IMAGE_CELLS) {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend cells $inst
            }
        }
    }
}
puts "IMAGE: [llength $cells] cells highlighted in the window"

# signal wires and cells; the grid and fill would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
}
save_image -area [lmap value $window {expr {double($value) / $dbu}}] -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit
