# LAYOUT PICTURE
# Drawn offscreen (QT_QPA_PLATFORM=offscreen). A placed database shows the placement density over the macros; a routed
# one (IMAGE_KIND=routed) shows the cells with the signal wiring of M4 to M7 and no supply straps.
read_db $::env(CHECK_ODB)

proc save_layout_image {} {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    if {[info exists ::env(IMAGE_KIND)] && $::env(IMAGE_KIND) == "routed"} {
        foreach layer {M4 M5 M6 M7} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    } else {
        gui::set_heatmap Placement ShowLegend 1
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
gui::show save_layout_image false
