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
# The register roots, the clock gates and the SRAM clock pins are delay
# points. A gate whose sinks lie on both sides of the spine is delayed at
# its channel root instead.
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
    foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
        set pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
        set drivers {}
        foreach start [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only -flat] {
            if {[get_full_name $start] ne [get_full_name $pin]} {
                lappend drivers [get_full_name $start]
            }
        }
        lappend points [list $pin sram [list [get_full_name $pin]] $drivers]
    }
    return $points
}

# Return the mean slow-corner latency of each point, the latest register
# branch and, for an SRAM, its earliest driving register
proc branch_latencies {points} {
    set latencies [dict get [xic_sink_latencies clk_core] slow]
    set target 0.0
    set means {}
    set earliest {}
    foreach point $points {
        lassign $point pin kind names drivers
        set first 1e9
        foreach name $drivers {
            if {[dict exists $latencies $name]} {
                set first [expr {min($first, [dict get $latencies $name])}]
            }
        }
        lappend earliest $first
        set sum 0.0
        set count 0
        foreach name $names {
            if {[dict exists $latencies $name]} {
                set sum [expr {$sum + [dict get $latencies $name]}]
                incr count
            }
        }
        set mean [expr {$sum / max($count, 1)}]
        lappend means $mean
        if {$kind eq "registers"} {
            set target [expr {max($target, $mean)}]
        }
    }
    return [list $target $means $earliest]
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
# Each point is held to the latest register branch at the slow corner, and
# each SRAM 0.15 ns ahead of its drivers, because their input hold needs
# it. An SRAM's clock wire scales less with corner than the buffered
# register subtrees, and a lead of 0.10 ns fell to -0.017 ns at the fast
# corner in the second full pass. The first round adds one buffer to each early point to measure a
# stage there, the second closes most of the gap and later rounds the rest.
# A measured stage is held between 0.08 and 0.2 ns, because a stage that
# also sharpens a slow edge can read near zero. The update script
# legalizes the new buffers and estimates their wires again, and the
# prepare script runs before each change.
proc balance_clock_points {points rounds prepare update} {
    set sram_lead 0.15
    set delay_cells 0
    set stage_delays [lrepeat [llength $points] 0.10]
    set damping 0.7
    lassign [branch_latencies $points] target means earliest
    for {set round 1} {$round <= $rounds} {incr round} {
        uplevel #0 $prepare
        set added {}
        foreach point $points mean $means first $earliest stage_delay $stage_delays {
            lassign $point pin kind
            if {$kind eq "sram"} {
                set gap [expr {min($target, $first) - $sram_lead - $mean}]
                set count [expr {$round < 3 ? 0 : max(0, int(floor($gap / $stage_delay)))}]
            } else {
                set gap [expr {$target - $mean}]
                set count [expr {$round == 1 ? ($gap > $stage_delay / 2.0) : max(0, int(floor($damping * $gap / $stage_delay + 0.3)))}]
            }
            if {$count > 0} {
                add_stages $pin $count
                incr delay_cells $count
            }
            lappend added $count
        }
        set inserted [tcl::mathop::+ 0 {*}$added]
        set damping [expr {$round >= 2 ? 1.0 : 0.7}]
        uplevel #0 $update
        set previous $means
        lassign [branch_latencies $points] target means earliest
        puts [format "clock balance round %d: latest branch %.3f ns, %d delay buffers added" $round $target $inserted]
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

    # Take a stage back from an SRAM that ended behind its drivers
    uplevel #0 $prepare
    set removed 0
    foreach point $points mean $means first $earliest {
        lassign $point pin kind
        if {$kind ne "sram" || $mean <= $first} {
            continue
        }
        set clock_pin [sta::sta_to_db_pin $pin]
        set stage_net [$clock_pin getNet]
        set driver [[$stage_net getFirstOutput] getInst]
        if {![string match clock_delay* [$driver getName]] || [llength [$stage_net getITerms]] != 2} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $input_net
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $stage_net
        incr removed
    }
    uplevel #0 $update
    puts "clock balance: $removed delay buffers taken back from SRAMs"
}
