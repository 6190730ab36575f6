# Mokpo-XIC constraints shared by every mode

# Return the registers whose names match any of the patterns, and stop on
# a pattern that matches none
proc xic_registers {patterns} {
    set registers [all_registers -cells]
    set found {}
    foreach pattern $patterns {
        set matched 0
        foreach register $registers {
            if {[string match $pattern [get_full_name $register]]} {
                lappend found $register
                incr matched
            }
        }
        if {$matched == 0} {
            error "no register matches $pattern"
        }
    }
    return $found
}

# Derate every cell and net by 5% on both sides
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# The load is in the library's unit, pF, so this is 10 fF.
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Demodulator inputs
set demodulator_inputs [get_ports {dmd*_valid dmd*_i[*] dmd*_q[*] dmd*_tag[*]}]
set_input_delay {*}$core_clock -max 3.0 $demodulator_inputs
set_input_delay {*}$core_clock -min 0.0 $demodulator_inputs

# Decoder outputs
set decoder_outputs [get_ports {dcd*_valid dcd*_i[*] dcd*_q[*] dcd*_sym[*] dcd*_tag[*]}]
set_output_delay {*}$core_clock -max 3.4 $decoder_outputs
set_output_delay {*}$core_clock -min 0.0 $decoder_outputs

# Register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_clock -max 10.0 $register_inputs
set_input_delay {*}$cfg_clock -min 0.0 $register_inputs
set_output_delay {*}$cfg_clock -max 10.0 $register_outputs
set_output_delay {*}$cfg_clock -min 0.0 $register_outputs

# Scan ports
set_input_delay {*}$core_clock -max $scan_input_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
# The resets are asserted asynchronously and released through their own
# synchronizers, so the pins have a bound on their delay and no budget.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
# A reset edge has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# Register port crossings
set request_level [xic_registers {*cfg_req_level*}]
set held_request [xic_registers {*cfg_hold_we* *cfg_hold_addr* *cfg_hold_wdata*}]
set acknowledge_levels [xic_registers {*core_ack_level* *core_ready*}]
set held_read_data [xic_registers {*core_rdata*}]
# The levels enter two-stage synchronizers, and the handshake holds the
# request fields and read data across the capturing edges, so a hold check
# against the other clock means nothing. This holds in test too, where one
# tester source drives both clocks but their trees differ by several ns, so
# capture through these paths is not deterministic and scan patterns must
# take the synchronizer and held registers as unknown after capture.
set_false_path -hold -from [concat $request_level $held_request] -to [get_clocks clk_core]
set_false_path -hold -from [concat $acknowledge_levels $held_read_data] -to [get_clocks clk_cfg]
