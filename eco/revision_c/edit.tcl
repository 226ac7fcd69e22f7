source flow/scripts/platform.tcl
load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# the start, to hold every cell to it and to find the nets that change
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}

# Names in the mapping are the netlist's. The database escapes the
# brackets of an instance name.
proc db_name {name} {
  regsub -all {([][])} $name {\\\1}
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  return $iterm
}

# A net of the start is named by a pin on it, as it stood before any edit,
# and the change's own nets are made on first use.
proc resolve {kind args} {
  switch $kind {
    pin {
      set net [[find_iterm {*}$args] getNet]
      if {$net eq "NULL"} {
        error "no net on [join $args /]"
      }
      return $net
    }
    port {
      set port [$::block findBTerm [lindex $args 0]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on port [lindex $args 0]"
      }
      return [$port getNet]
    }
    new {
      set name [lindex $args 0]
      if {[dict exists $::start_nets $name]} {
        error "new net $name exists in the start"
      }
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
  }
  error "unknown reference $kind"
}

# The spares that the change may use, and what each must look like before
# it is used: gate inputs and flop D on a tie-low cell, gate outputs open.
set spare_masters {
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
proc tie_low_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc check_spare {inst master} {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    error "$name is not a spare"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "spare $name is a [[$inst getMaster] getName], not a $master"
  }
  if {$master ni $::spare_masters} {
    error "spare $name: $master is not a spare type of the change"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "D" && ![tie_low_net [$iterm getNet]]} {
        error "spare flop $name: D is not tied low"
      }
    } elseif {[$iterm isInputSignal] && ![tie_low_net [$iterm getNet]]} {
      error "spare $name: $pin is not tied low"
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "spare $name: $pin is not open"
    }
  }
}

# the mapping: spares used, then one pin a line moved to a net
set spares {}
set moves {}
set source [open $::env(MAPPING)]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  switch [lindex $line 0] {
    use {
      lassign $line - name master
      set inst [find_inst $name]
      check_spare $inst $master
      dict set spares $inst $master
    }
    connect {
      set iterm [find_iterm [lindex $line 1] [lindex $line 2]]
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        error "connect: [lindex $line 1]/[lindex $line 2] is no signal pin"
      }
      lappend moves $iterm [lrange $line 3 end]
    }
    default {
      error "mapping: $line"
    }
  }
}
close $source

# All references are resolved on the start before any pin moves. Only a
# spare's pins, and inputs of the start's cells, may move.
set targets {}
foreach {iterm reference} $moves {
  set inst [$iterm getInst]
  if {![dict exists $spares $inst] && ![$iterm isInputSignal]} {
    error "[$inst getName]/[[$iterm getMTerm] getName]: only inputs of cells of the start may move"
  }
  if {[dict exists $spares $inst] && [string match SDFH* [dict get $spares $inst]]
      && [[$iterm getMTerm] getName] ne "D"} {
    error "spare flop [$inst getName]: only D moves, its clock, scan and output stay"
  }
  lappend targets $iterm [resolve {*}$reference]
}
# The spare stage leaves spares and their tie nets dont_touch, which
# stops a pin from moving. It is lifted for the moves and given back.
set untouched {}
foreach {iterm net} $targets {
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set untouched $object 1
    }
  }
}
foreach {iterm net} $targets {
  $iterm disconnect
  $iterm connect $net
}
foreach object [dict keys $untouched] {
  $object setDoNotTouch 1
}

# Each used gate has every input and its output on the change's logic, and
# each used flop its D, so no tie connection of a used spare is left.
dict for {inst master} $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin ne "D"} continue
    if {[$iterm getNet] eq "NULL" || [tie_low_net [$iterm getNet]]} {
      error "spare [$inst getName]: $pin is left [expr {[$iterm getNet] eq "NULL" ? "open" : "tied low"}]"
    }
  }
}

# A net that lost every load is left without one, and one that the mapping
# made is used.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] && [llength [$net getITerms]] < 2} {
    error "new net $name has [llength [$net getITerms]] pins"
  }
}

# metal only: every cell of the start, fill too, as it stood
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "cell $name added"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]} {
    error "cell $name resized or moved"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "cells removed"
}

# The change's nets are those whose pins changed. Their wires go, and the
# route stage wires them again with every other net held.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
foreach name [dict keys $start_nets] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name removed"
  }
}
set nets_file [open [file rootname $::env(OUT_DB)].nets w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  if {[$net getSigType] ne "SIGNAL"} {
    error "net [$net getName] of the change is a [$net getSigType] net"
  }
  puts $nets_file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $nets_file

set used {}
dict for {inst master} $spares {
  dict incr used $master
}
set left {}
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [dict exists $spares $inst]} continue
  if {[string match TIE* $master]} {
    incr ties
  } else {
    dict incr left $master
  }
}
puts "spares used: [dict size $spares] ([join [lmap {master count} $used {format "%s %d" [regsub {_ASAP7.*} $master {}] $count}] {, }])"
puts "spares left: [tcl::mathop::+ 0 {*}[dict values $left]] ([join [lmap {master count} [lsort -stride 2 $left] {format "%s %d" [regsub {_ASAP7.*} $master {}] $count}] {, }]), and $ties tie cells"
puts "pins moved: [expr {[llength $targets] / 2}], nets of the change: [llength $changed]"

save_stage
