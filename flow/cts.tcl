# Clock trees, then setup and hold repair on propagated clocks

source [file dirname [info script]]/common.tcl
source $flow_dir/hold_endpoints.tcl

open_stage place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The SRAMs stay on the clock nets and are built as leaves of the register
# tree, each behind a buffer of its own. Taken off before the tree and hung
# on the nearest register leaf after it, they landed 90 to 140 um from that
# leaf, since the registers near them sit behind clock gates, and arrived
# about 350 ps after the registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

# Scan chains along the tree's leaves, where the level asks for it
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} { source $flow_dir/scan_order.tcl }

# Port budgets follow the tree, so the constraints are read again, on
# estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file dirname [info script]]/report_timing.tcl
report_stage cts_tree
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.rpt
report_clock_latency -digits 1 > $build_dir/reports/cts_latency.rpt

# Repair
# Setup is repaired at SS and hold at FF, both loaded. The fakeram inputs
# need about 50 ps of hold, which the hold repair buffers in front of them.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
hold_snapshot
repair_timing -hold -hold_margin $tree_hold_margin
report_hold_endpoints cts $tree_hold_margin

detailed_placement
optimize_mirroring

# The level's own clock balancing after repair, and hold repair on what it
# moved
if {[info exists post_repair_scripts]} {
  foreach script $post_repair_scripts { source $script }
  estimate_parasitics -placement
  hold_snapshot
  repair_timing -hold -hold_margin $tree_hold_margin
  report_hold_endpoints cts_post $tree_hold_margin
  detailed_placement
}
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 >> $build_dir/reports/cts_skew.rpt
foreach corner {slow fast} { report_clock_latency -corner $corner -digits 1 >> $build_dir/reports/cts_latency.rpt }
report_cts -out_file $build_dir/reports/cts_tree.rpt

save_stage cts
