# SRAM clock order

source [file join [file dirname [info script]] timing_corner.tcl]

set clock_name clk_core

# Check each SRAM against its drivers
# Trace every data and control input of each SRAM back to the registers
# that launch it. The SRAM clock must arrive no later than each of them.
set sram_count 0
foreach inst [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
        [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]] {
    incr sram_count
    set name [get_full_name $inst]
    set own [clock_arrival [get_pins $name/A_CLK] $clock_name]
    if {$own eq {}} {
        report_result 0 "SRAM order: $name has no $clock_name arrival at A_CLK"
        continue
    }
    set own [lindex $own 0]
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![string match {*_CLK} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set drivers 0
    set worst 1e9
    set worst_pin ""
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set found [clock_arrival $start $clock_name]
        if {$found eq {}} continue
        incr drivers
        set margin [expr {[lindex $found 0] - $own}]
        if {$margin < $worst} {
            set worst $margin
            set worst_pin [get_full_name $start]
        }
    }
    if {$drivers == 0} {
        report_result 0 "SRAM order: no register drives the inputs of $name"
        continue
    }
    report_result [expr {$worst >= 0.0}] [format "SRAM order: %s clocked at %.3f ns, %d driving registers, worst margin %+.3f ns to %s" \
        $name $own $drivers $worst $worst_pin]
}
if {$sram_count == 0} {
    report_result 0 "SRAM order: no SRAM found"
}

puts "$failures checks failed at the $corner corner, parasitics $parasitics"
if {$failures} {
    exit 1
}
