# Core utilization

# Use the specification's definition: standard cells and SRAMs over the
# core area, with filler and decap cells left out.
# The outline holds the scan netlist at 51%. Placement adds a tie cell on
# every scan data input (about 1.8 points until the chains are stitched)
# and 3 to 5 points of repair buffers, so the placed and the routed design
# must lie between 50.5%, which allows for rounding the outline to whole
# rows and sites, and 60%.
set utilization_target 51.0
set utilization_lowest 50.5
set utilization_highest 60.0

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
