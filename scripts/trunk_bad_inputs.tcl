# Mokpo-XIC: the trunk route check on a layout and on two damaged copies
#
# The flow's check of the trunk's row nets (flow/trunk_route.tcl) must pass
# on the layout as built, and fail on a copy whose two trunk nets meet on
# Metal5, on one whose trunk net has a leg off its row and on one whose
# trunk net has lost its wire. The damaged copies live in this session
# only. Prints one line per case and exits non-zero unless all four cases
# end as expected.

source [file join [file dirname [info script]] .. flow trunk_route.tcl]
source [file join [file dirname [info script]] .. tests faults trunk_leg.tcl]
read_db $::env(XIC_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc trunk_case {name expect_pass {reason ""}} {
    set failed [catch {xic_check_trunk_nets $name} message]
    puts "$name: [expr {$failed ? "check failed: $message" : "check passed"}]"
    if {$failed != !$expect_pass || ($failed && ![string match *$reason* $message])} {
        puts "UNEXPECTED  $name"
        return 0
    }
    puts "AS EXPECTED  $name"
    return 1
}

set expected [trunk_case layout 1]

# The centre buffer's net, with a 10 um Metal5 piece on the track of the
# net that feeds the centre buffer, beside that buffer's input
foreach inst [$block getInsts] {
    if {[regexp {^clock_centre[0-9]*$} [$inst getName]]} {
        set centre $inst
    }
}
set feed [[$centre findITerm A] getNet]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$iterator begin [$feed getWire]
while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} {
            set track [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set end [$shape xMax]
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set encoder [odb::dbWireEncoder]
$encoder append [[[$centre findITerm X] getNet] getWire]
$encoder newPath [$tech findLayer Metal5] FIXED
$encoder addPoint [expr {$end - 20 * $dbu}] $track
$encoder addPoint [expr {$end - 10 * $dbu}] $track
$encoder end
incr expected [trunk_case overlap 0 "meet on Metal5"]

# The same net, with a 20 um Metal4 leg appended off its row
set net [trunk_leg $block]
incr expected [trunk_case leg_off_row 0]

# The same net without its wire
odb::dbWire_destroy [$net getWire]
incr expected [trunk_case wire_removed 0]

puts "trunk route check: $expected of 4 cases as expected"
if {$expected != 4} {
    exit 1
}
