# Top level settings

set top_module teruelo_btb
set sram_cells {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
set macro_cells [concat $sram_cells teruelo_bank]
set sdc_func constraints/teruelo_btb_func.sdc
set sdc_shift constraints/teruelo_btb_shift.sdc

# hardened bank
# The bank's views come from its own build, one Liberty file a corner.
# BANK_ABSTRACT_DIR may name a stand-in abstract while the bank is not built.
set bank_cell teruelo_bank
set bank_abstract_dir [file normalize [file dirname $::env(BUILD_DIR)]/bank/abstract]
if {[info exists ::env(BANK_ABSTRACT_DIR)]} { set bank_abstract_dir $::env(BANK_ABSTRACT_DIR) }
set bank_lef $bank_abstract_dir/teruelo_bank.lef
set bank_libs [dict create \
  SS $bank_abstract_dir/teruelo_bank_SS.lib \
  TT $bank_abstract_dir/teruelo_bank_TT.lib \
  FF $bank_abstract_dir/teruelo_bank_FF.lib]

# The stage scripts ask the kit for every macro's views. The bank is
# answered here instead, with the Liberty file of the corner being read
# (the caller's tag), or the slow one where no corner is named.
rename kit_macro_lef kit_sram_lef
rename kit_macro_lib kit_sram_lib
proc kit_macro_lef {name} {
  if {$name eq $::bank_cell} { return $::bank_lef }
  return [kit_sram_lef $name]
}
proc kit_macro_lib {name} {
  if {$name ne $::bank_cell} { return [kit_sram_lib $name] }
  set tag SS
  if {[uplevel 1 {info exists tag}]} { set tag [uplevel 1 {set tag}] }
  return [dict get $::bank_libs $tag]
}

# synthesis
# The bank's Liberty cell stands in for its RTL, so the bank is a black box.
set synth_effort high

# floorplan
# The banks form a 2 by 2 array in the western two thirds of an L whose
# bounding box is 3:2. Both channels start at 60 um, the width that the
# hub's east-west wires need on M4 and M6 at 70% use.
set core_margin 1.08
set channel_width 60.0
set outline_step 5.4
set notch_width_share [expr {1.0 / 3}]
set notch_height_share 0.4

# Each bank turns its pin edge to the horizontal channel
# instance, quadrant, orientation
set bank_places {
  u_bank0 north_west R0
  u_bank1 north_east MY
  u_bank2 south_west MX
  u_bank3 south_east R180
}

# Footprint table SRAMs stand in a column on the east edge and the staging
# SRAMs on the east side of the south arm, pins facing the logic to the west.
set footprint_sram fakeram_256x64
set staging_srams {fakeram7_64x256 fakeram7_64x28}
set sram_halo 2.16

# Placement regions: areas of the floorplan and the units held to them, by
# instance name (regular expressions on flat names, either separator).
# front_<bank> is the half channel in front of that bank's pins. The
# prefetch generator hands its candidates to the tags in the south arm
# within the cycle, so it stands in the east link, the lower east end of the
# horizontal channel, nearer the tags than the rest of the prefetcher.
set region_members {
  generator {east_link}       {^u_prefetch[./]u_generator[./]}
  prefetch  {east}            {^u_prefetch[./]}
  l2        {south_arm}       {^u_(fill|staging|tags|credits)[./]}
  ring      {north_arm}       {^u_(ring_node|registers|ring_output)[./]}
  lookup    {west_edge hub}   {^u_lookup[./]}
  dispatch0 {front_u_bank0}   {^u_dispatch0[./]}
  dispatch1 {front_u_bank1}   {^u_dispatch1[./]}
  dispatch2 {front_u_bank2}   {^u_dispatch2[./]}
  dispatch3 {front_u_bank3}   {^u_dispatch3[./]}
}
# The fill data and bitmap registers (the low 544 bits of the fill port)
# stand in a band along the south edge of the south arm.
set fill_band_bits 544
set fill_band_height 10.8
set region_passes 6
set region_net_limit 16
set hub_max_density 60

set tap_distance 25

set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set west_ports {lookup_* miss_*}
set south_ports {fill_* pf_* core_rst_n}
set north_ports {ring_in_* ring_out_* ring_rst_n scan_*}

# power grid
# Each rail has C4 bumps on M9 every 50 um, over a group of four straps of
# its own under the 16 um pad, and the two rails interleave at 25 um. M8
# straps every 5.4 um and M7 straps every 10.8 um spread the current from
# the M9 straps to the M6 straps, over the banks as well. Signals stop at
# M7, so M8 and M9 are the grid's alone. Where rows end at a bank or an
# SRAM, a pair of M5 straps stands at the row ends.
set pdn_pin_layer M9
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_pitch 10.8
set pdn_m5_row_end_spacing 0.36
set pdn_m5_row_end_gap 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 10.8
set pdn_m7_width 0.544
set pdn_m7_pitch 10.8
# M8 straps of 1.7 um keep the 1 um spacing that long wide wires need.
set pdn_m8_width 1.7
set pdn_m8_pitch 5.4
set pdn_m9_width 1.6
# The grid generator drops straps of a group that stand closer than about
# 2 um, so four straps fill the pad.
set pdn_m9_group {-6.4 -2.6 2.6 6.4}
set bump_pitch 50.0
set bump_offset 12.5
# A bump pad is 16 um across, so each bump feeds its straps at points over
# that length.
set bump_pad 16.0
# The rows stand 2.6 um south of the groups' diagonal, which puts the first
# VSS row 10 um from the south edge of the core.
set bump_row_shift -2.6

# SRAM supply
# Each 256x64 and 64x28 SRAM draws 6 to 9 mA through M4 bars under a
# single core M5 strap, so these get M5 and M6 straps of their own every
# 1.08 um. The 64x256 SRAMs are wide enough for the core straps.
set strapped_srams {fakeram_256x64 fakeram7_64x28}
set plain_srams {fakeram7_64x256}
set sram_strap_pitch 1.08
set sram_m5_width 0.312
set sram_m6_width 0.416

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set bank_blocked_layers {M1 M2 M3 M4 M5 M6}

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
set reset_ports {core_rst_n ring_rst_n}

# Second stages of the reset synchronizers stay off the chains as well.
set plain_registers {u_reset.u_core_sync.* u_reset.u_ring_sync.*}

# placement
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_L
set max_fanout 24
# Repair keeps to the slew, load and fanout limits alone, and buffers no net
# for sharper edges against crosstalk, which sign-off does not time.
set crosstalk_buffering 0
set repair_slew_margin 10
set repair_cap_margin 10
set slvt_share_limit 0.28

# clock tree
# Both trees are built as in the bank. The banks' clock pins carry the
# bank's own insertion delay in their timing views, which the tree builder
# counts, so the top's registers come out level with the banks' registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 45
set clock_max_skew 30

# timing repair after the tree
set setup_margin 10
# Hold repair margins by stage, from the routed hold slack of the endpoints
# that each stage's repair buffered (Teruelo-BTB plan, section Clocks). The
# finish stage catches what routing still loses.
set tree_hold_margin 6
set route_hold_margin 6

# Bank clock pins get buffers beside them, at most four, until the banks'
# registers are level with the top's at SS and FF. The first size is the
# one that each new buffer starts from.
set bank_clock_delay_cells {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set bank_clock_buffers_max 4

# Port registers more than the target off the mean arrival move to another
# leaf net within reach, after the tree. The target leaves room under the
# limit of 5% of the period for the arrivals on the routed wires and for the
# late kit update's heavier wires.
set post_repair_scripts [list $flow_dir/top_bank_clocks.tcl $flow_dir/top_port_buffers.tcl $flow_dir/top_port_clocks.tcl]
set port_skew_target 12.0
set port_clock_reach 40.0
set port_skew_limit 30.0
# On the routed wires, in the finish stage, a port register moves when it is
# this far off the mean, which leaves room for the late kit update.
set finish_port_skew_target 20.0

# global and detailed routing
set route_adjustment 0.25
set global_route_reports [list $flow_dir/top_channel.tcl]

# finish
# The ends within the margin of missing hold on the routed wires are aimed
# this far past it, and the final stage starts from the finished layout.
set finish_hold_margin 6
set finish_hold_beyond 3.0
set final_start finish

# final
set fill_masters [concat $fill_cells [lmap cell $fill_cells { string map {_75t_L _75t_SL} $cell }]]
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
