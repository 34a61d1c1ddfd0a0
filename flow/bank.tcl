# Bank partition settings

set top_module teruelo_bank
set macro_cells {fakeram_256x128}
set sdc_func constraints/teruelo_bank_func.sdc

# synthesis
set synth_effort high

# floorplan
set core_utilization 0.62
set core_aspect 1.0
set core_margin 2.16

# The four ways stand in one row along the north edge, two pairs facing
# each other across a logic channel, so that every read port is a short hop
# from the way select.
set sram_channel 21.6
set sram_halo 2.16
set sram_keepout 3.24

set tap_distance 25

set pin_edge bottom
set pin_span {0.5 1.0}
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}

# power grid
set pdn_pin_layer M6
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 ring_clk
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 5.4

# Reset registers sample these ports and stay off the chains.
set reset_ports {core_rst_n ring_rst_n}

# placement
set place_density 0.68
set port_buffer BUFx4_ASAP7_75t_L
set max_fanout 24
set repair_slew_margin 10
set repair_cap_margin 10
set slvt_share_limit 0.28
