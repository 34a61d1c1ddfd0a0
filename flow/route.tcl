# Global and detailed routing

source [file dirname [info script]]/common.tcl
source $flow_dir/hold_endpoints.tcl

set ::clock_tree_built 1
open_stage cts {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname [info script]]/report_timing.tcl

# Global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route

# The level's own reports on the global route
if {[info exists global_route_reports]} {
  foreach script $global_route_reports { source $script }
}

# Repair on global routes
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
hold_snapshot
repair_timing -hold -hold_margin $route_hold_margin
report_hold_endpoints route $route_hold_margin
detailed_placement
if {[info exists post_repair_scripts]} {
  foreach script $post_repair_scripts { source $script }
  estimate_parasitics -global_routing
  hold_snapshot
  repair_timing -hold -hold_margin $route_hold_margin
  report_hold_endpoints route_post $route_hold_margin
  detailed_placement
}
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route_repaired

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/route_antenna.rpt

set drc_file [open $build_dir/reports/route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage route
set summary [open $build_dir/reports/route_summary.txt a]
puts $summary "router_violations $drc_count"
close $summary
puts "router_violations $drc_count"

save_stage route
if {$drc_count > 0} { error "$drc_count router violations left" }
