# Mokpo-XIC ECO round on the repaired database
#
# repair.tcl runs this script once per round, each in a session of its
# own, after its own route and extraction. A round reads 5_3_repair.odb and
# its extraction, and lists what still misses at sign-off's limits there:
# setup endpoints at the slow corner, hold endpoints at the fast corner
# with the test pins free, pins over the slew or capacitance limit at
# either corner, and the router's own violations. In an edit round
# (XIC_ECO_EDIT=1) it then mends them by database edits alone, legalizes
# the changed cells, routes their nets again and writes 5_3_repair.odb
# back, whose new extraction the next round reads. A check round
# (XIC_ECO_EDIT=0) only prints the figures.
#
# The edits are database edits and not the resizer's: a second run of the
# resizer's repairs on a repaired database stopped on RSZ-0074 in the
# layout run on a353cb7, since the changed nets keep their global-route
# guides. They are:
# - a driver on the worst path of a setup miss whose output edge at the
#   slow corner is slower than driver_slew (where the path has none, each
#   driver slower than upsize_slew that has a larger size), and the
#   driver of a pin over the slew or capacitance limit, is
#   strengthened: a cell becomes the
#   next size of its family where the kit has one and its edge is below
#   buffer_slew; otherwise a sg13g2_buf_8 beside it takes all its loads.
#   A weak register driving a long net (u_lane2.capture[4] at 0.86 ns into
#   0.14 pF in the base of make signoff on 0897594) and a gate at the end
#   of such a net (the sg13g2_a21oi_2 into u_lane2.sram_data[1], 0.82 ns)
#   are both of this kind.
# - a hold miss gets a sg13g2_dlygate4sd1_1 beside its endpoint, where the
#   endpoint's setup slack at the slow corner is at least hold_setup_room.
# - a net named in the router's last violations, or in a short of a
#   fresh check of the database, has its wires routed again.
# A miss that no edit applies to is printed and left to sign-off.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
set ::clock_tree_built 1
set round $::env(XIC_ECO_ROUND)
set edit $::env(XIC_ECO_EDIT)
set stage 5_3_eco$round
set label "eco $round"
set stage_start [clock seconds]

# Targets
# Sign-off's own limits, with a small margin on the extraction: the flow's
# extraction and sign-off's read the same setup slack on the base of make
# signoff on 0897594 (-0.344 ns both).
set setup_target 0.02
set hold_target 0.02
set driver_slew 0.30
set upsize_slew 0.18
set buffer_slew 0.60
set hold_setup_room 0.8
set sram_slew_limit 0.55
set max_edits 400

xic_read 5_3_repair.odb
set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
xic_read_spef $flow_build/5_3_repair.spef
set_max_transition 10.0 [current_design]
repair_figures $stage
xic_clock_slews $stage

set slow [list [sta::find_scene slow]]
set fast [list [sta::find_scene fast]]

# Worst edge at a pin at one scene, in ns
proc eco_slew {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
}

# The database instance of a leaf pin, or NULL for a port
proc eco_inst {pin} {
    if {[$pin is_top_level_port]} {
        return NULL
    }
    return [[sta::sta_to_db_pin $pin] getInst]
}

# Cells that an edit leaves alone
proc eco_fixed {inst} {
    if {$inst eq "NULL"} {
        return 1
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(lgcp|slgcp|sighold|antennanp|fill|decap|tie)} $master]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The next size of a cell's family, or "" where the kit has none
# The sizes must have the same pins, and the repairs' dont-use cells
# (sg13g2_dfrbp_2 among them) stay out.
proc eco_stronger {master} {
    global repair_dont_use
    set name [$master getName]
    if {![regexp {^(sg13g2_.*)_([0-9]+)$} $name -> family size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next <= $size} {
            continue
        }
        set candidate [[ord::get_db] findMaster ${family}_$next]
        if {$candidate eq "NULL" || "${family}_$next" in $repair_dont_use} {
            continue
        }
        set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] eq $pins} {
            return $candidate
        }
    }
    return ""
}

# Collect the misses
# drivers: instance name -> {reason}, holds: endpoint pin names
set drivers [dict create]
set holds {}
set left {}

# Setup: the drivers with a slow edge on the worst path of each miss
set setup_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
foreach end $setup_ends {
    set slack [expr {[$end slack] * 1e9}]
    set endpoint [get_full_name [$end pin]]
    set candidates {}
    foreach pin [[$end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} {
            continue
        }
        set inst [eco_inst $pin]
        if {![eco_fixed $inst]} {
            lappend candidates $inst [eco_slew $pin $slow]
        }
    }
    set found 0
    foreach {inst slew} $candidates {
        if {$slew > $driver_slew} {
            dict set drivers [$inst getName] [format "setup %.3f ns at %s, edge %.3f ns" $slack $endpoint $slew]
            incr found
        }
    }
    if {!$found} {
        foreach {inst slew} $candidates {
            if {$slew > $upsize_slew && [eco_stronger [$inst getMaster]] ne ""} {
                dict set drivers [$inst getName] [format "setup %.3f ns at %s, edge %.3f ns" $slack $endpoint $slew]
                incr found
            }
        }
    }
    if {!$found} {
        lappend left [format "setup %.3f ns at %s: no driver on its worst path has an edge over %.2f ns, or over %.2f ns and a larger size" \
            $slack $endpoint $driver_slew $upsize_slew]
    }
}

# Hold, with the test pins free, as sign-off times the scan data pins in
# every mode
unset_case_analysis [get_ports {test_mode scan_en}]
set hold_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
set hold_pins {}
foreach end $hold_ends {
    lappend hold_pins [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach {name slack} $hold_pins {
    if {[string first / $name] < 0} {
        lappend left [format "hold %.3f ns at port %s" $slack $name]
        continue
    }
    # An endpoint that no setup path reaches in function mode (a scan data
    # input under scan_en = 0) reads no number and has room.
    set room [get_property [get_pins $name] slack_max]
    if {![string is double -strict $room]} {
        set room 1e3
    }
    if {$room < $hold_setup_room} {
        lappend left [format "hold %.3f ns at %s: setup slack %.3f ns leaves no room for a delay cell" $slack $name $room]
    } else {
        lappend holds $name
    }
}

# Slew and capacitance at sign-off's limits, both corners and every mode
# that the flow times (function, and the test pins free), and the SRAM
# inputs with a margin under their 0.5952 ns
foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
        set report $reports/${stage}_${corner}_${check}_violators.rpt
        report_check_types -$check -violators -scenes $corner > $report
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                lappend left "$check at $corner on $name: not a leaf pin"
                continue
            }
            set driver $pin
            if {![$pin is_driver]} {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            set inst [expr {[llength $driver] == 1 ? [eco_inst $driver] : "NULL"}]
            if {[eco_fixed $inst]} {
                lappend left "$check at $corner on $name: its driver is a port, macro, clock or fixed cell"
            } else {
                dict set drivers [$inst getName] "$check at $corner on $name"
            }
        }
        close $file
    }
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        set slew [eco_slew $pin $slow]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$slew <= $sram_slew_limit || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set inst [expr {[llength $driver] == 1 ? [eco_inst $driver] : "NULL"}]
        if {[eco_fixed $inst]} {
            lappend left [format "SRAM input %s at %.3f ns: its driver is a port, macro, clock or fixed cell" [get_full_name $pin] $slew]
        } else {
            dict set drivers [$inst getName] [format "SRAM input %s at %.3f ns" [get_full_name $pin] $slew]
        }
    }
}

# Router violations in a report: their count, and the signal nets named
# in those of the given types (all types where types is empty)
proc eco_drc_nets {report types} {
    if {![file exists $report]} {
        error "the router's report $report is missing"
    }
    set nets {}
    set count 0
    set type ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*violation type:\s*(\S+)} $line -> type]} {
            incr count
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources] && ($types eq "" || $type in $types)} {
            foreach source [split [string trim $sources]] {
                # The report escapes the brackets of bus bits
                if {[regexp {^net:(\S+)$} $source -> name] && $name ni {VDD VSS}} {
                    lappend nets [regsub -all {\\(.)} $name {\1}]
                }
            }
        }
    }
    close $file
    return [list $count [lsort -unique $nets]]
}

# The router's violations of the last route
lassign [eco_drc_nets $reports/[expr {$round == 1 ? "5_3_repair" : "5_3_eco[expr {$round - 1}]"}]_drc.rpt {}] violations drc_nets

# Shorts that the router's report leaves out
# The router reports on its own wires; a fresh check of the whole
# database also finds shorts against drawn and supply shapes (the trunk
# nets were shorted on the base of a353cb7 after a route of 0
# violations). Only shorts are taken from it, since the bare check also
# reports markers at the edges of its tiles.
# The check round leaves it to sign-off's routing check.
if {$edit} {
    drt::check_drc -output_file $reports/${stage}_check_drc.rpt
    lassign [eco_drc_nets $reports/${stage}_check_drc.rpt Short] markers short_nets
    puts "$label: the fresh check reports $markers markers, shorts on [llength $short_nets] signal nets"
    set drc_nets [lsort -unique [concat $drc_nets $short_nets]]
}
if {$violations && ![llength $drc_nets]} {
    lappend left "$violations router violations that name no signal net"
}

puts [format "%s: %d setup endpoints under %.2f ns, %d hold endpoints under %.2f ns, %d drivers to strengthen, %d router violations, %d signal nets to route again" \
    $label [llength $setup_ends] $setup_target [expr {[llength $hold_pins] / 2}] $hold_target [dict size $drivers] $violations [llength $drc_nets]]
foreach line $left {
    puts "$label: left: $line"
}
set misses [expr {[dict size $drivers] + [llength $holds] + [llength $drc_nets]}]
set status_file $flow_build/5_3_eco.status
if {!$misses || !$edit} {
    set file [open $status_file w]
    puts $file [expr {$misses || [llength $left] ? "left $misses [llength $left]" : "clean"}]
    close $file
    puts "$label: [expr {$edit ? "nothing to edit" : "check only"}], done in [expr {[clock seconds] - $stage_start}] s"
    exit
}
if {[dict size $drivers] + [llength $holds] > $max_edits} {
    error "$label: [expr {[dict size $drivers] + [llength $holds]}] cell edits, more than $max_edits; the repair before this round needs a look"
}

# Reopen the routes, as repair.tcl does
lassign [repair_reopen $block $label 1] cells_before nets_before placement_status

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set added 0

# Put a new buffer or delay cell (pins A and X) on a net beside a pin,
# taking the given loads
proc eco_insert {master name pin_iterm input_net loads} {
    global block dbu round added
    incr added
    set inst [odb::dbInst_create $block $master eco${round}_${name}_$added]
    set net [odb::dbNet_create $block eco${round}_${name}_net_$added]
    $net setSigType SIGNAL
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    lassign [$pin_iterm getAvgXY] found x y
    if {!$found} {
        set box [[$pin_iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Strengthen the drivers
dict for {name reason} $drivers {
    set inst [$block findInst $name]
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend output $iterm
        }
    }
    if {[llength $output] != 1} {
        puts "$label: left: $name ($reason) drives [llength $output] nets"
        continue
    }
    set output [lindex $output 0]
    set pin [get_pins $name/[[$output getMTerm] getName]]
    set slew [eco_slew $pin $slow]
    set stronger [eco_stronger [$inst getMaster]]
    if {$stronger ne "" && $slew < $buffer_slew} {
        puts "$label: $name [[$inst getMaster] getName] becomes [$stronger getName] ($reason)"
        $inst swapMaster $stronger
        continue
    }
    if {$stronger eq "" && [regexp {^sg13g2_(buf|inv)_16$} [[$inst getMaster] getName]]} {
        puts "$label: left: $name ($reason) is a [[$inst getMaster] getName] already"
        continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        puts "$label: left: $name ($reason) drives no cell"
        continue
    }
    set buffer [eco_insert $buffer_master buf $output $net $loads]
    puts [format "%s: %s %s (%s) gets %s beside it for %d loads" $label $name [[$inst getMaster] getName] $reason [$buffer getName] [llength $loads]]
}

# Delay the hold endpoints
foreach name $holds {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set cell [eco_insert $delay_master hold $iterm $net [list $iterm]]
    puts "$label: hold endpoint $name gets [$cell getName]"
}
global_connect

# Legalize, route and write
repair_reroute $block $stage $label $cells_before $nets_before $placement_status $drc_nets
xic_write 5_3_repair
repair_extract 5_3_repair.odb $flow_build/5_3_repair.spef
set file [open $status_file w]
puts $file "edited $misses"
close $file
puts "$label: done in [expr {[clock seconds] - $stage_start}] s"
