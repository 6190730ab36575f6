# Outline and utilization check

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] utilization.tcl]
set odb [file join [file dirname [info script]] .. build/flow/results/6_final.odb]
if {[info exists ::env(XIC_CHECK_ODB)]} {
    set odb $::env(XIC_CHECK_ODB)
}
if {![file exists $odb]} {
    error "database $odb not found"
}
puts "checking $odb"
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-12s %s" $item $detail]
    } else {
        puts [format "FAIL  %-12s %s" $item $detail]
        incr failures
    }
}

# Compare die and core with the frozen outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width_found [expr {double([$core dx]) / $dbu}]
set core_height_found [expr {double([$core dy]) / $dbu}]
set die_width_found [expr {double([$die dx]) / $dbu}]
set die_height_found [expr {double([$die dy]) / $dbu}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set step [expr {1.0 / $dbu}]
result core [expr {abs($core_width_found - $core_width) < $step && abs($core_height_found - $core_height) < $step}] \
    [format "%.2f by %.2f um, outline %.2f by %.2f um" $core_width_found $core_height_found $core_width $core_height]
result die [expr {abs($die_width_found - $die_width) < $step && abs($die_height_found - $die_height) < $step}] \
    [format "%.2f by %.2f um, outline %.2f by %.2f um" $die_width_found $die_height_found $die_width $die_height]

# Check the aspect ratio
# The core is rounded to whole rows, so its ratio may differ from 4 by
# what one row changes.
set aspect [expr {$core_width_found / $core_height_found}]
set tolerance [expr {4.0 * $row_height / $core_height}]
result aspect [expr {abs($aspect - 4.0) <= $tolerance}] \
    [format "core %.3f to 1, die %.3f to 1, 4 to 1 within %.3f" $aspect [expr {$die_width_found / $die_height_found}] $tolerance]

# Measure the scan netlist's utilization at the outline
# The scan-replaced database of the same revision holds the netlist before
# placement adds ties and the repairs add buffers.
if {![info exists ::env(XIC_CHECK_SCAN_ODB)] || $::env(XIC_CHECK_SCAN_ODB) eq ""} {
    error "XIC_CHECK_SCAN_ODB names no scan-replaced database"
}
set scan_odb $::env(XIC_CHECK_SCAN_ODB)
if {![file exists $scan_odb]} {
    error "scan-replaced database $scan_odb not found"
}
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_odb
set scan_area [xic_utilization [[$scan_db getChip] getBlock]]
set scan_utilization [dict get $scan_area percent]
result netlist [expr {abs($scan_utilization - $utilization_target) <= $utilization_netlist_tolerance}] \
    [format "%s scan netlist %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.0f%% within %.1f points" \
        $utilization_revision $scan_utilization [dict get $scan_area cells] [dict get $scan_area macros] \
        [dict get $scan_area core] $utilization_target $utilization_netlist_tolerance]

# Measure the utilization
set area [xic_utilization $block]
set utilization [dict get $area percent]
result utilization [expr {$utilization >= $utilization_lowest && $utilization <= $utilization_highest}] \
    [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), %s target %.0f%%, allowed %.1f to %.1f%%" \
        $utilization [dict get $area cells] [dict get $area macros] [dict get $area core] \
        $utilization_revision $utilization_target $utilization_lowest $utilization_highest]

puts "$failures checks failed"
if {$failures} {
    exit 1
}
