# BUMP FEED POINTS
# Prints the [power] sources for signoff/lrx_top.toml from the grid of a floorplanned database:
#   openroad -exit -no_init flow/power_sources.tcl   (with ODB set to the database)
# Bumps stand on a 30 um array centred on the die, VDD and VSS alternating like a chessboard.
# Each bump feeds its net's M9 straps under its 16 um pad, at three points on each strap.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pitch 30.0
set pad 16.0
set columns [expr {int($die_width / $pitch)}]
set rows [expr {int($die_height / $pitch)}]

proc straps {block net_name dbu} {
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $found
}
set net_straps [dict create VDD [straps $block VDD $dbu] VSS [straps $block VSS $dbu]]

set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$die_width / 2 + ($column - ($columns - 1) / 2.0) * $pitch}]
        set y [expr {$die_height / 2 + ($row - ($rows - 1) / 2.0) * $pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        foreach strap [dict get $net_straps $net] {
            lassign $strap x0 y0 x1 y1
            set centre [expr {($x0 + $x1) / 2}]
            if {abs($centre - $x) > $pad / 2} continue
            foreach offset {-6 0 6} {
                set point_y [expr {$y + $offset}]
                if {$point_y < $y0 || $point_y > $y1} continue
                dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $point_y]
            }
        }
    }
}
foreach net {VDD VSS} {
    puts "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
