# Mokpo-XIC scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Follow a clock pin back to its port
# Before the tree is built only buffers and clock gates may stand on a clock
# path, so anything else stops the stitching.
proc scan_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_slgcp_* {
                set net [[$driver findITerm CLK] getNet]
            }
            sg13g2_buf_* {
                set net [[$driver findITerm A] getNet]
            }
            default {
                break
            }
        }
    }
    error "scan: no clock port found for [$inst getName]"
}

# Return the net on an output pin, made if the pin is open
proc scan_output_net {inst pin name} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Order the units of a half stripe
# The chain runs up one column and down the next. Columns of width
# sqrt(3 L H / n), for n units in a half of length L and height H, make the
# climbs along the columns about equal to the sideways hops inside them,
# which gave a fifth less scan wire than square columns.
proc scan_snake {units direction} {
    if {![llength $units]} {
        return {}
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 10.0)}]
    set length [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 10.0)}]
    set width [expr {max(sqrt(3.0 * $length * $height / [llength $units]), 5.0)}]
    set west [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach unit $units {
        set column [expr {int(([lindex $unit 0] - $west) / $width)}]
        set height [expr {$column % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
        lappend keyed [list $column $height $unit]
    }
    set keyed [lsort -real -index 1 $keyed]
    if {$direction eq "east"} {
        set keyed [lsort -integer -increasing -index 0 $keyed]
    } else {
        set keyed [lsort -integer -decreasing -index 0 $keyed]
    }
    return [lmap item $keyed {lindex $item 2}]
}

# Collect the scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Pair each synchronizer's first stage with its second stage
# A first stage that feeds any other flip-flop or a port has a second load,
# which the crossing check rejects, so each pair shifts as one unit.
set second_stage [dict create]
set seconds [dict create]
foreach inst $flops {
    if {![string match *first_stage* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        set load [$term getInst]
        if {[[$term getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        error "scan: synchronizer stage [$inst getName] drives [llength $loads] flip-flops"
    }
    dict set second_stage [$inst getName] [lindex $loads 0]
    dict set seconds [[lindex $loads 0] getName] 1
}
if {![dict size $second_stage]} {
    error "scan: no synchronizer first stage found"
}

# Group the flip-flops into units by clock and place
set cfg_units {}
set core_units {}
set cfg_total 0
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $name]} {
        lappend members [dict get $second_stage $name]
    }
    set clock [scan_clock $inst]
    foreach member $members {
        if {[scan_clock $member] ne $clock} {
            error "scan: [$member getName] is not on $clock"
        }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $clock {
        clk_cfg {
            lappend cfg_units [list $x $y $clock $members]
            incr cfg_total [llength $members]
        }
        clk_core {
            lappend core_units [list $x $y $clock $members]
        }
        default {
            error "scan: [$inst getName] is clocked from $clock"
        }
    }
}
set flop_total [llength $flops]
set core_total [expr {$flop_total - $cfg_total}]
puts "scan: $flop_total flip-flops, $cfg_total on clk_cfg, [dict size $second_stage] synchronizer pairs"

# Pick the chain of the clk_cfg flip-flops
# It is the stripe at their median height, counted in clk_core flip-flops.
set core_units [lsort -real -index 1 $core_units]
set cfg_heights [lsort -real [lmap unit $cfg_units {lindex $unit 1}]]
set cfg_median [lindex $cfg_heights [expr {[llength $cfg_heights] / 2}]]
set below 0
foreach unit $core_units {
    if {[lindex $unit 1] < $cfg_median} {
        incr below [llength [lindex $unit 3]]
    }
}
set cfg_chain [expr {min($chain_count - 1, $below * $chain_count / $core_total)}]

# Cut the clk_core flip-flops into stripes of balanced chains
# Chain lengths differ by one at most before the synchronizer pairs, which
# can add one more.
set core_limits {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set total [expr {$total + ($flop_total + $chain) / $chain_count}]
    lappend core_limits [expr {$chain >= $cfg_chain ? $total - $cfg_total : $total}]
}
set stripes [dict create]
set chain 0
set done 0
foreach unit $core_units {
    while {$chain < $chain_count - 1 && $done >= [lindex $core_limits $chain]} {
        incr chain
    }
    dict lappend stripes $chain $unit
    incr done [llength [lindex $unit 3]]
}

# Order the clk_cfg flip-flops, which sit near the west edge
set cfg_order [scan_snake $cfg_units east]

# Order each chain east along the south half of its stripe and back west
# along the north half, so that both ends are at the west edge
set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set units [dict get $stripes $chain]
    set half [expr {[llength $units] / 2}]
    set ordered [concat [scan_snake [lrange $units 0 $half-1] east] [scan_snake [lrange $units $half end] west]]

    # Keep a port's output register off the end, where scan_out would share
    # its net with that port
    for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
        set last [lindex [lindex $ordered $index 3] end]
        if {![llength [[[$last findITerm Q] getNet] getBTerms]]} {
            break
        }
    }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

    if {$chain == $cfg_chain} {
        set ordered [concat $cfg_order [list lockup] $ordered]
    }
    dict set chains $chain $ordered
}

# Make the lockup latch
# It passes the last clk_cfg flip-flop's data only while clk_cfg is low, half
# a cycle after that flip-flop changes, so the first clk_core flip-flop takes
# the old value even when its clock arrives after clk_cfg.
set last_cfg [lindex $cfg_order end 3 end]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup]
set lockup_tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
set lockup_reset [odb::dbNet_create $block scan_lockup_reset]
[$lockup_tie findITerm L_HI] connect $lockup_reset
[$lockup findITerm RESET_B] connect $lockup_reset
[$lockup findITerm GATE_N] connect [[$last_cfg findITerm CLK] getNet]
set location [$last_cfg getLocation]
foreach inst [list $lockup $lockup_tie] {
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
}

# Stitch the chains
set file [open $reports/scan_chains.txt w]
puts $file "chain order instance clock"
dict for {chain ordered} $chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set data [$in_term getNet]
    if {$data eq "NULL"} {
        set data [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $data
    }
    set order 0
    set counts [dict create clk_cfg 0 clk_core 0]
    foreach unit $ordered {
        if {$unit eq "lockup"} {
            [$lockup findITerm D] connect $data
            set data [scan_output_net $lockup Q scan_lockup_q]
            puts $file "$chain - [$lockup getName] clk_cfg"
            continue
        }
        foreach inst [lindex $unit 3] {
            set term [$inst findITerm SCD]
            if {[$term getNet] ne "NULL"} {
                $term disconnect
            }
            $term connect $data
            incr order
            set data [scan_output_net $inst Q scan_q_${chain}_$order]
            dict incr counts [lindex $unit 2]
            puts $file "$chain $order [$inst getName] [lindex $unit 2]"
        }
    }

    # Drive scan_out from the last flip-flop in place of its tie cell
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        foreach term [$old getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set driver [$term getInst]
            if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                error "scan: scan_out\[$chain\] is driven by [$driver getName]"
            }
            if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
            }
            break
        }
    }
    $out_term connect $data
    puts [format "scan chain %d: %d flip-flops, %d on clk_cfg, %d on clk_core%s" $chain $order \
        [dict get $counts clk_cfg] [dict get $counts clk_core] [expr {$chain == $cfg_chain ? ", lockup latch" : ""}]]
}
close $file

# Check that every scan data input is stitched
set unstitched 0
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched} {
    error "scan: $unstitched scan data inputs are open"
}
