# Mokpo-XIC detailed routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
xic_read 5_1_grt.odb

set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
set_routing_layers -signal $signal_layers

# Keep only the drawn trunk wires (trunk_route.tcl)
source [file join [file dirname [info script]] trunk_route.tcl]
xic_clear_global_wires route
xic_check_trunk_nets 5_1_grt

# Route
# The layers are those of global routing, Metal2 to Metal5, with Metal1
# for pin access only.
xic_detailed_route 5_2_route route
xic_check_trunk_nets 5_2_route

xic_write 5_2_route
report_design_area
