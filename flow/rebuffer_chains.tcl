# Mokpo-XIC rebuffer chain removal

# Remove the rebuffer chains
# repair_timing strings single-load buffers on side paths and then stops
# on them. Every sg13g2_buf_1 rebuffer that drives or is driven by another
# one is taken out. remove_buffers with an empty list would strip every
# buffer, so it runs only on a non-empty one.
set chained {}
foreach inst [get_cells rebuffer*] {
    if {[get_property $inst ref_name] ne "sg13g2_buf_1"} {
        continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set neighbours [concat [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] \
        [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]]
    foreach other $neighbours {
        if {[string match rebuffer* [get_full_name $other]] && [get_property $other ref_name] eq "sg13g2_buf_1"} {
            lappend chained [get_full_name $inst]
            break
        }
    }
}
puts "rebuffer chains: [llength $chained] buffers removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

# Repair setup again by sizing alone
repair_timing -setup -skip_buffering -verbose
