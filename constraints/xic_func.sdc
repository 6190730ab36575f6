# Mokpo-XIC functional mode

# Clocks
create_clock -name clk_core -period 7.52 [get_ports clk_core]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins are held inactive in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Scan ports are idle here and keep the data port budgets.
set scan_input_delay 3.0
set scan_output_delay 3.4
set reset_bound 7.52
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/xic_common.tcl]} {
    set constraints_dir [file normalize constraints]
}
source $constraints_dir/xic_common.tcl

# Register port, clk_cfg to clk_core
# The request level enters a two-stage synchronizer, so one core period
# bounds its wire and keeps the synchronizer's settling time.
set_max_delay 7.52 -ignore_clock_latency -from $request_level -to [get_clocks clk_core]
# Address, write flag and data are held while the request level is seen,
# and are read at least two core cycles after they settle.
set_max_delay 7.52 -ignore_clock_latency -from $held_request -to [get_clocks clk_core]

# Register port, clk_core to clk_cfg
# The acknowledge level and the core-ready flag enter two-stage
# synchronizers in clk_cfg.
set_max_delay 7.52 -ignore_clock_latency -from $acknowledge_levels -to [get_clocks clk_cfg]
# The read data are held while the acknowledge level is seen, two clk_cfg
# cycles before they are registered.
set_max_delay 7.52 -ignore_clock_latency -from $held_read_data -to [get_clocks clk_cfg]

# Scan paths between the clocks
# One chain starts on the clk_cfg flip-flops and passes to clk_core through
# the lockup latch. These paths shift only in test, where one tester source
# drives both clocks and the shift constraints time them. Here scan_en holds
# them still, so the scan input into clk_cfg is bounded by one clk_cfg
# period, the lockup latch by the crossing bound of the register port, and
# neither gets a hold check.
set lockup [get_cells -quiet scan_lockup]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk_cfg]
if {[llength $lockup]} {
    set_max_delay 7.52 -ignore_clock_latency -from $lockup -to [get_clocks clk_core]
    set_false_path -hold -from $lockup -to [get_clocks clk_core]
}
