# Mokpo-XIC repair after routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair_common.tcl]
set ::clock_tree_built 1
set stage_start [clock seconds]
xic_read 5_2_route.odb

set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
set_dont_use $repair_dont_use

# Extract the routed database in a separate session
set spef $flow_build/5_2_route.spef
repair_extract 5_2_route.odb $spef
xic_read_spef $spef
repair_figures 5_3_repair_before

# Reopen the routes
lassign [repair_reopen $block repair 0] cells_before nets_before placement_status

# Estimate the nets that the repairs make on their global routes
# The extraction is read again over the estimates, so that only new and
# changed nets keep an estimate.
estimate_parasitics -global_routing
xic_read_spef $spef

# Drive the clock pins that read a slow edge
# The tree is built on estimates, and a pin can read over the limit at the
# slow corner on the extraction (two clk_cfg pins on an upper branch 830 um
# away in the fourth pass, a branch buffer at 250.5 ps on 99ff8b7). On
# clk_cfg, which has no skew limit, such sinks get a buffer beside them,
# so that the long wire drives one buffer input on the clock layers. On
# clk_core a stage would make the latest sinks later, so the driver of a
# slow sink becomes a sg13g2_buf_16 instead, as does the driver of any
# slow buffer or gate input on either tree. The limit leaves 30 ps of the
# specification's 150 ps to the rerouted nets.
xic_clock_slews 5_3_repair_before
set clock_slew_limit 0.120
set scene [list [sta::find_scene slow]]
set fanout_limit 8
set reconnect {}
array set slow_sinks {}

# Start the detailed placer with every cell locked
# insert_buffer legalizes its buffer with the detailed placer, which stops
# with a floating-point exception (signal 8 in pointOffMacro) when it has
# not run in this session.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set slow_tree [dict create]
foreach clock {clk_core clk_cfg} {
    foreach iterm [xic_clock_tree_pins $clock] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
        if {$slew <= $clock_slew_limit} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
            dict incr slow_tree [[$iterm getNet] getName]
        } else {
            dict lappend slow_sinks($clock) [[$iterm getNet] getName] $iterm
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
# The drivers are strengthened after the timing repairs (below).
# Resized here, by the resizer's replace_cell or by a swap in the
# database, the next repair stopped with EST-0104 (inconsistent
# parasitics) although every net had been estimated again (final
# revision, edd815e).
set slow_counts $slow_tree
if {[info exists slow_sinks(clk_core)]} {
    dict for {net iterms} $slow_sinks(clk_core) {
        dict incr slow_counts $net [llength $iterms]
    }
}
set slow_drivers {}
dict for {net count} $slow_counts {
    set output [[$block findNet $net] getFirstOutput]
    set master [expr {$output eq "NULL" ? "" : [[[$output getInst] getMaster] getName]}]
    if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_16"} {
        lappend slow_drivers [$output getInst] $net $count
    } else {
        puts "clock net $net: $count pins over [format %.0f [expr {$clock_slew_limit * 1e3}]] ps behind [expr {$master eq "" ? "no driver" : $master}], left as it is"
    }
}
foreach {clock nets} [array get slow_sinks] {
    if {$clock eq "clk_core"} {
        continue
    }
    dict for {net iterms} $nets {
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set location [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
        # The buffer is fed from the net above the sinks' driver, where that
        # net has a free load, so that it takes the driver's place and the
        # sinks keep their number of stages. Hung below the driver, it made
        # u_cfg_port.cfg_hold_addr[3] 0.64 ns later than the mean of the
        # port registers in the fourth pass's sign-off (limit 0.6 ns).
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location -buffer_name clock_leaf -net_name clock_leaf_net \
            -load_pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        set feed $net
        set above [[$driver findITerm A] getNet]
        if {$above ne "NULL" && [llength [$above getITerms]] <= $fanout_limit} {
            lappend reconnect [[$block findInst [get_full_name $buffer]] findITerm A] $above
            set feed [$above getName]
        }
        puts "clock net $net: [llength $iterms] slow sinks get a buffer beside them, fed from $feed"
    }
}

# Move the clk_cfg leaf buffer inputs
# The moves come after every insertion, because insert_buffer stops with
# EST-0104 on a net whose pins were moved outside the resizer.
foreach {iterm net} $reconnect {
    $iterm disconnect
    $iterm connect $net
}
xic_mark_clock_nets

# Estimate the reconnected nets again
# Pins moved between nets outside the resizer leave its parasitics out of
# step (EST-0104 in the next buffer insertion), so every net is estimated
# again and the extraction read over the estimates.
estimate_parasitics -global_routing
xic_read_spef $spef

# Repair slew, capacitance and fanout
# The test pin nets are freed, as in placement, because the resizer leaves
# nets under case analysis alone.
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Repair setup, then hold
# Hold comes last so that setup repair can't undo it. The test pins are
# freed for hold, because sign-off times the scan data pins in every mode.
# The margin is 0.06 ns. Sign-off's hold slack was 0.016 ns below this
# stage's own figure in the repair rework (+0.107 against +0.123 ns at the
# fast corner), and its hold passed in the fourth pass when this stage read
# +0.039 ns. The earlier 0.15 ns put a hold buffer on 1,046 endpoints of
# the fifth pass's route (70 at 0.06 ns), and the incremental global route
# could not fit their nets (GRT-0116). As on global routes, the setup
# repair takes out no buffer, because a removal inside incremental routing
# stopped the global-route stage with GRT-0228.
#
# The setup repair aims 0.05 ns above zero: routing the changed nets again
# cost 0.031 ns on make signoff on 43c8851 (its setup step ended at
# +0.004 ns and the final database read -0.027 ns).
#
# Sizing and pin swaps go first, with no buffer, and buffering only
# works on what they leave. With buffering from the start, the repair
# strung series chains of sg13g2_buf_1 rebuffers a few um apart on the
# lanes' sum paths and then stopped on them (RSZ-0062 at -0.986 ns on the
# final revision of make signoff on 43c8851; a chain of 23 on the worst
# path of the trunk route run on 99ff8b7), and on the global routes sizing
# alone ended better than buffering (see global_route.tcl).
#
# The pass that may buffer is left out. On the final revision it strung a
# series chain of 24 sg13g2_buf_1 rebuffers on the worst path of the layout
# run on a353cb7 (sign-off -0.975 ns) and one of 36 on u_lane2.capture[17]
# to u_lane2.sram_data[18] in the layout run on 406ad51 (-3.088 ns after this stage, against
# -0.606 ns after sizing on its estimates).
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
set repair_hold_margin 0.06
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $repair_hold_margin -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Strengthen the drivers of the slow clock pins
# No resizer command follows, and a swapped cell counts as changed, so it
# is legalized and its nets are routed again like those of any other
# changed cell.
set strong [[ord::get_db] findMaster sg13g2_buf_16]
foreach {driver net count} $slow_drivers {
    $driver swapMaster $strong
    puts "clock net $net: driver [$driver getName] becomes sg13g2_buf_16 for $count slow pins"
}

# Legalize the changed cells and route their nets again
repair_reroute $block 5_3_repair repair $cells_before $nets_before $placement_status

xic_write 5_3_repair

# Extract the repaired routes and time them
# The database is written first, because extraction drops its patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $flow_build/5_3_repair.spef
xic_read_spef $flow_build/5_3_repair.spef

# Report against the kit's slew limit, as sign-off does
set_max_transition 10.0 [current_design]
repair_figures 5_3_repair
xic_clock_slews 5_3_repair
report_design_area

# ECO rounds on the extraction
# What still misses at sign-off's limits on this extraction is mended by
# database edits in up to two rounds (eco.tcl), each in a session of its
# own that routes, writes and extracts the database again; a third round
# only prints the figures. On the base of make signoff on 0897594 this
# stage's extraction left 24 setup endpoints at -0.344 ns, and on the final
# revision of 3204579 it left a slew and a capacitance miss and a short
# that sign-off found. A round that stops keeps the database and the
# extraction of the round before, and says so; sign-off judges what stands.
set eco_rounds 2
set kept_odb $flow_build/5_3_eco_kept.odb
set kept_spef $flow_build/5_3_eco_kept.spef
for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
    set edit [expr {$round <= $eco_rounds}]
    file copy -force $flow_build/5_3_repair.odb $kept_odb
    file copy -force $flow_build/5_3_repair.spef $kept_spef
    file delete -force $flow_build/5_3_eco.status
    if {[catch {exec env XIC_ECO_ROUND=$round XIC_ECO_EDIT=$edit openroad -no_init -no_splash -threads $::env(XIC_THREADS) \
            -exit [file join $repair_flow_dir eco.tcl] >@ stdout 2>@ stderr} message]} {
        puts "eco: round $round stopped ($message); the database and extraction before it are kept"
        file copy -force $kept_odb $flow_build/5_3_repair.odb
        file copy -force $kept_spef $flow_build/5_3_repair.spef
        break
    }
    set file [open $flow_build/5_3_eco.status]
    set status [string trim [read $file]]
    close $file
    puts "eco: round $round: $status"
    if {![string match "edited *" $status]} {
        break
    }
}
file delete -force $kept_odb $kept_spef
puts "repair: done in [expr {[clock seconds] - $stage_start}] s"
