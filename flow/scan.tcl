# Mokpo-XIC scan replacement

source [file join [file dirname [info script]] common.tcl]
xic_read 2_floorplan.odb 0

# Swap every flip-flop for its scan twin
# This must come before the power grid, because scan_replace crashes on a
# database that has one.
scan_replace

# Count plain and scan flip-flops
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
        incr scan
    } elseif {[regexp {^sg13g2_df} $master]} {
        incr plain
    }
}
puts "scan flip-flops $scan, plain flip-flops $plain"
if {$plain > 0} {
    error "$plain flip-flops have no scan twin"
}

# Connect the scan enables
# The scan data inputs stay open here and are stitched into chains after
# global placement, when the flip-flops have their places.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable
    incr enabled
}
puts "scan: $enabled scan enables on scan_en"

xic_write 2_scan
