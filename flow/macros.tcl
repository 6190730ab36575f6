# Mokpo-XIC macro placement

source [file join [file dirname [info script]] common.tcl]
xic_read 2_scan.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# Place one macro on the site grid in x and the manufacturing grid in y
proc place_sram {inst x y orientation} {
    global core_x1 site_width dbu
    set sites [expr {round(($x - $core_x1) / $site_width)}]
    set x [expr {$core_x1 + $sites * $site_width}]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set x_dbu [expr {round($x * $dbu / $grid) * $grid}]
    set y_dbu [expr {round($y * $dbu / $grid) * $grid}]
    $inst setOrient $orientation
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-32s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Alignment buffers
# Link l takes the l-th sixth of the width, with its input channel on the
# west side and the SRAM flush with the north edge, pins facing south.
set buffers [xic_macros RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $buffers] != 6} {
    error "expected 6 alignment SRAMs, found [llength $buffers]"
}
set sixth [expr {$core_width / 6.0}]
set input_channel [xic_input_channel]
puts [format "alignment SRAMs: input channels of %.2f um" $input_channel]
foreach inst $buffers {
    set link [xic_link $inst {u_align([0-5])}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    place_sram $inst [expr {$core_x1 + $link * $sixth + $input_channel}] [expr {$core_y2 - $height}] R0
}

# Tap memories in the spine
# Column p holds lane 2p's SRAM above the centre line (MX, pins north) and
# lane 2p+1's below it (R0, pins south), the pair centred in the column.
set taps [xic_macros RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $taps] != 6} {
    error "expected 6 tap SRAMs, found [llength $taps]"
}
set column [expr {$core_width / 3.0}]
set tap_master [[lindex $taps 0] getMaster]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]
set tap_height [expr {double([$tap_master getHeight]) / $dbu}]
set strip_height [expr {double([[[lindex $buffers 0] getMaster] getHeight]) / $dbu}]

# Centre the spine between the south edge and the alignment strip, on a row
set spine_rows [expr {int(ceil($tap_height / $row_height))}]
set below_rows [expr {round((($core_height - $strip_height) / 2.0 - $spine_rows * $row_height) / $row_height)}]
set lower_y [expr {$core_y1 + $below_rows * $row_height}]
set upper_y [expr {$lower_y + $spine_rows * $row_height}]
foreach inst $taps {
    set lane [xic_link $inst {u_lane([0-5])}]
    set pair [expr {$lane / 2}]
    set x [expr {$core_x1 + $pair * $column + ($column - $tap_width) / 2.0}]
    if {$lane % 2 == 0} {
        place_sram $inst $x $upper_y MX
    } else {
        place_sram $inst $x $lower_y R0
    }
}

# Check the macros against each other and the core
set macros [concat $buffers $taps]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Remove the rows under the macros and their keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "rows left: [llength [$block getRows]]"

xic_write 2_macros
