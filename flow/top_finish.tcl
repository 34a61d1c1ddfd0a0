# Last hold misses on the routed wires
# Repair on global routes keeps a margin, yet a few input paths of the ring
# lost up to 17 ps more once routed. Only the ends that miss hold get a
# buffer, the other cells stay locked, and only the nets of the new buffers
# are routed again, with the tie nets of the spare gates.

source [file dirname [info script]]/common.tcl
source $flow_dir/hold_endpoints.tcl

set ::clock_tree_built 1
open_stage route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/route.spef
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival, which the SDC took
# before the routed parasitics were read. Taken on the routed wires, it
# leaves the gated miss port registers' input paths about 10 ps less hold
# slack, which repair must see. The SDC is read again here, and the
# parasitics after it for the port loads.
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef
source [file dirname [info script]]/report_timing.tcl
report_stage finish_start

# Cells before the repair
set placed_before [dict create]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] 1
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Port registers that the routed wires put off the mean move to another
# leaf, and both leaf nets are routed again.
set port_clock_nets [dict create]
source $flow_dir/top_port_clocks.tcl

hold_snapshot
repair_timing -hold -hold_margin $finish_hold_margin -hold_missed_only -hold_beyond $finish_hold_beyond \
  -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_placing_again
report_hold_endpoints finish $finish_hold_margin
detailed_placement

# New cells and their nets
set new_cells {}
set touched_nets [dict create]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed_before [$inst getName]]} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[dict exists $placed_before [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lappend new_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
  }
}
set touched_nets [dict merge $touched_nets $port_clock_nets]
puts "Finish: [llength $new_cells] hold buffers, [dict size $port_clock_nets] leaf nets of moved port registers, [dict size $touched_nets] nets routed again"
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $flow_dir/top_spares.tcl
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/finish_drc.rpt -verbose 1
set drc_file [open $build_dir/reports/finish_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/finish.spef
read_spef $build_dir/finish.spef
report_stage finish
set summary [open $build_dir/reports/finish_summary.txt a]
puts $summary "hold_buffers [llength $new_cells]"
puts $summary "port_register_leaf_nets [dict size $port_clock_nets]"
puts $summary "spare_gates $spares"
puts $summary "spare_lattice_points_with_logic $skipped"
puts $summary "router_violations $drc_count"
close $summary

save_stage finish
if {$drc_count > 0} { error "$drc_count router violations left" }
