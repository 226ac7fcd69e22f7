source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints
read_spef $::env(SPEF)

# setup slack and latest arrival at each signal net's driver, for the
# mapping to keep the change's loads off nets with little slack and to
# read a value where it arrives first
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {[string is double -strict $slack]} {
      puts $out "[$net getName] [format {%.1f %.1f} $slack $arrival]"
    }
  }
}
close $out
