# Mokpo-XIC clock branch balance

# Find the sinks below a clock net, through the tree's buffers
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                set output [[[sta::sta_to_db_pin $pin] getInst] findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            } else {
                lappend leaves $pin
            }
        }
    }
    return $leaves
}

# Keep the flip-flop and latch clock pins of a list of sinks
proc register_names {pins} {
    set names {}
    foreach pin $pins {
        if {![regexp {^(sg13g2_slgcp|RM_IHPSG13)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend names [get_full_name $pin]
        }
    }
    return $names
}


# Collect the delay points of the tree
# The register roots and the clock gates are delay points. A gate whose
# sinks lie on both sides of the spine is delayed at its channel root
# instead. The SRAMs hang on their own leaf buffers and follow the
# registers around them, so they are not delay points.
proc clock_points {register_roots split_gates split_roots} {
    set points {}
    foreach root $register_roots {
        set input [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == input"]
        lappend points [list $input registers [register_names [clock_leaves [get_nets -of_objects $root]]]]
    }
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        if {[get_full_name $gate] in $split_gates} {
            continue
        }
        set output [get_pins -of_objects $gate -filter "direction == output"]
        lappend points [list [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] registers \
            [register_names [clock_leaves [get_nets -of_objects $output]]]]
    }
    foreach root $split_roots {
        set output [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == output"]
        lappend points [list $root registers [register_names [clock_leaves [get_nets -of_objects $output]]]]
    }
    return $points
}

# Return the mean slow-corner latency of each point and the latest one
proc branch_latencies {points} {
    set latencies [dict get [xic_sink_latencies clk_core] slow]
    set target 0.0
    set means {}
    foreach point $points {
        set sum 0.0
        set count 0
        foreach name [lindex $point 2] {
            if {[dict exists $latencies $name]} {
                set sum [expr {$sum + [dict get $latencies $name]}]
                incr count
            }
        }
        set mean [expr {$sum / max($count, 1)}]
        lappend means $mean
        set target [expr {max($target, $mean)}]
    }
    return [list $target $means]
}

# Add stages ahead of a point
proc add_stages {pin count} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
            -buffer_name clock_delay -net_name clock_delay_net
    }
}


# Balance the points
# Each point is held to the latest branch at the slow corner as it stands
# before the first round, so that a point that overshoots does not raise
# the target for the rest. The first round adds one buffer to each point
# more than one and a half stages early, to measure a stage there, and
# later rounds add only whole stages that fit in the gap. A measured stage is held between 0.08 and 0.2 ns,
# because a stage that also sharpens a slow edge can read near zero. The update script legalizes the new buffers and
# estimates their wires again, and the prepare script runs before each
# change.
proc balance_clock_points {points rounds prepare update} {
    set delay_cells 0
    set stage_delays [lrepeat [llength $points] 0.10]
    lassign [branch_latencies $points] target means
    foreach point $points mean $means {
        puts [format "clock point %s: %.3f ns, %.3f ns before the latest" [get_full_name [lindex $point 0]] $mean [expr {$target - $mean}]]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        uplevel #0 $prepare
        set added {}
        foreach point $points mean $means stage_delay $stage_delays {
            set gap [expr {$target - $mean}]
            set count [expr {$round == 1 ? ($gap > 1.5 * $stage_delay) : max(0, int(floor($gap / $stage_delay)))}]
            if {$count > 0} {
                add_stages [lindex $point 0] $count
                incr delay_cells $count
            }
            lappend added $count
        }
        set inserted [tcl::mathop::+ 0 {*}$added]
        uplevel #0 $update
        set previous $means
        lassign [branch_latencies $points] latest means
        puts [format "clock balance round %d: latest branch %.3f ns, %d delay buffers added" $round $latest $inserted]
        if {!$inserted && $round >= 3} {
            break
        }

        # Measure a stage at each point that was delayed
        set measured {}
        foreach old $previous new $means count $added stage_delay $stage_delays {
            if {$count > 0} {
                set stage_delay [expr {min(0.2, max(0.08, ($new - $old) / $count))}]
            }
            lappend measured $stage_delay
        }
        set stage_delays $measured
    }
    puts "clock balance: $delay_cells delay buffers"
}
