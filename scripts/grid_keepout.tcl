# Experiment of run 604, not part of the flow: sourced by hand in a scratch copy
# of flow/shuksan_vrt/pdn.tcl just before pdngen, it adds the obstructions of
# the partition LEFs named in GRID_KEEPOUT_LEFS (M1 to M5, V1 to V4) to the
# block at each partition instance, in keepout_obs, for the grid to be cut
# against them as well; the copy destroys them again after pdngen.
set keepout_obs {}
if {[info exists ::env(GRID_KEEPOUT_LEFS)]} {
  set kblock [ord::get_db_block]
  set kdbu [$kblock getDbUnitsPerMicron]
  set ktech [[ord::get_db] getTech]
  set rects [dict create]
  foreach lef $::env(GRID_KEEPOUT_LEFS) {
    set f [open $lef]; set macro ""; set inobs 0; set layer ""
    while {[gets $f line] >= 0} {
      set w [string trim $line]
      if {[regexp {^MACRO (\S+)} $w -> macro]} { set inobs 0; continue }
      if {$w eq "OBS"} { set inobs 1; continue }
      if {$inobs && [regexp {^END$} $w]} { set inobs 0; continue }
      if {$inobs && [regexp {^LAYER (\S+)} $w -> layer]} continue
      if {$inobs && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $w -> a b c d]} {
        if {[lsearch {M1 M2 M3 M4 M5 V1 V2 V3 V4} $layer] >= 0} { dict lappend rects $macro [list $layer $a $b $c $d] }
      }
    }
    close $f
  }
  foreach inst [$kblock getInsts] {
    set m [[$inst getMaster] getName]
    if {![dict exists $rects $m]} continue
    lassign [$inst getOrigin] ox oy
    foreach r [dict get $rects $m] {
      lassign $r layer a b c d
      lappend keepout_obs [odb::dbObstruction_create $kblock [$ktech findLayer $layer] \
        [expr {round($a*$kdbu)+$ox}] [expr {round($b*$kdbu)+$oy}] [expr {round($c*$kdbu)+$ox}] [expr {round($d*$kdbu)+$oy}]]
    }
  }
  puts "grid keep-out: [llength $keepout_obs] obstructions from [join $::env(GRID_KEEPOUT_LEFS)]"
}
