# teruelo_bank, scan shift mode (ps, fF)

# Both clock pins run at 100 MHz from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Between the clocks
# No chain mixes the clocks, and the tester does not align them. Functional
# crossings keep a one-period bound here too.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring to core crossing gets the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same, from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM view is typical only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test
# Shift is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core reset inactive while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
# The ring reset is held inactive as well.
set_case_analysis 1 [get_ports ring_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival core_clk]
set ring_timing [at_mean_arrival ring_clk]

# Ports
# Every port is given 4 ns of the 10 ns shift period on each side. Ring
# ports and chain 3 belong to ring_clk, all others to core_clk.
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[3]}]
set core_inputs [get_ports {core_rst_n lookup_valid lookup_pc[*] insert_valid insert_vline[*] insert_bitmap[*] insert_data[*] scan_en scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {lookup_resp_valid lookup_resp_hit lookup_resp_type[*] lookup_resp_offset[*] lookup_resp_target[*] insert_credit scan_out[0] scan_out[1] scan_out[2]}]

set_input_delay {*}$core_timing -max 4000 $core_inputs
set_input_delay {*}$core_timing -min 0 $core_inputs
set_output_delay {*}$core_timing -max 4000 $core_outputs
set_output_delay {*}$core_timing -min 0 $core_outputs

set_input_delay {*}$ring_timing -max 4000 $ring_inputs
set_input_delay {*}$ring_timing -min 0 $ring_inputs
set_output_delay {*}$ring_timing -max 4000 $ring_outputs
set_output_delay {*}$ring_timing -min 0 $ring_outputs
