# Mokpo-XIC global routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
xic_read 4_cts.odb

set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
set_dont_use $repair_dont_use

# Route signals on Metal2 to Metal5
# Metal2 and Metal3 carry the pin access and most of the short wires, so
# their capacity is cut hardest to keep detailed routing short.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Time on the routes
estimate_parasitics -global_routing
xic_timing_summary 5_1_grt_before_repair

# Repair what the routes changed
# As after the tree, the test pins are freed so that shift paths get hold
# repair, and every moved cell is routed again. The detailed routes read
# more load and less hold than the global ones (137 slew and 81 capacitance
# misses and 0.14 ns of hold lost in the first full pass), so slew and
# capacitance are repaired with 20% margin and hold with 0.10 ns.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -verbose
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set route_hold_margin 0.10
repair_timing -hold -hold_margin $route_hold_margin -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Protect long nets from antenna charge
repair_antennas sg13g2_antennanp -iterations 3
check_placement -verbose
global_connect

xic_write 5_1_grt

# Report timing and the tree on the routes
estimate_parasitics -global_routing
xic_clock_report 5_1_grt
xic_timing_summary 5_1_grt
report_design_area
