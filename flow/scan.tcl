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

# Connect the scan enables and tie the scan data low
# scan_replace leaves both pins open. The chains are not stitched in this
# revision, because the stock stitching mixes clk_cfg and clk_core flip-flops
# without a lockup latch, so every scan data input gets its own tie cell
# until the chains are built.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set scan_data [odb::dbNet_create $block scan_data_low]
[$tie findITerm L_LO] connect $scan_data
set tied 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $scan_data
    incr tied
}
set library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $library/sg13g2_tielo/L_LO
puts "scan: $tied scan enables on scan_en, scan data tied low, chains not stitched"

xic_write 2_scan
