# teruelo_bank, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 869.5 [get_ports core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Between the clocks
# The ring node and the core registers meet only through synchronizers and
# handshake-held data, and the clocks share no edge. We bound the core to
# ring crossing by one core period, which keeps its wires short.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring to core crossing gets the same bound.
set_max_delay 869.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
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
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival core_clk]
set ring_timing [at_mean_arrival ring_clk]

# Fetch lookup
# The request leaves the top's west-edge register, is steered at the hub and
# travels about 300 um, which takes 500 ps. The bank keeps 343 ps for its
# input register. The response goes the same way back to the west edge.
set lookup_inputs [get_ports {lookup_valid lookup_pc[*]}]
set lookup_outputs [get_ports {lookup_resp_valid lookup_resp_hit lookup_resp_type[*] lookup_resp_offset[*] lookup_resp_target[*]}]
set_input_delay {*}$core_timing -max 500 $lookup_inputs
set_input_delay {*}$core_timing -min 0 $lookup_inputs
set_output_delay {*}$core_timing -max 500 $lookup_outputs
set_output_delay {*}$core_timing -min 0 $lookup_outputs

# Insert bus and credit
# The dispatch register and the credit counter stand in the channel just in
# front of the pins, so 200 ps covers clock to output and a short wire.
set insert_inputs [get_ports {insert_valid insert_vline[*] insert_bitmap[*] insert_data[*]}]
set_input_delay {*}$core_timing -max 200 $insert_inputs
set_input_delay {*}$core_timing -min 0 $insert_inputs
set_output_delay {*}$core_timing -max 200 [get_ports insert_credit]
set_output_delay {*}$core_timing -min 0 [get_ports insert_credit]

# Resets
# The top's last reset stage sits at the hub, as the lookup select does.
set_input_delay {*}$core_timing -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_timing -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_timing -max 2000 [get_ports ring_rst_n]
set_input_delay {*}$ring_timing -min 0 [get_ports ring_rst_n]

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_timing -max 2000 $ring_inputs
set_input_delay {*}$ring_timing -min 0 $ring_inputs
set_output_delay {*}$ring_timing -max 2000 $ring_outputs
set_output_delay {*}$ring_timing -min 0 $ring_outputs

# Scan ports
# Chains 0 to 2 run on core_clk and chain 3 on ring_clk. They reach the
# top's north edge, as far away as the west edge.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_timing -max 500 $core_scan_inputs
set_input_delay {*}$core_timing -min 0 $core_scan_inputs
set_output_delay {*}$core_timing -max 500 $core_scan_outputs
set_output_delay {*}$core_timing -min 0 $core_scan_outputs
set_input_delay {*}$ring_timing -max 2000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_timing -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_timing -max 2000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_timing -min 0 [get_ports {scan_out[3]}]
