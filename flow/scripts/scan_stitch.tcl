source flow/scripts/platform.tcl
load_stage
load_constraints

# Scan flops are put in order along rows of bands 5 um tall, west to east
# and back, and the order is cut into chains of equal length, so that chain
# wires stay short. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {5.0 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $scan_chains} {
  error "$count scan flops for $scan_chains chains"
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

# The RTL ties the scan outputs, through buffers at some levels. Once a
# port moves to the end of a chain, the tie and buffers that drove it alone
# go, and so does their net, which still bears the port's name.
proc drop_dead_drivers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} return
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set order [open $build_dir/reports/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set members [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set previous [port_net "scan_in\[$chain\]"]
  puts $order "chain $chain [llength $members] flops"
  puts $order "  scan_in\[$chain\]"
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

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    drop_dead_drivers $old_net
  }
  $out_port connect $previous
  puts $order "  scan_out\[$chain\]"
}
close $order
puts "scan chains: $scan_chains, $count flops"

# placement again, now with the chains and timing
global_placement -incremental -timing_driven -density $place_density
check_macros
check_constraints

save_stage
