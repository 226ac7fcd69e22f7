source flow/scripts/platform.tcl
load_stage
load_constraints

# The top's chains are kept apart by clock, and take the scan ports after
# those of the partitions. Within a clock, flops are put in order along
# bands 5 um tall, west to east and back, and the order is cut into chains
# of equal length. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {5.0 * $dbu}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# the clock port behind a flop, through its clock gate
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set gate [[driver_of $net] getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops [clock_port $inst] [list $row $key $inst]
  }
}
if {[lsort [dict keys $flops]] ne [lsort [dict keys $scan_chain_plan]]} {
  error "scan flops on clocks [dict keys $flops], the plan has [dict keys $scan_chain_plan]"
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs. A tie cell goes once its port moves
# to the end of a chain.
proc drop_undriven_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1
        && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# A chain neither starts nor ends on a synchronizer's first stage, whose
# only load must be the second stage.
proc is_sync_input {entry} {
  string match *u_sync.stage1* [[lindex $entry 2] getName]
}

proc keep_ends_clear {members} {
  foreach end {0 end} inner {1 end-1} {
    if {[is_sync_input [lindex $members $end]]} {
      set moved [lindex $members $end]
      lset members $end [lindex $members $inner]
      lset members $inner $moved
    }
  }
  return $members
}

set order [open $build_dir/reports/scan_chains.txt w]
dict for {clock ports} $scan_chain_plan {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
  set count [llength $ordered]
  set start 0
  set chain 0
  foreach port_index $ports {
    incr chain
    set end [expr {$chain * $count / [llength $ports]}]
    set members [keep_ends_clear [lrange $ordered $start [expr {$end - 1}]]]
    set start $end

    set previous [port_net "scan_in\[$port_index\]"]
    puts $order "chain $port_index $clock [llength $members] flops"
    puts $order "  scan_in\[$port_index\]"
    foreach entry $members {
      set inst [lindex $entry 2]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      puts $order "  [$inst getName]"
      set previous [output_net $inst]
    }

    set out_port [$block findBTerm "scan_out\[$port_index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      drop_undriven_ties $old_net
    }
    $out_port connect $previous
    puts $order "  scan_out\[$port_index\]"
    puts "scan chain $port_index on $clock: [llength $members] flops"
  }
}
close $order

# placement again, now with the chains and timing
global_placement -incremental -timing_driven -density $place_density

save_stage
