source flow/scripts/platform.tcl
load_stage

filler_placement $fill_cells
global_connect
check_placement -verbose

# Every row must be full, or the well and implant layers break between cells.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + wide([$box dx]) * [$box dy]}]
}
if {$cell_area != $row_area} {
  error "rows hold $row_area dbu2 of sites and $cell_area of cells after fill"
}
puts "rows filled"

save_stage
