# Flat timing of the top with the banks' own netlist and parasitics

source [file dirname [info script]]/../flow/common.tcl

# A layout after the late kit update is timed with the update's Liberty.
if {[info exists ::env(KIT_UPDATE_DIR)] && $::env(KIT_UPDATE_DIR) ne ""} {
  source [file normalize $::env(KIT_UPDATE_DIR)]/kit_update.tcl
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} { error "FLAT_MODE must be func or shift, not '$mode'" }
if {$corner ni {slow fast}} { error "FLAT_CORNER must be slow or fast, not '$corner'" }

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set top_netlist [input FLAT_TOP_NETLIST build/top/final.v]
set top_spef [input FLAT_TOP_SPEF build/top/final.spef]
set bank_netlist [input FLAT_BANK_NETLIST build/bank/final.v]
set bank_spef [input FLAT_BANK_SPEF build/bank/final.spef]
set sdc [input FLAT_SDC [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]]
# A SPEF name may hold @ for the corner's tag (SS, FF), where a layout has
# one extraction a corner.
set tag [dict get $corners $corner]
set top_spef [string map [list @ $tag] $top_spef]
set bank_spef [string map [list @ $tag] $bank_spef]

set failures {}
proc fail {reason} {
  puts "flat timing: $reason"
  lappend ::failures $reason
}
proc abort {reason} {
  puts "flat timing: $reason"
  puts "FLAT $::mode $::corner [expr {$::corner eq "slow" ? "setup" : "hold"}] WNS - TNS - endpoints - FAIL"
  exit 1
}

set missing {}
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { abort "missing inputs: $missing" }

# Every warning of a read or of the link fails the run, except the
# physical-only masters (fill, decap, tap) that have no timing view.
set read_warnings 0
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message options]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} continue
    if {[regexp {ORD-2011\] LEF master (FILLER|DECAP|TAPCELL)\w* has no liberty cell} $line]} continue
    puts $line
    incr ::read_warnings
  }
  if {$failed} { abort "[lindex $script 0] stopped: $message" }
}

# Views and netlists
# The bank is linked from its netlist, so its abstract is left out and its
# own SRAM is read beside the top's.
set macro_cells [concat $sram_cells fakeram_256x128]
quietly [list read_views [list $corner]]
quietly [list read_verilog $bank_netlist]
quietly [list read_verilog $top_netlist]
quietly {link_design -hier $top_module}

# The link renames every copy after the first (teruelo_bank_u_bank1 and so on).
set banks {}
foreach {instance quadrant orientation} $bank_places { lappend banks $instance }
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || ![string match ${bank_cell}* [get_property $cell ref_name]]} {
    abort "$bank is no linked copy of $bank_cell"
  }
}

# Parasitics
quietly [list read_spef $top_spef]
foreach bank $banks { quietly [list read_spef -path $bank $bank_spef] }

# Constraints
# The SDC takes its port budgets from the registers' mean clock arrival,
# which it finds only once the tree is marked as built and the parasitics
# are in.
set ::clock_tree_built 1
quietly [list read_sdc $sdc]
set_propagated_clock [all_clocks]

if {$read_warnings} { fail "$read_warnings warnings while reading and linking" }

set report_dir $build_dir/reports
set summary [open $report_dir/flat_timing.txt w]
proc note {args} { puts $::summary [join $args] }
note "Flat timing of $top_module, $mode mode, $corner corner (ps)"
note ""
note "netlists  $top_netlist, $bank_netlist"
note "SPEF      $top_spef, $bank_spef at [join $banks {, }]"
note "SDC       $sdc"
note ""

# Annotation
# Outputs left open in the netlists (full adder carries, unused SRAM read
# bits) have no net in the SPEF and are not counted.
set unannotated_limit 5
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set open_drivers 0
set loaded_drivers {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded_drivers $name
  } else {
    incr open_drivers
  }
}
regexp {Found (\d+) partially unannotated} $annotation -> partial
set unannotated [llength $loaded_drivers]
note "annotation: $unannotated loaded drivers without parasitics, $partial in part, $open_drivers open outputs (limit $unannotated_limit)"
foreach name [lrange $loaded_drivers 0 19] { note "  $name" }
if {$unannotated + $partial > $unannotated_limit} {
  fail "[expr {$unannotated + $partial}] loaded drivers lack parasitics, limit $unannotated_limit"
}

# Unconstrained endpoints
# An input port that drives nothing (lookup_pc[0], since targets are halfword
# aligned) shows as an endpoint and is passed.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set untimed {}
set unused_inputs {}
foreach line [split $unconstrained \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : ""}]
  if {[llength $port] && [get_property $port direction] eq "input" && (![llength $net] || ![llength [get_pins -quiet -of_objects $net]])} {
    lappend unused_inputs $name
  } else {
    lappend untimed $name
  }
}
note "unconstrained endpoints: [llength $untimed], unused inputs: [llength $unused_inputs] [join $unused_inputs]"
foreach name [lrange $untimed 0 19] { note "  $name" }
if {[llength $untimed]} { fail "[llength $untimed] unconstrained endpoints" }

# Slack
# Setup is the check of the slow corner and hold that of the fast one. The
# other side is reported and must not be negative either.
set checked [expr {$corner eq "slow" ? "max" : "min"}]
set side_name {max setup min hold}
set results {}
set slack_failures 0
foreach side [list $checked [expr {$checked eq "max" ? "min" : "max"}]] {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  dict set results $side [list $worst $total $failing]
  if {$worst < 0} {
    fail "[dict get $side_name $side] slack [format %.1f $worst] ps at $failing endpoints"
    incr slack_failures
  }
}
note ""
note [format "%-6s %12s %12s %10s" check "worst slack" TNS failing]
dict for {side values} $results {
  note [format "%-6s %12.1f %12.1f %10d" [dict get $side_name $side] {*}$values]
}
note [format "endpoints timed: %d" [sta::endpoint_count]]

# Slack by region
# The bank's data ports are its pins other than the clocks. Paths through
# them cross the boundary, and paths ending in a bank include its own.
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports [get_name [get_property $clock sources]] }
set boundary {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if {[lindex [split [get_full_name $pin] /] end] ni $clock_ports} { lappend boundary $pin }
  }
}
proc region_slack {side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$args] 0]
  if {$path eq ""} { return [list - - -] }
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
note ""
note [format "%-16s %10s %10s" region setup hold]
set regions [list "whole design" {} "bank boundary" [list -through $boundary]]
foreach bank $banks { lappend regions "ends in $bank" [list -to [get_cells $bank/*]] }
foreach {region filter} $regions {
  set setup [region_slack max {*}$filter]
  set hold [region_slack min {*}$filter]
  note [format "%-16s %10s %10s" $region [lindex $setup 0] [lindex $hold 0]]
  if {$region eq "bank boundary"} { set boundary_paths [list $setup $hold] }
}
note ""
lassign $boundary_paths setup hold
note "worst setup across the boundary: [lindex $setup 1] to [lindex $setup 2]"
note "worst hold across the boundary: [lindex $hold 1] to [lindex $hold 2]"

# Clock arrival
# Flat, the registers of the banks count into the mean clock arrival from
# which the SDC measures its port budgets, so the budgets move against the
# top's own timing where the two means differ. The table gives late arrivals.
note ""
note [format "%-9s %10s %10s %10s %10s" clock "top regs" "top mean" "bank regs" "bank mean"]
foreach clock [all_clocks] {
  set sums {top 0.0 bank 0.0}
  set counts {top 0 bank 0}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set part [expr {[regexp {^u_bank\d+/} [get_full_name $pin]] ? "bank" : "top"}]
    dict incr counts $part
    dict set sums $part [expr {[dict get $sums $part] + $arrival}]
  }
  set means {}
  foreach part {top bank} {
    lappend means [dict get $counts $part] [expr {[dict get $counts $part] ? [dict get $sums $part] / [dict get $counts $part] : 0.0}]
  }
  note [format "%-9s %10d %10.1f %10d %10.1f" [get_name $clock] {*}$means]
}

# Paths
foreach {side name} $side_name {
  set file $report_dir/flat_${name}.rpt
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $file
  set out [open $file a]
  puts $out "\nAcross the bank boundary\n"
  close $out
  report_checks -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay $side -format end -group_path_count 100 -sort_by_slack -digits 1 > $report_dir/flat_${name}_ends.rpt
}

note ""
if {[llength $failures]} {
  foreach reason $failures { note "FAIL $reason" }
} else {
  note "PASS"
}
close $summary

# A side fails on its own slack or on any fault of the inputs.
foreach side [list $checked [expr {$checked eq "max" ? "min" : "max"}]] {
  lassign [dict get $results $side] worst total failing
  set verdict [expr {$worst < 0 || [llength $failures] > $slack_failures ? "FAIL" : "PASS"}]
  puts [format "FLAT %s %s %s WNS %.4f TNS %.4f endpoints %d %s" $mode $corner [dict get $side_name $side] \
    [expr {$worst / 1000.0}] [expr {$total / 1000.0}] $failing $verdict]
}
if {[llength $failures]} { exit 1 }
