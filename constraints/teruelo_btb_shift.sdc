# Teruelo-BTB top level, scan shift mode (ps, fF)

# Clocks
# The tester drives both clock pins at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Between the clocks
# No chain mixes the clocks, and the two trees differ by over 100 ps of
# insertion delay, so the functional crossings into the synchronizers and the
# ring node's handshake registers are bounded to one period, as in the bank.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring to core crossing gets the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between the two clocks has no meaning in shift, since the tester does not align them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same, from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]

# The tester holds scan_en high and both resets inactive for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# The bank ties lookup_resp_target[0] low, since targets are halfword
# aligned, and its timing view has no arc for that pin.
set_case_analysis 0 [get_pins {u_bank*/lookup_resp_target[0]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
set scan_core_in {}
set scan_core_out {}
set scan_ring_in {}
set scan_ring_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain % 4 == 3} {
        lappend scan_ring_in "scan_in\[$chain\]"
        lappend scan_ring_out "scan_out\[$chain\]"
    } else {
        lappend scan_core_in "scan_in\[$chain\]"
        lappend scan_core_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_outside -max 4000 [get_ports $scan_core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $scan_core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_core_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports $scan_ring_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $scan_ring_in]
set_output_delay {*}$ring_outside -max 4000 [get_ports $scan_ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $scan_ring_out]

# Core ports
set core_inputs [get_ports {lookup_valid lookup_pc[*] miss_* pf_ready fill_valid fill_tag[*] fill_data[*] fill_bitmap[*] scan_en core_rst_n}]
set core_outputs [get_ports {lookup_resp_* pf_valid pf_pline[*] pf_tag[*] fill_credit}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
