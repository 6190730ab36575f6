# Outline from the scan-replaced netlist

source [file join [file dirname [info script]] .. flow common.tcl]
xic_read 2_scan.odb 0

# Sum the cell and SRAM areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts [format "standard cells %d, %.0f um2; SRAM %.0f um2" $cells $cell_area $sram_area]

# Size the core at 51% and 4:1 on whole rows and sites
set utilization 0.51
set needed [expr {($cell_area + $sram_area) / $utilization}]
set rows [expr {round(sqrt($needed / 4.0) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($needed / $height / $site_width)}]
set width [expr {$sites * $site_width}]
puts [format "core needed %.0f um2: %d rows by %d sites, %.2f x %.2f um, %.1f%%, aspect %.3f" \
    $needed $rows $sites $width $height [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}] [expr {$width / $height}]]
puts [format "die %.2f x %.2f um" [expr {$width + 2 * $core_margin_x}] [expr {$height + 2 * $core_margin_y}]]

# Compare with the outline of the flow
if {$rows == $core_rows && $sites == $core_sites} {
    puts "outline: flow/common.tcl holds this outline"
} else {
    puts "outline: flow/common.tcl holds $core_rows rows by $core_sites sites, the netlist gives $rows by $sites"
}
