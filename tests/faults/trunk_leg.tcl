# Deliberate test bug: a trunk net that leaves its row
#
# Sourced by scripts/trunk_bad_inputs.tcl for the proc alone; run with
# XIC_FAULT_ODB set, it damages that database in place.

# Append a 20 um Metal4 leg below the centre buffer's output pin and
# return the net's name
proc trunk_leg {block} {
    set centre {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_centre[0-9]*$} [$inst getName]]} {
            set centre $inst
        }
    }
    if {$centre eq {}} {
        error "no centre buffer"
    }
    set net [[$centre findITerm X] getNet]
    if {[$net getWire] eq "NULL"} {
        error "[$net getName] has no wire"
    }
    set box [[$centre findITerm X] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [[ord::get_db_tech] findLayer Metal4] FIXED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y - 20 * [$block getDbUnitsPerMicron]}]
    $encoder end
    return $net
}

if {[info exists ::env(XIC_FAULT_ODB)]} {
    set odb $::env(XIC_FAULT_ODB)
    read_db $odb
    set net [trunk_leg [ord::get_db_block]]
    puts "[$net getName] given a 20 um Metal4 leg off its row in $odb"
    write_db $odb
}
