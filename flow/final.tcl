# Final: fill, then the layout, netlist and parasitics for sign-off and the
# abstract

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
# A level may end its routing with a stage of its own.
open_stage [expr {[info exists final_start] ? $final_start : "route"}] {slow fast}
set_propagated_clock [all_clocks]

filler_placement $fill_masters
global_connect
check_placement

# The router's checker runs again on the filled layout, since the decap
# cells bring M1 shapes under the routed wires.
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

set drc_file [open $build_dir/reports/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file

save_stage final
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
source [file dirname [info script]]/report_timing.tcl
report_stage final
set summary [open $build_dir/reports/final_summary.txt a]
puts $summary "router_violations $drc_count"
close $summary
puts "router_violations $drc_count"
report_clock_skew -digits 1 > $build_dir/reports/final_skew.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $build_dir/reports/final_latency.rpt
}

# Views that the GDS merge streams with
set views [open $build_dir/final_views.txt w]
puts $views "top $top_module"
puts $views "lef $tech_lef"
foreach lef $cell_lefs { puts $views "lef $lef" }
foreach macro $macro_cells { puts $views "lef [kit_macro_lef $macro]" }
foreach gds $cell_gds { puts $views "gds $gds" }
close $views

if {$drc_count > 0} { error "$drc_count router violations on the filled layout" }
