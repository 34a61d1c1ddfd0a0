# Hold slack at the fast corner of every timed endpoint of a routed layout

source [file dirname [info script]]/../flow/common.tcl
source $flow_dir/hold_endpoints.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Sign-off's modes, or the stages' own view (the functional SDC with
# scan_en left free)
set mode [setting HOLD_MODE func]
if {$mode ni {func shift layout}} { error "HOLD_MODE must be func, shift or layout, not '$mode'" }
set odb [setting HOLD_ODB $build_dir/final.odb]
set spef [setting HOLD_SPEF $build_dir/final.spef]
set out_path [setting HOLD_OUT $build_dir/reports/routed_hold_$mode.txt]
set sdc [expr {$mode eq "shift" ? [string map {_func.sdc _shift.sdc} $sdc_func] : $sdc_func}]
foreach file [list $odb $spef $sdc] {
  if {![file readable $file]} { error "cannot read $file" }
}

read_views {fast}
read_db $odb

# The SDC takes its port budgets from the registers' mean clock arrival,
# which needs the tree marked as built and the parasitics in. The port
# loads need the parasitics read once more after it.
read_spef $spef
set ::clock_tree_built 1
if {$mode eq "layout"} { read_constraints } else { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $spef

with_output_to_variable annotation {report_parasitic_annotation}
set unannotated -
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

set slacks [hold_fast_slacks]
if {![dict size $slacks]} { error "no timed endpoint" }

set out [open $out_path w]
puts $out "# Hold slack at the fast corner of every timed endpoint (ps)"
puts $out "design $top_module"
puts $out "mode $mode"
puts $out "layout $odb"
puts $out "parasitics $spef"
puts $out "sdc $sdc[expr {$mode eq "layout" ? ", scan_en free" : ""}]"
puts $out "unannotated_drivers $unannotated"
puts $out [format "worst_ps %.3f" [worst_slack -min]]
puts $out "endpoint slack_ps"
foreach name [lsort [dict keys $slacks]] {
  puts $out [format "%s %.3f" $name [dict get $slacks $name]]
}
puts $out "endpoints [dict size $slacks]"
close $out
puts [format "routed hold %s %s: worst %.1f ps over %d endpoints" $top_module $mode [worst_slack -min] [dict size $slacks]]
