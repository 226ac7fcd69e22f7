# Each layer keeps a column of three macros against its side edge, flags at
# the top and bank 0 at the south edge, macro_gap apart. The foreground column is mirrored so
# that every macro's pins face the logic between the columns.
set block [ord::get_db_block]

proc find_macro {layer role} {
  set pattern [dict get $::macro_names $layer $role]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $layer $role: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

dict for {layer column} $macro_columns {
  lassign $column side orientation
  set y [lindex $core_area 1]
  foreach role [lreverse $macro_order] {
    set inst [find_macro $layer $role]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
    set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
    set x [expr {$side eq "west" ? [lindex $core_area 0] : [lindex $core_area 2] - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $macro_gap}]
  }
  set y [expr {$y - $macro_gap}]
  if {abs($y - [lindex $core_area 1] - $column_top) > 0.01} {
    error "$layer column ends at $y um, the plan has $column_top above the core edge"
  }
}
