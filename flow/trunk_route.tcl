# Mokpo-XIC: route the clock trunk's row nets before global routing
#
# The repeater's net to the centre buffer and the centre buffer's net to
# the two arm buffers run along one row (cts.tcl puts that row under a gap
# between the Metal5 power straps). Left to global routing, the centre
# net took a detour of 1,400 um (run record make signoff on 43c8851).
# Each such net is drawn here as a straight Metal5 wire on a track of the
# row or near it, with a via stack down to each buffer pin, and marked
# FIXED, so that neither router moves it. Every shape is a path of its own
# at default width, as the detailed router writes its own routes, so that
# the router reads the shapes as drawn. The intermediate via pads are
# widened to a short wire on Metal2 to Metal4 for the minimum area rule.
#
# Metal5 routing blockages beside each wire keep other wires 0.84 um or
# more from its edges. With signal wires on the next tracks, the centre
# net carried about 150 fF of coupling, lumped by the extraction at the
# wire's far end, and that end read 234 ps of slew at the slow corner in
# sign-off against the specification's 150 ps (run record Layout run on
# a353cb7). The kit's extraction rules give a Metal5 wire 0.135 fF/um to a
# neighbour at 0.21 um and 0.063 fF/um at 0.84 um, so the blockages cut
# the wire's capacitance by half. A wider wire would not help: the rules
# give Metal5 one resistance per um, whatever the width.
set trunk_band_gap 0.21
set trunk_band_width 0.42

# Shapes of the power nets by layer, as {x1 y1 x2 y2} in database units
proc trunk_power_shapes {y1 y2} {
    set block [ord::get_db_block]
    set shapes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMax] < $y1 || [$box yMin] > $y2} {
                    continue
                }
                if {![$box isVia]} {
                    dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] ox oy
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    dict lappend shapes [$layer getName] [list [expr {$ox + [$part xMin]}] [expr {$oy + [$part yMin]}] \
                        [expr {$ox + [$part xMax]}] [expr {$oy + [$part yMax]}]]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box yMax] < $y1 || [$box yMin] > $y2} {
            continue
        }
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

# The Metal1 shapes of a pin in die coordinates
proc trunk_pin_bars {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] ox oy
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    set bars {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set x1 [$geometry xMin]
            set x2 [$geometry xMax]
            set y1 [$geometry yMin]
            set y2 [$geometry yMax]
            switch $orient {
                R0 {}
                MX { lassign [list [expr {$h - $y2}] [expr {$h - $y1}]] y1 y2 }
                MY { lassign [list [expr {$w - $x2}] [expr {$w - $x1}]] x1 x2 }
                R180 {
                    lassign [list [expr {$w - $x2}] [expr {$w - $x1}] [expr {$h - $y2}] [expr {$h - $y1}]] x1 x2 y1 y2
                }
                default { error "trunk route: [$inst getName] has orientation $orient" }
            }
            lappend bars [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]]
        }
    }
    return $bars
}

# The shapes of one trunk net: {layer x1 y1 x2 y2} in database units
# Each point is {x access}: the via stack meets the pin's Metal1 bar on the
# access track, and a Metal4 jog joins it to the net's track y.
proc trunk_net_shapes {points y} {
    set shapes {}
    set xs {}
    foreach point $points {
        lassign $point x access
        lappend xs $x
        # Via pads (Via1_XY, Via2_YX, Via3_XY, Via4_YX) and the widened pads
        lappend shapes [list Metal1 [expr {$x - 145}] [expr {$access - 105}] [expr {$x + 145}] [expr {$access + 105}]]
        lappend shapes [list Metal2 [expr {$x - 100}] [expr {$access - 380}] [expr {$x + 100}] [expr {$access + 380}]]
        lappend shapes [list Metal3 [expr {$x - 380}] [expr {$access - 100}] [expr {$x + 380}] [expr {$access + 100}]]
        lappend shapes [list Metal4 [expr {$x - 100}] [expr {min($access, $y) - 380}] [expr {$x + 100}] [expr {max($access, $y) + 380}]]
    }
    set xs [lsort -integer $xs]
    lappend shapes [list Metal5 [expr {[lindex $xs 0] - 145}] [expr {$y - 100}] [expr {[lindex $xs end] + 145}] [expr {$y + 100}]]
    return $shapes
}

# Remove the routing blockages that an earlier call put beside the wires
proc trunk_remove_bands {} {
    set block [ord::get_db_block]
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[odb::dbIntProperty_find $obstruction xic_trunk_band] ne "NULL"} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    return $removed
}

# Distance between two boxes, 0 where they overlap
proc trunk_box_distance {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
    set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
    return [expr {hypot($dx, $dy)}]
}

proc xic_route_trunk_nets {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    # The widest spacing of Metal2 to Metal5 to a strap or pad of the grid,
    # with margin
    set clearance [expr {round(0.30 * $dbu)}]
    set vias {}
    foreach name {Via1_XY Via2_YX Via3_XY Via4_YX} {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            error "trunk route: via $name not found"
        }
        lappend vias $via
    }
    set lane_grid [$block findTrackGrid [$tech findLayer Metal5]]
    set lane_ys [$lane_grid getGridY]
    set routed {}
    set drawn [dict create]
    set bands_removed [trunk_remove_bands]
    if {$bands_removed} {
        puts "trunk route: $bands_removed routing blockages of an earlier drawing removed"
    }
    set band_gap [expr {round($::trunk_band_gap * $dbu)}]
    set band_width [expr {round($::trunk_band_width * $dbu)}]
    set window [expr {8 * $dbu}]
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(trunk_[1-9][0-9]*|centre)[0-9]*$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set name [$net getName]
        # A wire or guides left by an earlier call or by the global router
        # go: the global router's antenna repair destroyed the drawn wire
        # of the centre net in the first run of this script (it writes and
        # then drops a wire for every net), so the stage draws again after
        # it.
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "trunk route: $name had a wire, drawn again"
        }
        if {[llength [$net getGuides]]} {
            puts "trunk route: $name had [llength [$net getGuides]] global route guides, removed"
            $net clearGuides
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            error "trunk route: $name carries a non-default rule"
        }
        # Every pin on one row
        set row_y {}
        set pins {}
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            # An antenna diode that a repair hung on the net goes: it would
            # stand off the drawn wire, which reaches each buffer pin on
            # Metal5 with the driver's diffusion already joined
            if {[[$other getMaster] getName] eq "sg13g2_antennanp"} {
                puts "trunk route: $name had the antenna diode [$other getName], removed"
                odb::dbInst_destroy $other
                continue
            }
            if {![string match sg13g2_buf_* [[$other getMaster] getName]]} {
                error "trunk route: $name reaches [$other getName], not a buffer"
            }
            lassign [$other getLocation] x y
            lappend row_y $y
            lappend pins $iterm
            # The buffers are not to move under the wire
            $other setPlacementStatus FIRM
        }
        set row_y [lsort -unique $row_y]
        if {[llength $row_y] != 1 || [llength $pins] < 2} {
            error "trunk route: $name has [llength $pins] pins on rows $row_y"
        }
        set height [[[[lindex $pins 0] getInst] getMaster] getHeight]
        set middle [expr {$row_y + $height / 2}]
        set power [trunk_power_shapes [expr {$row_y - $window}] [expr {$row_y + $height + $window}]]

        # Keep clear of the trunk nets drawn before
        # The centre net and the arms' net share the row and overlap along
        # it, so on one track they short (Metal5 at x = 1,560 um in sign-off
        # on the base of a353cb7).
        dict for {layer boxes} $drawn {
            foreach box $boxes {
                dict lappend power $layer $box
            }
        }
        # Tracks of the row and of the rows beside it, nearest its middle
        # first. The blockages beside one net leave no room for the other
        # in the same row, so the second net goes to the next track that
        # is clear, with a Metal4 jog at each pin.
        set candidates {}
        foreach lane $lane_ys {
            if {$lane > $row_y - $window / 2 && $lane < $row_y + $height + $window / 2} {
                lappend candidates [list [expr {abs($lane - $middle)}] $lane]
            }
        }
        set chosen {}
        foreach candidate [lsort -integer -index 0 $candidates] {
            set y [lindex $candidate 1]
            set points {}
            foreach iterm $pins {
                # The widest bar on the track, else the one on the track nearest it
                set best {}
                foreach bar [trunk_pin_bars $iterm] {
                    lassign $bar x1 y1 x2 y2
                    if {$x2 - $x1 < 290} {
                        continue
                    }
                    foreach lane $lane_ys {
                        if {$y1 <= $lane - 105 && $y2 >= $lane + 105} {
                            set key [list [expr {abs($lane - $y)}] [expr {-($x2 - $x1)}]]
                            if {$best eq {} || [lindex $key 0] < [lindex $best 0 0] ||
                                ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
                                set best [list $key [expr {($x1 + $x2) / 2 / 10 * 10}] $lane]
                            }
                        }
                    }
                }
                if {$best eq {}} {
                    set points {}
                    break
                }
                lappend points [list [lindex $best 1] [lindex $best 2] $iterm]
            }
            if {$points eq {}} {
                continue
            }
            set clear 1
            foreach shape [trunk_net_shapes $points $y] {
                set layer [lindex $shape 0]
                if {$layer eq "Metal1" || ![dict exists $power $layer]} {
                    continue
                }
                foreach other [dict get $power $layer] {
                    if {[trunk_box_distance [lrange $shape 1 4] $other] < $clearance} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    break
                }
            }
            if {$clear} {
                set chosen [list $y $points]
                break
            }
        }
        if {$chosen eq {}} {
            error "trunk route: no clear Metal5 track on the row of $name"
        }
        lassign $chosen y points
        set points [lsort -integer -index 0 $points]
        foreach shape [trunk_net_shapes $points $y] {
            dict lappend drawn [lindex $shape 0] [lrange $shape 1 4]
        }
        # Draw it
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set metal5 [$tech findLayer Metal5]
        $encoder newPath $metal5 FIXED
        $encoder addPoint [lindex $points 0 0] $y
        $encoder addPoint [lindex $points end 0] $y
        set half 280
        foreach point $points {
            lassign $point x access
            foreach via [lrange $vias 0 2] {
                $encoder newPath [$via getBottomLayer] FIXED
                $encoder addPoint $x $access
                $encoder addTechVia $via
            }
            $encoder newPath [$tech findLayer Metal4] FIXED
            $encoder addPoint $x $y
            $encoder addTechVia [lindex $vias 3]
            $encoder newPath [$tech findLayer Metal2] FIXED
            $encoder addPoint $x [expr {$access - $half}]
            $encoder addPoint $x [expr {$access + $half}]
            $encoder newPath [$tech findLayer Metal4] FIXED
            $encoder addPoint $x [expr {min($access, $y) - $half}]
            $encoder addPoint $x [expr {max($access, $y) + $half}]
            $encoder newPath [$tech findLayer Metal3] FIXED
            $encoder addPoint [expr {$x - $half}] $access
            $encoder addPoint [expr {$x + $half}] $access
        }
        $encoder end

        # Keep other Metal5 wires away from the wire's long edges
        set x1 [expr {[lindex $points 0 0] - 145}]
        set x2 [expr {[lindex $points end 0] + 145}]
        foreach side {-1 1} {
            set near [expr {$y + $side * (100 + $band_gap)}]
            set far [expr {$near + $side * $band_width}]
            set band [odb::dbObstruction_create $block $metal5 $x1 [expr {min($near, $far)}] $x2 [expr {max($near, $far)}]]
            odb::dbIntProperty_create $band xic_trunk_band 1
            dict lappend drawn Metal5 [list $x1 [expr {min($near, $far)}] $x2 [expr {max($near, $far)}]]
        }
        set length [expr {double([lindex $points end 0] - [lindex $points 0 0]) / $dbu}]
        puts [format "trunk route: %s on Metal5 at y %.3f um, %.1f um, %d pins" $name [expr {double($y) / $dbu}] $length [llength $points]]
        lappend routed [list $name $length]
    }
    if {[llength $routed] < 2} {
        error "trunk route: [llength $routed] trunk nets found, not 2 or more"
    }
    return $routed
}

# Destroy every signal wire but the drawn trunk nets' wires
# The global router's antenna repair writes a wire for each net from its
# global route to check the ratios, and on the final revision it left
# them in the database (86,038 nets), where the detailed router took them
# as initial routing and stopped on 102 pins without an access point
# (DRT-1231). On the base the same repair destroyed every wire, the drawn
# centre net's too.
proc xic_clear_global_wires {label} {
    set block [ord::get_db_block]
    set keep {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_(trunk_[1-9][0-9]*|centre)[0-9]*$} [$inst getName]]} {
            lappend keep [[[$inst findITerm X] getNet] getName]
        }
    }
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $keep} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "$label: wires of $cleared nets destroyed, the drawn wires of [llength $keep] trunk nets kept"
}

# Check that each trunk net still has its drawn wire and nothing else
# Every wire shape must lie within 8 um of the buffers' row, where the
# drawing puts it, and the wire must be no longer than the span of its
# pins with 10 um and the via pads and jogs of each pin.
proc xic_check_trunk_nets {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spacing [[[ord::get_db_tech] findLayer Metal5] getSpacing]
    set checked 0
    set metal5 {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(trunk_[1-9][0-9]*|centre)[0-9]*$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "$label: trunk net [$net getName] has no wire"
        }
        set xs {}
        set row [expr {[[$inst getBBox] yMin] - 8 * $dbu}]
        set top [expr {[[$inst getBBox] yMax] + 8 * $dbu}]
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
        }
        set xs [lsort -integer $xs]
        set span [expr {double([lindex $xs end] - [lindex $xs 0]) / $dbu}]
        set length 0
        set shapes 0
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                incr shapes
                if {[$shape yMin] < $row || [$shape yMax] > $top} {
                    error [format "%s: trunk net %s has a shape at y %.3f to %.3f um, off its row" $label [$net getName] \
                        [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
                }
                if {![$shape isVia]} {
                    incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                    if {[[$shape getTechLayer] getName] eq "Metal5"} {
                        lappend metal5 [list [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                    }
                }
            }
        }
        set length [expr {double($length) / $dbu}]
        set allowed [expr {$span + 10.0 + 12.0 * [llength [$net getITerms]]}]
        if {!$shapes || $length > $allowed} {
            error [format "%s: trunk net %s has %d shapes and %.1f um of wire over a span of %.1f um (at most %.1f um)" $label [$net getName] $shapes $length $span $allowed]
        }
        puts [format "%s: trunk net %s, %d shapes, %.1f um of wire over a span of %.1f um" $label [$net getName] $shapes $length $span]
        incr checked
    }
    if {$checked < 2} {
        error "$label: $checked trunk nets found, not 2 or more"
    }

    # Check that the routing blockages beside the wires are in place
    set bands 0
    foreach obstruction [$block getObstructions] {
        if {[odb::dbIntProperty_find $obstruction xic_trunk_band] ne "NULL"} {
            incr bands
        }
    }
    if {$bands != 2 * $checked} {
        error "$label: $bands Metal5 blockages beside the trunk wires, not [expr {2 * $checked}]"
    }
    puts "$label: $bands Metal5 blockages beside the trunk wires"

    # Check that no two trunk nets come closer than the Metal5 spacing
    foreach first $metal5 {
        foreach second $metal5 {
            lassign $first first_net first_box
            lassign $second second_net second_box
            if {[string compare $first_net $second_net] < 0 && [trunk_box_distance $first_box $second_box] < $spacing} {
                error [format "%s: trunk nets %s and %s meet on Metal5 at x %.3f um, y %.3f um" $label $first_net $second_net \
                    [expr {double(max([lindex $first_box 0], [lindex $second_box 0])) / $dbu}] [expr {double([lindex $second_box 1]) / $dbu}]]
            }
        }
    }
}
