# Mokpo-XIC power grid

source [file join [file dirname [info script]] common.tcl]
xic_read 2_pins.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y1 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Supply connections
# VDDARRAY! of the SRAMs is the array supply and shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 pitch and offset
# The stripes run parallel to the Metal1 rails, so each one is centred
# between two rails, where it blocks none of the rails' vias. A VDD stripe
# must also cross each tap SRAM's VDDARRAY! band, which is only 18.9 um
# tall, so the offset is taken from the lower tap SRAM's band.
set metal5_width 2.0
set metal5_pitch [expr {8 * $row_height}]
set lower_tap {}
foreach inst [xic_macros RM_IHPSG13_1P_64x64_c2_bm_bist] {
    if {[$inst getOrient] eq "R0"} {
        set lower_tap $inst
        break
    }
}
set tap_top [expr {double([[$lower_tap getBBox] yMax]) / $dbu}]
set band_row [expr {round(($tap_top - 18.9 / 2.0 - $core_y1) / $row_height - 0.5) % 8}]
set metal5_offset [expr {($band_row + 0.5) * $row_height}]
puts [format "Metal5 stripes every %.2f um from %.2f um" $metal5_pitch $metal5_offset]

# Standard cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 mesh across the whole width
# pdngen looks for the followpins' vias on the first strap layer above
# them and fails on parallel Metal5 (PDN-0179), so the mesh is a grid of
# its own on the same TopMetal1 stripes.
define_pdn_grid -name mesh_grid -voltage_domains CORE
add_pdn_stripe -grid mesh_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset $metal5_offset -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] -starts_with POWER
add_pdn_stripe -grid mesh_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid mesh_grid -layers {Metal5 TopMetal1}

# SRAM grid
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen

# Check both nets and every supply pin
# Standard cells are not placed yet, so only the macros and straps are
# checked here. The placement stage checks the whole grid again.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set unconnected {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
puts "unconnected supply pins: [llength $unconnected]"
if {[llength $unconnected]} {
    error "supply pins without a net: [lrange $unconnected 0 9]"
}

xic_write 2_pdn
