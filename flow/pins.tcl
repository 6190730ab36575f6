# Mokpo-XIC pin placement

source [file join [file dirname [info script]] common.tcl]
xic_read 2_macros.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set die_x1 [expr {double([$die xMin]) / $dbu}]
set die_y1 [expr {double([$die yMin]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]
set track_x 0.48
set track_y 0.42

# Ports of a bus or scalar, in bit order
proc bus_ports {names} {
    set ports {}
    foreach name $names {
        set bits {}
        foreach term [[ord::get_db_block] getBTerms] {
            set term_name [$term getName]
            if {$term_name eq $name} {
                lappend bits [list -1 $term_name]
            } elseif {[string match "$name\\\[*\\\]" $term_name]} {
                regexp {\[([0-9]+)\]$} $term_name -> bit
                lappend bits [list $bit $term_name]
            }
        }
        if {![llength $bits]} {
            error "no port named $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

# Place a row of pins centred on a point of an edge, one every few tracks
proc place_row {edge names centre tracks} {
    global track_x track_y die_y1 die_y2 die_x1
    set ports [bus_ports $names]
    if {$edge eq "west"} {
        set pitch [expr {$tracks * $track_y}]
    } else {
        set pitch [expr {$tracks * $track_x}]
    }
    set first [expr {$centre - ($pitch * ([llength $ports] - 1)) / 2.0}]
    set index 0
    foreach port $ports {
        set offset [expr {$first + $index * $pitch}]
        switch $edge {
            north {
                set x [expr {round($offset / $track_x) * $track_x}]
                place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$die_y2 - 0.5}]] \
                    -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
            }
            south {
                set x [expr {round($offset / $track_x) * $track_x}]
                place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$die_y1 + 0.5}]] \
                    -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
            }
            west {
                set y [expr {round($offset / $track_y) * $track_y}]
                place_pin -pin_name $port -layer Metal3 -location [list [expr {$die_x1 + 0.5}] $y] \
                    -pin_size {1.0 0.2} -force_to_die_boundary -placed_status
            }
        }
        incr index
    }
    return [llength $ports]
}

# Demodulator inputs
# Each link's pins sit above the input channel west of its alignment SRAM.
set sixth [expr {$core_width / 6.0}]
set channel_centre [expr {([xic_input_channel] - $macro_halo) / 2.0}]
for {set link 0} {$link < 6} {incr link} {
    set centre [expr {$core_x1 + $link * $sixth + $channel_centre}]
    set count [place_row north [list dmd${link}_valid dmd${link}_i dmd${link}_q dmd${link}_tag] $centre 6]
    puts "dmd$link: $count pins on the north edge at x = [format %.1f $centre]"
}

# Decoder outputs
# Column p carries lane 2p's outputs in its west half, over the channel
# that brings them down from the upper band, and lane 2p+1's in its east half.
set column [expr {$core_width / 3.0}]
set tap_width [expr {double([[[lindex [xic_macros RM_IHPSG13_1P_64x64_c2_bm_bist] 0] getMaster] getWidth]) / $dbu}]
set end_channel [expr {($column - $tap_width) / 2.0}]
for {set link 0} {$link < 6} {incr link} {
    set pair [expr {$link / 2}]
    if {$link % 2 == 0} {
        set centre [expr {$core_x1 + $pair * $column + ($end_channel - $macro_halo) / 2.0}]
    } else {
        set centre [expr {$core_x1 + $pair * $column + 0.75 * $column}]
    }
    set count [place_row south [list dcd${link}_valid dcd${link}_i dcd${link}_q dcd${link}_sym dcd${link}_tag] $centre 6]
    puts "dcd$link: $count pins on the south edge at x = [format %.1f $centre]"
}

# West edge
# The clocks and resets enter at the spine's centre line, the register port
# faces the upper band and the test pins the lower band.
set taps [xic_macros RM_IHPSG13_1P_64x64_c2_bm_bist]
set spine_y1 1e9
set spine_y2 0
foreach inst $taps {
    set box [$inst getBBox]
    set spine_y1 [expr {min($spine_y1, double([$box yMin]) / $dbu)}]
    set spine_y2 [expr {max($spine_y2, double([$box yMax]) / $dbu)}]
}
set spine_centre [expr {($spine_y1 + $spine_y2) / 2.0}]
set strip_box [[lindex [xic_macros RM_IHPSG13_1P_256x32_c2_bm_bist] 0] getBBox]
set strip_y1 [expr {double([$strip_box yMin]) / $dbu}]
set upper_band [expr {($spine_y2 + $strip_y1) / 2.0}]
set lower_band [expr {($core_y1 + $spine_y1) / 2.0}]
place_row west {rst_cfg_n clk_cfg clk_core rst_core_n} $spine_centre 12
place_row west {cfg_rdata cfg_ack cfg_wdata cfg_addr cfg_we cfg_req} $upper_band 6
place_row west {scan_out scan_in scan_en test_mode} $lower_band 6

# Check that every port is placed
set loose {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$term getName]
    }
}
if {[llength $loose]} {
    error "ports left unplaced: $loose"
}
puts "placed [llength [$block getBTerms]] pins"

xic_write 2_pins
