# Mokpo-XIC: the trunk route check on a layout and on two damaged copies
#
# The flow's check of the trunk's row nets (flow/trunk_route.tcl) must pass
# on the layout as built, and fail on a copy whose trunk net has a leg off
# its row and on one whose trunk net has lost its wire. The damaged copies
# live in this session only. Prints one PASS or FAIL line per case and
# exits non-zero unless all three cases end as expected.

source [file join [file dirname [info script]] .. flow trunk_route.tcl]
source [file join [file dirname [info script]] .. tests faults trunk_leg.tcl]
read_db $::env(XIC_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc trunk_case {name expect_pass} {
    set failed [catch {xic_check_trunk_nets $name} message]
    puts "$name: [expr {$failed ? "check failed: $message" : "check passed"}]"
    if {$failed != !$expect_pass} {
        puts "UNEXPECTED  $name"
        return 0
    }
    puts "AS EXPECTED  $name"
    return 1
}

set expected [trunk_case layout 1]

# The centre buffer's net, with a 20 um Metal4 leg appended off its row
set net [trunk_leg $block]
incr expected [trunk_case leg_off_row 0]

# The same net without its wire
odb::dbWire_destroy [$net getWire]
incr expected [trunk_case wire_removed 0]

puts "trunk route check: $expected of 3 cases as expected"
if {$expected != 3} {
    exit 1
}
