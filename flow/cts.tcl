# Mokpo-XIC clock tree

source [file join [file dirname [info script]] common.tcl]
xic_read 3_place.odb

set block [ord::get_db_block]
file mkdir $flow_build/reports
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers

# Floorplan points of the tree
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set spine_y1 1e9
set spine_y2 0
foreach inst [xic_macros RM_IHPSG13_1P_64x64_c2_bm_bist] {
    set spine_y1 [expr {min($spine_y1, double([[$inst getBBox] yMin]) / $dbu)}]
    set spine_y2 [expr {max($spine_y2, double([[$inst getBBox] yMax]) / $dbu)}]
}
set strip_y1 [expr {double([[[lindex [xic_macros RM_IHPSG13_1P_256x32_c2_bm_bist] 0] getBBox] yMin]) / $dbu}]
set centre_x [expr {($core_x1 + $core_x2) / 2.0}]
set spine_centre [expr {($spine_y1 + $spine_y2) / 2.0}]
set column [expr {$core_width / 3.0}]
set left_channel [expr {$core_x1 + $column}]
set right_channel [expr {$core_x1 + 2.0 * $column}]
set band_offset [expr {($strip_y1 - $spine_y1) / 2.0}]
set upper_y [expr {$spine_centre + $band_offset}]
set lower_y [expr {$spine_centre - $band_offset}]

# Sort the clk_core sinks into the four half bands
# Each sink goes to the band on its side of the spine centre line and the
# half on its side of the die centre. Clock gates and SRAMs are kept apart
# from the registers, so that each can be delayed on its own.
set regions {left_upper left_lower right_upper right_lower}
foreach region $regions {
    set registers($region) {}
    set macros($region) {}
}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set region [expr {$x < $centre_x ? "left" : "right"}]_[expr {$y < $spine_centre ? "lower" : "upper"}]
    if {[regexp {^(sg13g2_slgcp|RM_IHPSG13)} [[$inst getMaster] getName]]} {
        lappend macros($region) $pin
    } else {
        lappend registers($region) $pin
    }
}
foreach region $regions {
    puts "clock region $region: [llength $registers($region)] registers, [llength $macros($region)] gates and SRAMs"
}

# Insert one clock buffer and return its output net
proc clock_buffer {name net location {loads {}}} {
    # Nets get their own suffix, because a Verilog netlist can't give a net
    # and an instance one name.
    set arguments [list -buffer_cell sg13g2_buf_16 -location $location -buffer_name $name -net_name ${name}_net]
    if {[llength $loads] == 1} {
        lappend arguments -load_pins $loads
    } elseif {[llength $loads]} {
        lappend arguments -net $net -load_pins $loads
    } else {
        lappend arguments -net $net
    }
    set buffer [get_full_name [insert_buffer {*}$arguments]]
    set output [[[ord::get_db_block] findInst $buffer] findITerm X]
    return [[$output getNet] getName]
}

# Carry the trunk unloaded to the die centre
# The die centre lies on the middle tap SRAM pair, so the centre buffer
# sits at the centre x just above the spine keep-out, and the trunk runs
# along the bottom row of the upper band.
set trunk_y [expr {$spine_y2 + $macro_halo + $row_height}]
set net [clock_buffer clock_trunk_0 clk_core [list [expr {$core_x1 + 20.0}] $spine_centre]]
set trunk_stages 3
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
    set x [expr {$core_x1 + ($centre_x - $core_x1) * $stage / $trunk_stages}]
    set net [clock_buffer clock_trunk_$stage $net [list $x $trunk_y]]
}
set centre_net [clock_buffer clock_centre $net [list $centre_x $trunk_y]]
puts [format "clock centre at (%.1f, %.1f) after %d trunk buffers" $centre_x $trunk_y $trunk_stages]

# Split into the two channels between the tap SRAM pairs
set left_net [clock_buffer clock_left $centre_net [list $left_channel $spine_centre] \
    [concat $registers(left_upper) $macros(left_upper) $registers(left_lower) $macros(left_lower)]]
set right_net [clock_buffer clock_right $centre_net [list $right_channel $spine_centre] \
    [concat $registers(right_upper) $macros(right_upper) $registers(right_lower) $macros(right_lower)]]

# Split each channel into the upper and lower band
# Each band tap feeds a register root and, seven at most to a buffer, the
# clock gates and SRAMs of its half band.
set register_nets {}
set register_roots {}
foreach side {left right} net [list $left_net $right_net] x [list $left_channel $right_channel] {
    foreach band {upper lower} y [list $upper_y $lower_y] {
        set region ${side}_$band
        set tap [clock_buffer clock_$region $net [list $x $y] [concat $registers($region) $macros($region)]]
        puts [format "clock tap %s at (%.1f, %.1f)" $region $x $y]
        set register_net [clock_buffer clock_${region}_registers $tap [list $x $y] $registers($region)]
        lappend register_nets $register_net
        lappend register_roots [get_pins -of_objects [get_nets $register_net] -filter "direction == output"]
        for {set first 0} {$first < [llength $macros($region)]} {incr first 7} {
            clock_buffer clock_${region}_gates_$first $tap [list $x $y] [lrange $macros($region) $first [expr {$first + 6}]]
        }
    }
}

# Split the gated branches at the spine
# Global placement spreads some lanes over both bands, and a clock wire can
# cross the spine only in a channel. Each gate with sinks on both sides
# drives a near root beside it and a far root at the end of the nearest
# channel, so that both subtrees are built and balanced where their wires
# will run.
set tap_x1 1e9
foreach inst [xic_macros RM_IHPSG13_1P_64x64_c2_bm_bist] {
    set tap_x1 [expr {min($tap_x1, double([[$inst getBBox] xMin]) / $dbu)}]
}
set end_channel [expr {($tap_x1 - $macro_halo - $core_x1) / 2.0}]
set channels [list [expr {$core_x1 + $end_channel}] $left_channel $right_channel [expr {$core_x2 - $end_channel}]]
set near_y(lower) [expr {$spine_y1 - $macro_halo - $row_height}]
set near_y(upper) [expr {$spine_y2 + $macro_halo + $row_height}]
set gated_nets {}
set split_roots {}
set split_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set gate_box [[sta::sta_to_db_inst $gate] getBBox]
    set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0 / $dbu}]
    set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2.0 / $dbu}]
    set home [expr {$gate_y < $spine_centre ? "lower" : "upper"}]
    set near {}
    set far {}
    set far_x 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {($y < $spine_centre ? "lower" : "upper") eq $home} {
            lappend near $pin
        } else {
            lappend far $pin
            set far_x [expr {$far_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    if {![llength $far]} {
        lappend gated_nets [get_full_name [get_nets -of_objects $output]]
        continue
    }
    set far_x [expr {$far_x / [llength $far]}]
    set channel [lindex $channels 0]
    foreach x $channels {
        if {abs($gate_x - $x) + abs($x - $far_x) < abs($gate_x - $channel) + abs($channel - $far_x)} {
            set channel $x
        }
    }
    set far_side [expr {$home eq "lower" ? "upper" : "lower"}]
    set gate_name [get_full_name $gate]
    set far_net [clock_buffer clock_far [get_full_name [get_nets -of_objects $output]] [list $channel $near_y($far_side)] $far]
    set far_root [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets $far_net] -filter "direction == output"]] -filter "direction == input"]
    clock_buffer clock_channel {} [list $channel $near_y($home)] [list $far_root]
    set channel_root [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $far_root] -filter "direction == output"]] -filter "direction == input"]
    lappend gated_nets $far_net
    lappend split_roots $channel_root
    if {[llength $near]} {
        set near_net [clock_buffer clock_near [get_full_name [get_nets -of_objects $output]] [list $gate_x $gate_y] $near]
        lappend gated_nets $near_net
        lappend split_roots [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets $near_net] -filter "direction == output"]] -filter "direction == input"]
    }
    lappend split_gates $gate_name
    puts [format "clock gate %s: %d sinks near, %d beyond the spine through the channel at x = %.1f" \
        $gate_name [llength $near] [llength $far] $channel]
}

# Build the register subtrees, the trees behind the lane clock gates and clk_cfg
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks.
puts "clock gates: [llength [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]], [llength $split_gates] split at the spine"
clock_tree_synthesis \
    -clk_nets [concat $register_nets $gated_nets clk_cfg] \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -repair_clock_nets
report_cts -out_file $flow_build/reports/4_cts_tree.rpt

# Split the clock nets over the fanout limit
# The tree builder can leave a root driving more than 8 first-level
# buffers (16 on clk_cfg). Each group of at most 8 loads, taken in x order,
# gets a buffer of its own, so every sink of the net gains the same stage.
set fanout_limit 8
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_)} [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set group_size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
        set group [lrange $loads $first [expr {$first + $group_size - 1}]]
        set x 0.0
        set y 0.0
        foreach load $group {
            set x [expr {$x + [lindex $load 0]}]
            set y [expr {$y + [lindex $load 1]}]
        }
        set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap load $group {lindex $load 2}] \
            -location $location -buffer_name clock_split -net_name clock_split_net
    }
    puts "clock net [$net getName]: [llength $loads] loads split over $groups buffers"
}

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Propagate the clocks
# The port delays count from the mean clock arrival once the tree exists,
# so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $constraints_dir/xic_func.sdc
set_propagated_clock [all_clocks]
xic_clock_report 4_cts_unbalanced

# Balance the branches on placement estimates
source [file join [file dirname [info script]] clock_balance.tcl]
set points [clock_points $register_roots $split_gates $split_roots]
balance_clock_points $points 8 {} {
    detailed_placement
    estimate_parasitics -placement
}
xic_clock_report 4_cts_before_repair
xic_timing_summary 4_cts_before_repair

# Repair setup and hold at both corners
# The scan enable and test mode are freed, as in placement, so that shift
# paths get hold repair too.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -setup -repair_tns 100 -verbose
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Legalize the repair cells
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "unconnected supply pins: $unconnected"
if {$unconnected} {
    error "$unconnected supply pins have no net"
}

xic_write 4_cts
write_def $flow_build/4_cts.def

# Report the tree and timing at both corners
estimate_parasitics -placement
xic_clock_report 4_cts
xic_timing_summary 4_cts
report_design_area
