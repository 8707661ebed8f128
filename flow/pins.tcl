# PIN SIDES
# Sample ports west (chain A north of chain B, as their rings), demapper east, register port, MAC and wake north,
# core clock and reset at the south centre, scan south. Edges behind a macro that is flush with the core are left out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

proc ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_property $port name] }
    return $names
}

set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle_y + 2}] [expr {$die_height - 4}]] \
    -pin_names [ports adc_a_*]
set_io_pin_constraint -region [format "left:%.2f-%.2f" 4 [expr {$middle_y - 2}]] -pin_names [ports adc_b_*]
set_io_pin_constraint -region "right:*" -pin_names [ports dm_*]
set_io_pin_constraint -region [format "top:%.2f-%.2f" 4 [expr {$die_width * 0.22}]] -pin_names [ports reg_*]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_width * 0.40}] [expr {$die_width - 4}]] \
    -pin_names [concat [ports mac_*] [ports rf_*]]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle_x - 2}] [expr {$middle_x + 2}]] \
    -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle_x + 6}] [expr {$die_width - 4}]] \
    -pin_names [concat [ports scan_*] [ports test_mode]]

# EDGES BEHIND FLUSH MACROS
set halo $::env(MACRO_KEEPOUT)
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $halo}]
    set y0 [expr {[$box yMin] / double($dbu) - $halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo}]
    set y1 [expr {[$box yMax] / double($dbu) + $halo}]
    if {[$box xMin] == [$core xMin]} { lappend excluded -exclude [format "left:%.2f-%.2f" $y0 $y1] }
    if {[$box xMax] == [$core xMax]} { lappend excluded -exclude [format "right:%.2f-%.2f" $y0 $y1] }
    if {[$box yMin] == [$core yMin]} { lappend excluded -exclude [format "bottom:%.2f-%.2f" $x0 $x1] }
    if {[$box yMax] == [$core yMax]} { lappend excluded -exclude [format "top:%.2f-%.2f" $x0 $x1] }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
puts "Pin placement exclusions: $excluded"
