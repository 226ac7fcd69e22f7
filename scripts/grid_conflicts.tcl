# Probe of a top's supply grid against its partitions' abstracts: prints each
# supply shape (wire or via box) of VDD and VSS on M1 to M5 and V1 to V4 that
# overlaps an obstruction or pin shape of a partition instance, or faces one
# side by side across a gap above 0 and below the layer's minimum spacing,
# and a count of them. Shapes that only abut, and corner-to-corner gaps, are
# not counted.
# The top's own connections to the partitions' straps are among them, so a
# grid is judged by the shapes that it adds to a reference grid's list.
#   DEF=top.def LEFS='partition LEFs' openroad -no_init -no_splash -exit scripts/grid_conflicts.tcl
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set layers {M1 M2 M3 M4 M5 V1 V2 V3 V4}
# obstructions of every partition instance, per layer, in DEF units
set obs [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set boxes {}
  foreach box [$master getObstructions] { lappend boxes [list [$box getTechLayer] $box] }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend boxes [list [$box getTechLayer] $box] } }
  }
  foreach pair $boxes {
    lassign $pair layer box
    if {$layer eq "NULL" || $layer eq ""} continue
    set name [$layer getName]
    if {[lsearch $layers $name] < 0} continue
    if {[$inst getOrient] ne "R0"} { error "[$inst getName] is not placed R0" }
    lassign [$inst getOrigin] ox oy
    dict lappend obs $name [list [expr {[$box xMin] + $ox}] [expr {[$box yMin] + $oy}] [expr {[$box xMax] + $ox}] [expr {[$box yMax] + $oy}] [$inst getName]]
  }
}
set tech [[ord::get_db] getTech]
set total 0
set hits 0
foreach net {VDD VSS} {
  set n [$block findNet $net]
  foreach sw [$n getSWires] {
    foreach w [$sw getWires] {
      set shapes {}
      if {[$w isVia]} {
        set via [$w getBlockVia]
        if {$via eq "NULL" || $via eq ""} { set via [$w getTechVia] }
        lassign [$w getViaXY] vx vy
        foreach vb [$via getBoxes] {
          lappend shapes [list [[$vb getTechLayer] getName] [expr {[$vb xMin] + $vx}] [expr {[$vb yMin] + $vy}] [expr {[$vb xMax] + $vx}] [expr {[$vb yMax] + $vy}]]
        }
      } else {
        lappend shapes [list [[$w getTechLayer] getName] [$w xMin] [$w yMin] [$w xMax] [$w yMax]]
      }
      foreach s $shapes {
        lassign $s lname x0 y0 x1 y1
        if {![dict exists $obs $lname]} continue
        incr total
        set sp [[$tech findLayer $lname] getSpacing]
        foreach o [dict get $obs $lname] {
          lassign $o a0 b0 a1 b1 iname
          # overlap or closer than the spacing (edge to edge, both axes)
          set dx [expr {max($a0 - $x1, $x0 - $a1)}]
          set dy [expr {max($b0 - $y1, $y0 - $b1)}]
          if {$dx < 0 && $dy < 0} {
            incr hits; if {true} { puts "overlap $net $lname ($x0 $y0 $x1 $y1) with $iname ($a0 $b0 $a1 $b1)" }
            break
          } elseif {max($dx,$dy) < $sp && !($dx <= 0 && $dy == 0) && !($dy <= 0 && $dx == 0)} {
            if {$dx < 0 || $dy < 0} {
              incr hits; if {true} { puts "spacing $net $lname ($x0 $y0 $x1 $y1) [expr {max($dx,$dy)}] < $sp from $iname ($a0 $b0 $a1 $b1)" }
              break
            }
          }
        }
      }
    }
  }
}
puts "supply shapes on partition layers near partitions: $total checked, $hits too close to or over a partition's obstruction or pin"
