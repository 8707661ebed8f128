set block [ord::get_db_block]
set db [ord::get_db]

# SCAN CONTROLS
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL"} {
  utl::error FLW 960 "scan swap: no scan_en port net in the database"
}
set scan_en_net [$scan_en_port getNet]

# The chains are stitched after global placement, so every SI waits on one tie-low net until then.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie_inst findITerm $tie_pin] connect $tie_net

# SWAP
# Synchronizer stages (lrx_sync, lrx_reset_sync) stay plain so that no chain passes through a crossing,
# and the asynchronous-clear flops of the reset synchronizers have no scan twin.
set swapped {SDFH 0 SDFL 0}
set left {sync_stage 0 async_clear 0}
set unexpected {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]

  if {[regexp {^DFFASRHQN} $master_name]} {
    dict incr left async_clear
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge qn drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      lappend unexpected "$name ($master_name)"
    }
    continue
  }
  if {[string first sync_stage $name] >= 0} {
    dict incr left sync_stage
    continue
  }
  if {$qn != "N"} {
    lappend unexpected "$name ($master_name)"
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master == "NULL"} {
    lappend unexpected "$name ($master_name)"
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $tie_net
  dict incr swapped SDF$edge
}

# REPORT
puts "scan swap: [dict get $swapped SDFH] flops to SDFH, [dict get $swapped SDFL] to SDFL"
puts "scan swap: left plain [dict get $left sync_stage] synchronizer stages, [dict get $left async_clear] asynchronous-clear flops"
if {[llength $unexpected] > 0} {
  foreach entry [lrange $unexpected 0 19] {
    puts "scan swap: no scan twin for $entry"
  }
  utl::error FLW 961 "scan swap: [llength $unexpected] flops have no scan twin and are not synchronizer stages"
}
if {[dict get $swapped SDFH] + [dict get $swapped SDFL] == 0} {
  utl::error FLW 962 "scan swap: no flop was swapped"
}
