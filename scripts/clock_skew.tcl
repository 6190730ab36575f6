# clk_core skew

source [file join [file dirname [info script]] timing_corner.tcl]

set clock_name clk_core
set skew_limit 0.6

# Collect the sinks
# all_registers gives flip-flops, latches and the SRAMs, whose Liberty
# models them as registers, and leaves out the clock gates. The registers
# behind a gate are sinks.
set arrival [dict create]
set kinds [dict create]
set gated 0
set deepest 0
foreach pin [all_registers -clock_pins] {
    set found [clock_arrival $pin $clock_name]
    if {$found eq {}} continue
    lassign $found time behind_gate levels
    dict set arrival [get_full_name $pin] $time
    incr gated $behind_gate
    set deepest [expr {max($deepest, $levels)}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match {RM_IHPSG13_1P_*} $cell]} {
        dict incr kinds "SRAM clock pins"
    } elseif {[string match {sg13g2_dl*} $cell]} {
        dict incr kinds latches
    } else {
        dict incr kinds flip-flops
    }
}
set sink_count [dict size $arrival]
puts "corner $corner: $sink_count $clock_name sinks ([join [lmap {kind count} $kinds {expr {"$count $kind"}}] {, }]), $gated of them behind clock gates"

# Check that a tree drives the sinks
report_result [expr {$deepest > 0}] "clock tree: up to $deepest buffers and inverters between the clock pin and a sink"

# Find the earliest and latest sinks
if {$sink_count == 0} {
    report_result 0 "skew: no $clock_name sink found"
} else {
    set ordered [lsort -real -stride 2 -index 1 $arrival]
    lassign [lrange $ordered 0 1] earliest_pin earliest
    lassign [lrange $ordered end-1 end] latest_pin latest
    set spread [expr {$latest - $earliest}]
    puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
    puts [format "latest   %.3f ns at %s" $latest $latest_pin]
    report_result [expr {$spread <= $skew_limit}] \
        [format "skew: %.3f ns over %d sinks at the %s corner, limit %.2f ns, parasitics %s" \
            $spread $sink_count $corner $skew_limit $parasitics]
}

puts "$failures checks failed at the $corner corner"
if {$failures} {
    exit 1
}
