# Core utilization

# Use the specification's definition: standard cells and SRAMs over the
# core area, with filler and decap cells left out.
# The requirements (Targets) set the outline from the base netlist at
# 51%, and the final drop brings it to about 55% in the same outline.
# XIC_REVISION names the revision (base or final). The scan netlist must
# lie within 2 points of the revision's target: the base outline was sized
# at RTL freeze, and the design-review fixes since then add to the netlist.
# Placement adds a tie cell on every scan data input (about 1.8 points
# until the chains are stitched) and 3 to 5 points of repair buffers, so
# the placed and the routed design may lie up to 9 points above the
# target, and not below the lowest figure that the netlist may have.
set utilization_revision base
if {[info exists ::env(XIC_REVISION)] && $::env(XIC_REVISION) ne ""} {
    set utilization_revision $::env(XIC_REVISION)
}
switch -- $utilization_revision {
    base {set utilization_target 51.0}
    final {set utilization_target 55.0}
    default {error "XIC_REVISION is '$utilization_revision', not base or final"}
}
set utilization_netlist_tolerance 2.0
set utilization_lowest [expr {$utilization_target - $utilization_netlist_tolerance}]
set utilization_highest [expr {$utilization_target + 9.0}]

proc xic_utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0.0} {
        error "the database has no core area"
    }
    return [dict create cells $cells macros $macros core $core_area \
        percent [expr {100.0 * ($cells + $macros) / $core_area}]]
}
