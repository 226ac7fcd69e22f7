source flow/scripts/platform.tcl
load_stage

# The room that the late change keeps in the channel between stripes 2 and
# 3 is filled like all other rows, so that its wells and implants stay
# continuous. Its blockage turns soft, which keeps it marked for the change
# but lets the fillers stand in it, and the change removes them first.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Every row must be full, or the well and implant layers break between cells.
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
