# Mokpo-XIC detailed routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
xic_read 5_1_grt.odb

set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
set_routing_layers -signal $signal_layers

# Fill the rows
# The filler goes in before detailed routing, so that the router sees the
# final rows. The kit's decap cells are left out.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
check_placement -verbose
global_connect

# Route
# The layers are those of global routing, Metal2 to Metal5, with Metal1
# for pin access only.
set drc_report $reports/5_2_route_drc.rpt
set route_arguments [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas and route the repaired nets again
# The diodes need free sites, so the filler is taken out around the repair.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/5_2_antennas_$round.rpt]
    puts "route: antenna round $round, $antennas nets over the ratio"
    if {!$antennas} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    detailed_route {*}$route_arguments
}

# Count the markers of the last routing pass
set violations 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $file
puts "route: $violations DRC violations"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

xic_write 5_2_route
report_design_area
