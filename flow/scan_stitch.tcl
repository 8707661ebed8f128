set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK SOURCE
# Returns the clock port behind a clock pin and the number of inverters on the way, or an empty list.
proc scan_clock_source {iterm} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
      incr inversions
    } else {
      return {}
    }
  }
  return {}
}

# SERPENTINE ORDER
# Up the left half in bands, down the right half, so that a chain starts and ends at the south edge.
proc scan_serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lsort -real [lmap flop $part {lindex $flop 1}]]
    set ys [lsort -real [lmap flop $part {lindex $flop 2}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    # A band of 1.7 flop pitches balances the hop along the band against the hop across it.
    set band [expr {max(2.16, 1.7 * sqrt($width * $height / [llength $part]))}]
    set bands {}
    foreach flop $part {
      set index [expr {int(([lindex $flop 2] - [lindex $ys 0]) / $band)}]
      dict lappend bands $index $flop
    }
    set indices [lsort -integer [dict keys $bands]]
    if {$direction == "down"} {
      set indices [lreverse $indices]
    }
    set forward 1
    foreach index $indices {
      set row [lsort -real -index 1 [dict get $bands $index]]
      if {!$forward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# SCAN FLOPS BY DOMAIN
set tie_net [$block findNet scan_si_low]
if {$tie_net == "NULL"} {
  utl::error FLW 963 "scan stitch: no scan_si_low net, so the scan swap has not run"
}

set domains {}
set unplaced 0
set unknown {}
foreach iterm [$tie_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set source [scan_clock_source [$inst findITerm CLK]]
  if {[llength $source] == 0} {
    lappend unknown [$inst getName]
    continue
  }
  lassign $source port inversions
  set falling [expr {($edge == "L") != ($inversions % 2 == 1)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $port [list [$inst getName] $x $y $falling]
}
if {[llength $unknown] > 0} {
  utl::error FLW 964 "scan stitch: [llength $unknown] scan flops reach no clock port, first [lindex $unknown 0]"
}
if {$unplaced > 0} {
  utl::error FLW 965 "scan stitch: $unplaced scan flops are not placed, so the chains cannot be ordered"
}

# CHAIN PLAN
# Five core chains of equal length, one chain for each other domain, in scan port order.
set chain_plan {core_clk 5 adc_a_clk 1 adc_b_clk 1 reg_clk 1}
foreach port [dict keys $domains] {
  if {![dict exists $chain_plan $port]} {
    utl::error FLW 966 "scan stitch: scan flops on clock $port, which has no chain"
  }
}

set chains {}
dict for {port count} $chain_plan {
  if {![dict exists $domains $port]} {
    utl::error FLW 967 "scan stitch: no scan flop on clock $port"
  }
  set flops [lsort -real -index 1 [dict get $domains $port]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # Falling-edge flops lead, so that each flop is a shift stage of its own.
    set falling [lsearch -all -inline -index 3 $members 1]
    set rising [lsearch -all -inline -index 3 $members 0]
    lappend chains [list $port [concat [scan_serpentine $falling] [scan_serpentine $rising]]]
  }
}

set scan_in_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$scan_in_count != [llength $chains]} {
  utl::error FLW 968 "scan stitch: [llength $chains] chains planned for $scan_in_count scan_in ports"
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set out [open $chain_file w]

set index 0
foreach chain $chains {
  lassign $chain port flops

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  set wire 0.0
  set previous {}
  foreach flop $flops {
    lassign $flop name x y
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_qn"]
      $qn connect $net
    }
    if {[llength $previous] > 0} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }

  # The RTL ties scan_out low; the tie goes and the chain's last flop drives the port through a buffer.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  if {$out_net == "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^TIE} [[$driver getMaster] getName]] || [llength [$out_net getBTerms]] != 1} {
      utl::error FLW 969 "scan stitch: scan_out\[$index\] is driven by [$driver getName], not by a tie cell of its own"
    }
    $iterm disconnect
    if {[llength [lsearch -all -inline -not [lmap t [$driver getITerms] {$t getNet}] NULL]] == 0} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [expr {round([lindex $previous 0] * $dbu)}] [expr {round([lindex $previous 1] * $dbu)}]
  $buffer setPlacementStatus PLACED

  set length [llength $flops]
  set falling_count [llength [lsearch -all -index 3 $flops 1]]
  puts [format "scan stitch: chain %d on %s, %d flops (%d falling-edge first), %.0f um" \
    $index $port $length $falling_count $wire]
  puts $out "chain $index $port scan_in\[$index\] scan_out\[$index\] length $length parity [expr {$length % 2}]"
  foreach flop $flops {
    lassign $flop name x y falling
    puts $out [format "flop %s %s %.3f %.3f" $name [expr {$falling ? "fall" : "rise"}] $x $y]
  }
  puts $out "end"
  incr index
}
close $out
puts "scan stitch: chains written to $chain_file"

# TIE REMOVAL
if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 970 "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] SI pins are still tied low"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net
