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

# Signal pins stand on M3 alone. A bank turned about the y axis (MY, R180)
# can't put pins of two vertical layers on the top's tracks at once, and the
# router then finds no way into the pins left off track. M3 is taken because
# its 36 nm pitch fits all 726 pins on every second track of the half edge,
# where M5 has room for only 667.
set pin_layers_vertical {M3}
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
# After the tree each chain's inner flops are taken leaf by leaf, the leaves
# in bands of this height (flow/scan_order.tcl).
set scan_order_by_leaf 1
set scan_leaf_band 10.8

# Reset registers sample these ports and stay off the chains.
set reset_ports {core_rst_n ring_rst_n}
set plain_registers {}

# placement
set place_density 0.68
set port_buffer BUFx4_ASAP7_75t_L
set max_fanout 24
set repair_slew_margin 10
set repair_cap_margin 10
set slvt_share_limit 0.28

# clock tree
# The SRAMs hang on the register tree, so they get no tree of their own.
# The slew aim holds at SS, which keeps TT well under its 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 55
set clock_max_skew 30

# timing repair after the tree
set setup_margin 10
# Hold repair margins by stage, from the routed hold slack of the endpoints
# that each stage's repair buffered (Teruelo-BTB plan, section Clocks). The
# routing stage's repair is the bank's last, so it covers the largest loss
# seen from global routes to sign-off.
set tree_hold_margin 5
set route_hold_margin 7

# global and detailed routing
set route_adjustment 0.25

# final
# Rows next to SLVT cells take SLVT fill, so both flavours are offered.
set fill_masters [concat $fill_cells [lmap cell $fill_cells { string map {_75t_L _75t_SL} $cell }]]
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
