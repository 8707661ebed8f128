# MACRO PLAN
# Data flows west to east. Each row: instance, master, orientation, x, y.
# x is the macro's west side as a fraction of the core width, {east D} for its east side D um from the east edge,
# or {after NAME} to abut the east side of an earlier macro. Fractions keep the plan when the outline is resized.
# y is south or north (flush), {south D} or {north D} (D from that edge), or {middle D} (D above the centre line).
# R0 puts the pins (all on the west edge, M4) to the west, MY to the east.
set macro_plan {
    u_detector.u_delay_ram.u_macro      fakeram7_128x64     MY  0.08    {middle 0}
    u_replay.u_ring_a0.u_macro          fakeram_256x64      R0  0.22    north
    u_replay.u_ring_a1.u_macro          fakeram_256x64      MY  {after u_replay.u_ring_a0.u_macro}  north
    u_replay.u_ring_b0.u_macro          fakeram_256x64      R0  0.22    south
    u_replay.u_ring_b1.u_macro          fakeram_256x64      MY  {after u_replay.u_ring_b0.u_macro}  south
    u_fft.u_delay128.u_macro            fakeregfile_128x64  R0  0.43    {middle 0}
    u_fft.u_delay64.u_macro             fakeregfile_64x64   R0  0.51    {south 14}
    u_fft.u_delay32.u_macro             fakeregfile_32x46   R0  0.60    {middle -14}
    u_viterbi.u_decision_ram.u_macro    fakeregfile_64x64   R0  0.47    {north 14}
    u_bin_pair.u_pair_ram.u_macro       fakeram7_256x32     R0  0.59    {north 14}
    u_combiner.u_est_ram.u_macro        fakeram_256x128     R0  {east 40.72}  {middle 0}
    u_combiner.u_weight_ram.u_macro     fakeram_256x128     R0  {east 0}      {middle 0}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Flush sides stay exact; other positions snap to the site and M5 grid in x and the M4 track grid in y
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# PLACE MACROS
set placed {}
foreach {name master_name orient x_rule y_rule} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 901 "Macro $name is missing from the netlist"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
        utl::error FLW 902 "Macro $name is a [$master getName], not a $master_name"
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    lassign $x_rule side distance
    if {$side eq "east"} {
        set x [expr {$core_x1 - $distance - $width}]
        if {$distance != 0} { set x [snap $x 0.432] }
    } elseif {$side eq "after"} {
        set x [expr {[[[$block findInst $distance] getBBox] xMax] / double($dbu)}]
    } else {
        set x [snap [expr {$core_x0 + $x_rule * ($core_x1 - $core_x0)}] 0.432]
    }

    lassign $y_rule side distance
    if {$distance eq ""} { set distance 0 }
    switch $side {
        south  { set y [snap [expr {$core_y0 + $distance}] 0.048] }
        north  { set y [snap [expr {$core_y1 - $distance - $height}] 0.048] }
        middle { set y [snap [expr {($core_y0 + $core_y1 - $height) / 2 + $distance}] 0.048] }
        default { utl::error FLW 903 "Unknown y rule $y_rule for $name" }
    }
    if {$side eq "north" && $distance == 0} { set y [expr {$core_y1 - $height}] }

    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    lappend placed $inst
    puts [format "Macro %-34s %-19s %s at (%.3f, %.3f)" $name $master_name $orient $x $y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
        utl::error FLW 904 "Macro [$inst getName] is not in the macro plan"
    }
}

# SOFT BLOCKAGES IN NARROW CHANNELS
# The placer would fill channels narrower than this between macros, or between a macro and the core edge,
# and their mouths then overflow in global routing. Soft blockages keep them for buffers and routing.
set channel_limit 10.0
proc box_of {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set boxes {}
foreach inst $placed { lappend boxes [box_of $inst $dbu] }
set edges [list \
    [list [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1] \
    [list $core_x0 [expr {$core_y0 - 1}] $core_x1 $core_y0] [list $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1}]]]
set channels 0
foreach a $boxes {
    foreach b [concat $boxes $edges] {
        if {$a eq $b} continue
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set y_low [expr {max($ay0, $by0)}]
        set y_high [expr {min($ay1, $by1)}]
        set x_low [expr {max($ax0, $bx0)}]
        set x_high [expr {min($ax1, $bx1)}]
        set region {}
        if {$bx0 > $ax1 && $bx0 - $ax1 < $channel_limit && $y_high - $y_low > 1.0} {
            set region [list $ax1 $y_low $bx0 $y_high]
        } elseif {$by0 > $ay1 && $by0 - $ay1 < $channel_limit && $x_high - $x_low > 1.0} {
            set region [list $x_low $ay1 $x_high $by0]
        }
        if {$region eq ""} continue
        lassign $region x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
        incr channels
        puts [format "Soft blockage over the channel (%.2f %.2f) to (%.2f %.2f)" $x0 $y0 $x1 $y1]
    }
}
puts "Narrow channels blocked: $channels"
