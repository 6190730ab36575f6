# Mokpo-XIC channel blockages

source [file join [file dirname [info script]] common.tcl]
xic_read 2_pdn.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spine extent and the tap SRAM columns
set spine_y1 1e12
set spine_y2 0
set edges {}
foreach inst [xic_macros RM_IHPSG13_1P_64x64_c2_bm_bist] {
    set box [$inst getBBox]
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    set spine_y2 [expr {max($spine_y2, [$box yMax])}]
    lappend edges [list [$box xMin] [$box xMax]]
}
set edges [lsort -unique -integer -index 0 $edges]
set halo [expr {round($macro_halo * $dbu)}]
set channel_y1 [expr {$spine_y1 - $halo}]
set channel_y2 [expr {$spine_y2 + $halo}]

# Soft blockages over the channels
# Every vertical connection between the bands passes these channels, so
# global placement keeps logic out of them and only repair buffers land there.
set channel_x1 [$core xMin]
foreach pair [concat $edges [list [list [$core xMax] [$core xMax]]]] {
    set channel_x2 [expr {[lindex $pair 0] - $halo}]
    if {[lindex $pair 0] == [$core xMax]} {
        set channel_x2 [$core xMax]
    }
    set blockage [odb::dbBlockage_create $block $channel_x1 $channel_y1 $channel_x2 $channel_y2]
    $blockage setSoft
    puts [format "soft blockage (%.2f, %.2f) to (%.2f, %.2f)" [expr {double($channel_x1) / $dbu}] \
        [expr {double($channel_y1) / $dbu}] [expr {double($channel_x2) / $dbu}] [expr {double($channel_y2) / $dbu}]]
    set channel_x1 [expr {[lindex $pair 1] + $halo}]
}

xic_write 2_blockages
