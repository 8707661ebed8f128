# PLACED LAYOUT PICTURE
# Macros and the placement density heat map of a database, drawn offscreen (QT_QPA_PLATFORM=offscreen)
read_db $::env(CHECK_ODB)

proc save_layout_image {} {
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
gui::show save_layout_image false
