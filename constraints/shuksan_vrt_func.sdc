# The base runs the core clock at 943 ps. A run of the 1.15 GHz grade sets
# speed_grade to 1150 before this file is read.
if {![info exists speed_grade]} {
  set speed_grade base
}
set clk_period [dict get {base 943 1150 869.6} $speed_grade]
set fab_period 1250

# core and fabric clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk fab_clk}]

# The interpolator's fabric clock is asynchronous to the core clock. No
# signal crosses between the two domains, so they need no clock groups.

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
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival fab_clk]

# source streams
set source_inputs [get_ports {src_*_valid src_*_cfg src_*_data*}]
set_input_delay {*}$core_outside -max 420 $source_inputs
set_input_delay {*}$core_outside -min 0 $source_inputs
set_output_delay {*}$core_outside -max 420 [get_ports src_*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports src_*_ready]

# output stream
set output_stream [get_ports {out_valid out_last out_data*}]
set_output_delay {*}$core_outside -max 360 $output_stream
set_output_delay {*}$core_outside -min 0 $output_stream
set_input_delay {*}$core_outside -max 360 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# read-return pass-through
set_input_delay {*}$fabric_outside -max 500 [get_ports rr_in_*]
set_input_delay {*}$fabric_outside -min 0 [get_ports rr_in_*]
set_output_delay {*}$fabric_outside -max 500 [get_ports rr_out_*]
set_output_delay {*}$fabric_outside -min 0 [get_ports rr_out_*]

# The reset pins are asserted asynchronously and released through a
# synchronizer each. A bound of one period of their own clock keeps them
# timed into its first stage, and a pin that a synchronizer samples has no
# hold to keep.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# Test. The scan controls are constant in each mode and get no delay, as
# they reach the registers of both clocks. The scan pins stand on the north
# edge with the source streams and take their budget, and the last chain,
# the fabric's, that of the read-return bus.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 420 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 420 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max 500 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric_outside -max 500 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[23]}]

# The chains move only in shift mode, which has its own constraints, so
# setup into the first flop and out of the last is cut here. Hold stays
# timed, so that the layout pads the first and last flop of each chain for
# that mode.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
