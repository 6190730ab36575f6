# Mokpo-XIC scan capture mode

# Clocks
# Both clocks come from one tester source in test, so they are related.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode bypasses the reset synchronizers and selects the test paths.
set_case_analysis 1 [get_ports test_mode]
# Capture clocks the functional paths with the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# The tester drives scan_in and strobes scan_out with a quarter of its
# 40 ns period each, which leaves half the period for the chain itself.
set scan_input_delay 10.0
set scan_output_delay 10.0
set reset_bound 20.0
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/xic_common.tcl]} {
    set constraints_dir [file normalize constraints]
}
source $constraints_dir/xic_common.tcl
