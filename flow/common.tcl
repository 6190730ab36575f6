# Mokpo-XIC flow settings

set flow_build $::env(XIC_FLOW_BUILD)
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set_thread_count $::env(XIC_THREADS)

# Outline
# Fixed at RTL freeze from the synthesized base netlist of 8,495 flip-flops,
# measured after buffer removal and scan replacement. It holds 1,149,324 um2
# of standard cells and 599,866 um2 of SRAM. At 51% that needs a core of
# 3,429,785 um2, which at 4:1 is 926.0 um tall. That rounds to 245 rows
# (926.10 um), and 7,716 sites (3,703.68 um) bring the core back to 51.0%.
set site_width 0.48
set row_height 3.78
set core_sites 7716
set core_rows 245
set core_margin_x 11.52
set core_margin_y 11.34
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Macro keep-out
set macro_halo 10.08

# Signal layers
set signal_layers Metal2-Metal5

# Clock layers
# Every clock net that drives only buffers and gates is routed on Metal4
# (vertical) and Metal5 (horizontal), where the wire has a quarter of the
# resistance of Metal2. Nets into register and SRAM clock pins stay on the
# signal layers.
set clock_layers Metal4-Metal5

# Placement
set place_density 0.60

# Libraries, slow and fast corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Parasitic estimates by corner
# Against the extraction of the second full pass, nets over 0.1 pF carry
# 1.5 times the capacitance of their global-route estimate, and 1.3 times
# the capacitance and half the resistance of their placement estimate.
# Sign-off extracts the slow corner with 12% more capacitance and the fast
# corner with 12% less. The slow corner takes both factors. The fast corner
# takes only sign-off's, so that short hold paths are not estimated slower
# than they are.
set rc_scales {
    slow {layer_c 1.35 signal_c 1.3 signal_r 0.5 clock_c 1.12}
    fast {layer_c 0.88 signal_c 0.88 signal_r 1.0 clock_c 0.88}
}

# Scale the platform's layer and wire values for each corner
# The clock estimate takes Metal5 for horizontal and Metal4 for vertical
# wire, as the clock layers above, in place of the platform's clock value,
# which is Metal2's. The upper clock nets also carry a double-width rule,
# so the estimate reads their resistance high.
proc xic_scale_rc {} {
    global platform_dir rc_scales
    set file [open $platform_dir/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    set scaled 0
    dict for {corner scale} $rc_scales {
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
                set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * [dict get $scale layer_c]}] -corner $corner
                set layer_r($layer) $r
                set layer_c($layer) $c
                incr scaled
            } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
                set_wire_rc -signal -resistance [expr {$r * [dict get $scale signal_r]}] \
                    -capacitance [expr {$c * [dict get $scale signal_c]}] -corner $corner
                incr scaled
            }
        }
        if {![info exists layer_r(Metal4)] || ![info exists layer_r(Metal5)]} {
            error "setRC.tcl gives no values for Metal4 and Metal5"
        }
        set clock_c [dict get $scale clock_c]
        set_wire_rc -clock -h_resistance $layer_r(Metal5) -h_capacitance [expr {$layer_c(Metal5) * $clock_c}] \
            -v_resistance $layer_r(Metal4) -v_capacitance [expr {$layer_c(Metal4) * $clock_c}] -corner $corner
        incr scaled
    }
    if {$scaled != 2 * 7} {
        error "setRC.tcl gave $scaled layer and wire values for two corners, not 14"
    }
}

# Read an extracted SPEF at each corner with sign-off's capacitance scale
proc xic_read_spef {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
            error "$spef has no C_UNIT line of 1 PF to scale"
        }
        read_spef -corner $corner $scaled
    }
}

# Read the previous stage and the functional constraints
proc xic_read {odb {constraints 1}} {
    global flow_build constraints_dir platform_dir
    puts "reading $odb"
    read_db $flow_build/$odb
    source $platform_dir/setRC.tcl
    xic_scale_rc
    if {$constraints} {
        read_sdc $constraints_dir/xic_func.sdc
    }
}

proc xic_write {name} {
    global flow_build
    puts "writing $name.odb"
    write_db $flow_build/$name.odb
}

# Find the macros of one master
proc xic_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# Input channel west of each alignment SRAM
# Each SRAM sits at the east end of its sixth of the width, one keep-out
# short of the next sixth, and the rest of the sixth is its input channel.
proc xic_input_channel {} {
    global core_width macro_halo
    set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$core_width / 6.0 - double([$master getWidth]) / $dbu - $macro_halo}]
}

# Take the link or lane number from a macro's hierarchical name
proc xic_link {inst pattern} {
    if {![regexp $pattern [$inst getName] -> link]} {
        error "[$inst getName] names no link"
    }
    return $link
}

# Clock tree, routing and views

# Cells that the repairs after placement must not use
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Hold margin of the repairs after the tree
set hold_margin 0.05

# Slew limit of the repairs
# The kit allows 2.5 ns, which leaves long nets on the smallest drivers.
# The repairs work to 1.0 ns in this flow only, and sign-off keeps the kit's
# limit.
set repair_max_slew 1.0

# Print and save the setup and hold summary of both corners
proc xic_timing_summary {stage} {
    global flow_build
    set report $flow_build/reports/${stage}_timing.rpt
    file mkdir [file dirname $report]
    set file [open $report w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set summary [format "%s: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
        puts $summary
        puts $file $summary
    }
    close $file
    foreach corner {slow fast} {
        report_checks -path_delay max -group_path_count 5 -scenes $corner -fields {fanout capacitance slew} >> $report
        report_checks -path_delay min -group_path_count 5 -scenes $corner -fields {fanout capacitance slew} >> $report
    }
}

# Latency of the rising clock at every sink of one clock, by corner
# Sinks are the clock pins of flip-flops, latches and SRAMs, so clock gates
# count as part of the tree.
proc xic_sink_latencies {clock} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
                dict set found $corner [sta::get_full_name $pin] [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    return $found
}

# Print and save the skew and insertion delay of clk_core over every sink,
# and check that each SRAM is clocked no later than the registers driving it
proc xic_clock_report {stage} {
    global flow_build
    set latencies [xic_sink_latencies clk_core]
    if {![dict size $latencies]} {
        error "clk_core reaches no sink with a propagated clock"
    }
    set report $flow_build/reports/${stage}_clock.rpt
    set file [open $report w]
    set late_srams 0
    dict for {corner pins} $latencies {
        set ranked [lsort -real -stride 2 -index 1 $pins]
        lassign [lrange $ranked 0 1] first_pin first
        lassign [lrange $ranked end-1 end] last_pin last
        set summary [format "clk_core %s: %d sinks, insertion delay %.3f to %.3f ns, skew %.3f ns" \
            $corner [dict size $pins] $first $last [expr {$last - $first}]]
        puts $summary
        puts $file $summary
        puts $file "  earliest $first_pin"
        puts $file "  latest   $last_pin"

        foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
            set clock_pin [get_full_name $sram]/A_CLK
            set inputs [get_pins -of_objects $sram -filter "direction == input"]
            set earliest_driver ""
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                set name [get_full_name $start]
                if {[dict exists $pins $name] && $name ne $clock_pin} {
                    set time [dict get $pins $name]
                    if {$earliest_driver eq "" || $time < $earliest_driver} {
                        set earliest_driver $time
                    }
                }
            }
            set time [dict get $pins $clock_pin]
            set lead [expr {$earliest_driver eq "" ? 0.0 : $earliest_driver - $time}]
            puts $file [format "  %-28s clock %.3f ns, earliest driver %.3f ns, lead %+.3f ns" \
                [get_full_name $sram] $time $earliest_driver $lead]
            if {$lead < 0} {
                incr late_srams
            }
        }
    }
    close $file
    puts "clk_core SRAMs clocked after a driving register: $late_srams"
}

# Find the input pins of a clock tree from its port, through buffers,
# inverters and clock gates
proc xic_clock_tree_pins {port} {
    set pins {}
    set pending [list [[ord::get_db_block] findNet $port]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend pins $iterm
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $pins
}

# Type the nets of the clock trees, and only those, as clock nets
# Parasitic estimation and the global router take the clock wire values
# and layers only for nets of type CLOCK, and inserted buffers leave their
# new nets as signals. A tree net is a clock port's net or the output net
# of a buffer, inverter or clock gate on the tree; the outputs of the
# registers, latches and SRAMs that the tree clocks are signals, and a net
# typed CLOCK that is not on a tree is typed SIGNAL again.
proc xic_mark_clock_nets {} {
    set tree_nets {}
    foreach port {clk_core clk_cfg} {
        lappend tree_nets [[ord::get_db_block] findNet $port]
        foreach iterm [xic_clock_tree_pins $port] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [$output getNet]
                }
            }
        }
    }
    set marked 0
    set unmarked 0
    set tree_nets [lsort -unique $tree_nets]
    foreach net $tree_nets {
        if {[$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr marked
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [lsearch -exact -sorted $tree_nets $net] < 0} {
            $net setSigType SIGNAL
            incr unmarked
        }
    }
    puts "clock nets marked: $marked, typed as signals again: $unmarked, on the trees: [llength $tree_nets]"
}

# Print and save the worst slew at the pins of each clock tree, by corner,
# over every tree pin and over the register, latch and SRAM clock pins
proc xic_clock_slews {stage {limit 0.150}} {
    global flow_build
    set report $flow_build/reports/${stage}_clock_slew.rpt
    set file [open $report w]
    foreach clock {clk_core clk_cfg} {
        set pins [xic_clock_tree_pins $clock]
        foreach corner {slow fast} {
            set scene [list [sta::find_scene $corner]]
            foreach kind {tree sink} {
                set worst($kind) 0.0
                set worst_pin($kind) ""
                set over($kind) 0
                set count($kind) 0
            }
            foreach iterm $pins {
                set inst [$iterm getInst]
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set vertex [lindex [$pin vertices] 0]
                set slew 0.0
                foreach edge {rise fall} {
                    set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 4])}]
                }
                set kinds tree
                if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
                    lappend kinds sink
                }
                foreach kind $kinds {
                    incr count($kind)
                    if {$slew > $limit} {
                        incr over($kind)
                    }
                    if {$slew > $worst($kind)} {
                        set worst($kind) $slew
                        set worst_pin($kind) [get_full_name $pin]
                    }
                }
            }
            foreach kind {tree sink} {
                set summary [format "%s %s: worst %s pin slew %.1f ps at %s, %d of %d pins over %.0f ps" $clock $corner \
                    $kind [expr {$worst($kind) * 1e3}] $worst_pin($kind) $over($kind) $count($kind) [expr {$limit * 1e3}]]
                puts $summary
                puts $file $summary
            }
        }
    }
    close $file
}

# Width plus height of the box around a net's pins in um
proc xic_net_span {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Hold every clock tree net to a slew target at the slow corner
# A buffer smaller than a sg13g2_buf_16 becomes one where its net reads
# over the target or spans resize_length or more (width plus height). A
# net that a sg13g2_buf_16 drives and that spans split_length or more is
# split along its longer side, whatever it reads, and each half gets a
# sg13g2_buf_16 of its own, at its centroid or, for a single load,
# halfway between the driver and the load. Every load of the net then
# gains the same stage, so the net's own skew stays as it was. The global
# routes read long nets at two to four times their placement estimates,
# so length and not the estimate decides the splits. Drivers that match
# keep (the trunk, arms and band taps, whose places and routes the stages
# set) and drivers that are not buffers are left as they are and
# reported. The script update runs after each change to legalize the new
# cells and estimate their nets.
proc xic_clock_slew_repair {stage target resize_length split_length keep update {rounds 4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set scene [list [sta::find_scene slow]]
    set strong [[ord::get_db] findMaster sg13g2_buf_16]
    set target_ps [format %.0f [expr {$target * 1e3}]]
    set resized 0
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # Read every tree net's slowest load
        set nets [dict create]
        foreach clock {clk_core clk_cfg} {
            foreach iterm [xic_clock_tree_pins $clock] {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set vertex [lindex [$pin vertices] 0]
                set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
                set name [[$iterm getNet] getName]
                if {![dict exists $nets $name] || $slew > [dict get $nets $name]} {
                    dict set nets $name $slew
                }
            }
        }

        # Sort the nets by driver, length and slew
        set left {}
        set weak {}
        set long {}
        dict for {name slew} $nets {
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            set slow [expr {$slew > $target}]
            if {$driver eq "NULL" || [regexp $keep [[$driver getInst] getName]] \
                    || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                if {$slow} {
                    lappend left $name
                }
                continue
            }
            set inst [$driver getInst]
            set span [xic_net_span $net]
            if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
                if {$slow || $span >= $resize_length} {
                    lappend weak [$inst getName]
                }
            } elseif {$span >= $split_length} {
                lappend long $name
            } elseif {$slow} {
                lappend left $name
            }
        }
        puts "$stage: clock slew round $round, [llength $weak] drivers to strengthen, [llength $long] nets to split,\
            [llength $left] nets over $target_ps ps left as they are"
        if {![llength $weak] && ![llength $long]} {
            break
        }

        # Strengthen the weak drivers
        # The estimates are made again before any split, because
        # insert_buffer stops with EST-0104 after replace_cell.
        foreach name $weak {
            replace_cell [get_cells $name] sg13g2_buf_16
            incr resized
        }
        if {[llength $weak]} {
            uplevel #0 $update
        }

        # Split the long nets
        foreach name $long {
            set net [$block findNet $name]
            lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            set xs [lmap load $loads {lindex $load 0}]
            set ys [lmap load $loads {lindex $load 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $loads]
            set half [expr {max(1, [llength $sorted] / 2)}]
            set groups [list [lrange $sorted 0 [expr {$half - 1}]]]
            if {[llength $sorted] > 1} {
                lappend groups [lrange $sorted $half end]
            }
            foreach group $groups {
                set pins [lmap load $group {lindex $load 2}]
                set arguments [list -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_slew -net_name clock_slew_net]
                if {[llength $pins] > 1} {
                    lappend arguments -net $name
                }
                set buffer [insert_buffer {*}$arguments]
                # insert_buffer puts the buffer at the centroid of its loads,
                # which for a single load is the load itself.
                if {[llength $group] == 1} {
                    lassign [lindex $group 0] x y
                    set new [$block findInst [get_full_name $buffer]]
                    $new setLocation [expr {round(($x + $driver_x) / 2.0) - [$strong getWidth] / 2}] \
                        [expr {round(($y + $driver_y) / 2.0) - [$strong getHeight] / 2}]
                    $new setPlacementStatus PLACED
                }
                incr added
            }
        }
        if {[llength $long]} {
            uplevel #0 $update
        }
    }
    foreach name $left {
        puts "$stage: clock net $name is over $target_ps ps and left as it is"
    }
    puts "$stage: clock slew repair strengthened $resized buffers and added $added"
}

# Fill the rows, route in detail and repair antennas
# The filler goes in before detailed routing, so that the router sees the
# final rows, and the kit's decap cells are left out. The diodes need free
# sites, so the filler is taken out around each antenna repair.
proc xic_detailed_route {stage label} {
    global flow_build
    set reports $flow_build/reports
    set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    set drc_report $reports/${stage}_drc.rpt
    set route_arguments [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    detailed_route {*}$route_arguments

    # Repair antennas until the routes pass
    # Sign-off read a Metal2 ratio of 254 on a net that this check passed
    # after its last repair, so diodes go in with 20% margin, and every
    # repair is routed and checked again. A net still over after four
    # rounds is left to sign-off, which reports it.
    set antennas [check_antennas -report_file $reports/${stage}_antennas_0.rpt]
    for {set round 1} {$antennas && $round <= 4} {incr round} {
        puts "$label: antenna round $round, $antennas nets over the ratio"
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
        filler_placement $filler_cells
        check_placement -verbose
        global_connect
        detailed_route {*}$route_arguments
        set antennas [check_antennas -report_file $reports/${stage}_antennas_$round.rpt]
    }
    puts "$label: $antennas nets over the antenna ratio after repair"

    set violations 0
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $file
    puts "$label: $violations DRC violations"
    if {![design_is_routed]} {
        error "the design has unrouted nets"
    }
}

# Report the longest series chain of data buffers
# A chain is a run of buffers in which each drives exactly one pin, the
# next buffer's input. Repairs can string such chains on a net that they
# can't drive, and the run record keeps the longest one left.
proc xic_buffer_chains {stage} {
    global flow_build
    set block [ord::get_db_block]
    set longest {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} {
            continue
        }
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
                && [llength [$input getITerms]] == 2} {
            continue
        }
        set chain [list [$inst getName]]
        set current $inst
        while 1 {
            set net [[$current findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
                break
            }
            set next {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq "" || ![string match sg13g2_buf_* [[$next getMaster] getName]]} {
                break
            }
            lappend chain [$next getName]
            set current $next
        }
        if {[llength $chain] > [llength $longest]} {
            set longest $chain
        }
    }
    set summary [format "%s: longest series buffer chain %d buffers, %s to %s" $stage [llength $longest] \
        [lindex $longest 0] [lindex $longest end]]
    puts $summary
    set file [open $flow_build/reports/${stage}_buffer_chains.rpt w]
    puts $file $summary
    puts $file [join $longest \n]
    close $file
}
