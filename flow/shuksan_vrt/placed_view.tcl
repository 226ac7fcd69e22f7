source flow/scripts/platform.tcl
load_stage

# The view is written from the functional constraints less set_driving_cell,
# which the model would count into every arc from the clock port. Wires are
# estimated from the placement.
set view [file rootname $::env(OUT)]
set source [open constraints/${level}_func.sdc]
set lines [split [read $source] \n]
close $source
set sdc [open $view.sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $sdc
read_strict_sdc $view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_slack "view"
write_timing_model -library_name ${level}_$corners -cell_name $top $::env(OUT)
