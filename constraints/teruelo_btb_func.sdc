# Teruelo-BTB top level, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 869.5 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]

# Scan shift is off in functional mode, so every scan mux and clock gate test enable selects its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Fetch lookup, west edge
set lookup_inputs [get_ports {lookup_valid lookup_pc[*]}]
set lookup_outputs [get_ports {lookup_resp_*}]
set_input_delay {*}$core_outside -max 350 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 350 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# Miss notification, west edge
set miss_inputs [get_ports {miss_valid miss_vline[*] miss_pframe[*]}]
set_input_delay {*}$core_outside -max 390 $miss_inputs
set_input_delay {*}$core_outside -min 0 $miss_inputs

# Prefetch request, south edge
set_input_delay {*}$core_outside -max 480 [get_ports pf_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pf_ready]
set_output_delay {*}$core_outside -max 480 [get_ports {pf_valid pf_pline[*] pf_tag[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pf_valid pf_pline[*] pf_tag[*]}]

# L2 fill, south edge
set fill_inputs [get_ports {fill_valid fill_tag[*] fill_data[*] fill_bitmap[*]}]
set_input_delay {*}$core_outside -max 480 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 480 [get_ports fill_credit]
set_output_delay {*}$core_outside -min 0 [get_ports fill_credit]

# Ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, north edge
# Chain 3 of each group of four runs on ring_clk and the others on core_clk.
# The ports carry nothing while scan_en is 0, and get a short budget of
# 100 ps here against their chain's clock.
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
set_input_delay {*}$core_outside -max 100 [get_ports $scan_core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core_outside -max 100 [get_ports $scan_core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_core_out]
set_input_delay {*}$ring_outside -max 100 [get_ports $scan_ring_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $scan_ring_in]
set_output_delay {*}$ring_outside -max 100 [get_ports $scan_ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $scan_ring_out]

# Bank return
# The bank ties lookup_resp_target[0] low, since targets are halfword
# aligned, and its timing view has no arc for that pin. Holding it at 0
# keeps the return registers' bit 0 from showing as unclocked.
set_case_analysis 0 [get_pins {u_bank*/lookup_resp_target[0]}]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# Both resets are asynchronous and enter through two-flop synchronizers. Their wires are bounded to one
# core_clk period, and the hold check is dropped because a synchronizer takes any arrival.
set_max_delay 869.5 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# The ring nodes move data under a request and acknowledge handshake, so the data is steady for at
# least two cycles of the receiving clock before it is used. Each crossing wire is bounded to one
# core_clk period instead of being timed between the unrelated edges, and has no hold check.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
