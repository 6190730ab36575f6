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

xic_write 2_scan
