# Mokpo-XIC procedures of the repair after routing and its ECO rounds
# Sourced by repair.tcl and eco.tcl after common.tcl.

set repair_flow_dir [file dirname [file normalize [info script]]]

# Print timing, electrical violations and scan hold at both corners
proc repair_figures {stage} {
    global reports
    xic_timing_summary $stage
    foreach corner {slow fast} {
        set counts {}
        foreach check {max_slew max_capacitance max_fanout} {
            set report $reports/${stage}_${corner}_$check.rpt
            report_check_types -$check -violators -scenes $corner > $report
            set file [open $report]
            lappend counts [regexp -all {\(VIOLATED\)} [read $file]]
            close $file
        }
        puts "$stage $corner: [join $counts /] pins over the slew / capacitance / fanout limit"
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: hold WNS %.3f ns TNS %.2f ns with the test pins free" $stage $corner \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    report_parasitic_annotation -report_unannotated
}

# Record every cell and the pins of every signal net
proc repair_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Record the placement status of every cell
proc repair_placement_status {block} {
    set status {}
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
    return $status
}

# Extract a written database in a separate session
# Extraction drops the router's patches from the wires in memory, so it
# must not run in the session that routes and writes the database.
proc repair_extract {odb spef} {
    global flow_build platform_dir
    puts "extracting $odb into [file tail $spef]"
    exec openroad -no_init -no_splash -threads $::env(XIC_THREADS) >@ stdout 2>@ stderr << "
read_db $flow_build/$odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef
exit
"
}

# Give the drawn trunk nets guides along their wires
# Each wire segment becomes a guide on its layer, with a Metal1 guide
# under each via stack. A trunk net that has guides already keeps them
# where keep is 1, and is an error otherwise.
proc repair_trunk_guides {block {keep 0}} {
    set trunk_guides 0
    set tech [ord::get_db_tech]
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(trunk_[1-9][0-9]*|centre)[0-9]*$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$keep && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
            continue
        }
        if {[$net getWire] eq "NULL" || [llength [$net getGuides]]} {
            error "trunk net [$net getName] has no wire, or guides already"
        }
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                set box [odb::Rect]
                $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                set above [$tech findRoutingLayer [expr {min([$layer getRoutingLevel] + 1, 5)}]]
                odb::dbGuide_create $net $layer $above $box 0
                incr trunk_guides
                if {[$layer getName] eq "Metal2"} {
                    odb::dbGuide_create $net [$tech findLayer Metal1] $layer $box 0
                    incr trunk_guides
                }
            }
        }
    }
    return $trunk_guides
}

# Reopen the routes for an incremental global route
# The global-route stage's capacity adjustments are set again, the fillers
# removed and the cells, nets and placement status recorded before any
# change. The global-route stage leaves the drawn trunk nets without
# guides (trunk_route.tcl), and the global router loads no guides at all
# from a database in which one routed net has none, so that the
# incremental route had nothing to estimate from (EST-0005, trunk route
# run on 99ff8b7); they get guides along their wires first. keep_guides
# is 1 where trunk nets may have guides already (the ECO rounds).
# Returns the cells, the nets and the placement status.
proc repair_reopen {block label keep_guides} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4-Metal5 0.0
    remove_fillers
    lassign [repair_snapshot $block] cells nets
    set placement_status [repair_placement_status $block]
    puts "$label: [repair_trunk_guides $block $keep_guides] guides given to the drawn trunk nets"
    global_route -start_incremental
    return [list $cells $nets $placement_status]
}

# Legalize the changed cells and route their nets again
# cells_before, nets_before and placement_status are the snapshot and the
# placement status taken before the changes, inside the incremental
# global route that this ends; extra_nets are nets to route again whose
# pins did not change. label prefixes the printed lines, and stage names
# the route's reports.
proc repair_reroute {block stage label cells_before nets_before placement_status {extra_nets {}}} {
    global flow_build repair_flow_dir
    set reports $flow_build/reports

    # Legalize only new and resized cells
    lassign [repair_snapshot $block] cells_after nets_after
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed_cells $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placement_status [$inst getName]] \
                && [dict get $placement_status [$inst getName]] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Count the cells added, removed and resized
    set added 0
    set resized 0
    dict for {name master} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[dict get $cells_before $name] ne $master} {
            incr resized
        }
    }
    set removed 0
    dict for {name master} $cells_before {
        if {![dict exists $cells_after $name]} {
            incr removed
        }
    }
    puts "$label: $added cells added, $resized resized, $removed removed"

    # Route again every net whose pins changed or moved
    set rerouted {}
    foreach {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set rerouted $name 1
        }
    }
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set rerouted [$net getName] 1
            }
        }
    }
    foreach name $extra_nets {
        dict set rerouted $name 1
    }
    set destroyed 0
    foreach name [dict keys $rerouted] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "$label: [dict size $rerouted] nets changed, $destroyed routed wires removed"

    # Route the double-width clock nets afresh
    # The detailed router rips up neighbouring nets in an ECO, and a net with a
    # non-default rule that it reroutes on its old guides can come back open
    # (five trunk and arm nets in the fourth pass, with no report from the
    # router). Their wires are removed, so that they get new guides too.
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ruled
        }
    }
    puts "$label: $ruled double-width clock nets routed afresh"

    # End the incremental global route even where it leaves overflow
    # The detailed router below resolves a few overflowed edges, and it
    # reports any violation it leaves. Without -allow_congestion the stage
    # stopped with GRT-0116 once the changed nets could not all fit their
    # global cells (1,305 changed nets on the base after the trunk route's
    # second track, where 1,113 had fitted on a353cb7).
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt

    # Route the changed nets
    xic_detailed_route $stage $label
    source [file join $repair_flow_dir trunk_route.tcl]
    xic_check_trunk_nets $stage
}
