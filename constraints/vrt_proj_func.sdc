# The base runs the core clock at 943 ps. A run of the 1.15 GHz grade sets
# speed_grade to 1150 before this file is read. The partition keeps its
# share of a path between levels in both, and the top's share shrinks.
if {![info exists speed_grade]} {
  set speed_grade base
}
set clk_period [dict get {base 943 1150 869.6} $speed_grade]
set port_budget 250
set port_delay [expr {$clk_period - 30 - $port_budget}]
set source_delay 520

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset from the top's flop
set_input_delay {*}$outside -max $port_delay [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# source streams, straight from the top's pins
set source_inputs [get_ports {src_*_valid src_*_cfg src_*_data*}]
set_input_delay {*}$outside -max $source_delay $source_inputs
set_input_delay {*}$outside -min 0 $source_inputs
set_output_delay {*}$outside -max $source_delay [get_ports src_*_ready]
set_output_delay {*}$outside -min 0 [get_ports src_*_ready]

# requests to the crossbar
set request_outputs [get_ports {req_valid* req_mark* req_stripe* req_col* req_row* req_rec*}]
set_output_delay {*}$outside -max $port_delay $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs
set_input_delay {*}$outside -max $port_delay [get_ports req_credit*]
set_input_delay {*}$outside -min 0 [get_ports req_credit*]

# released row from the top
set_input_delay {*}$outside -max $port_delay [get_ports rel_row*]
set_input_delay {*}$outside -min 0 [get_ports rel_row*]

# test
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside 0 [get_ports scan_out*]

# The chains move only in shift mode, which has its own constraints, so
# setup into the first flop and out of the last is cut here. Hold stays
# timed, since the first flop of each chain still captures scan_in.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
