# Timing of a closed layout with the base kit or the late kit update, one
# kit, mode and corner a run. With TIMING_SUMMARY set, the runs of a level
# are gathered into one table instead.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

# Summary of the runs
proc read_run {path} {
  set result [dict create banned {}]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set words [split $line]
    switch -- [lindex $words 0] {
      banned { dict lappend result banned [lindex $words 1] [lindex $words 2] }
      default { dict set result [lindex $words 0] [lrange $words 1 end] }
    }
  }
  close $file
  return $result
}

proc figure {value} {
  if {$value eq "" || $value eq "-"} { return "-" }
  return [format %.1f $value]
}

proc write_summary {} {
  set level [setting LEVEL]
  set runs_dir [setting TIMING_RUNS]
  set out_path [setting TIMING_SUMMARY]
  set checks {func setup slow func hold fast shift setup slow shift hold fast}

  set runs {}
  foreach kit {base update} {
    foreach {mode check corner} $checks {
      set path $runs_dir/${kit}_${mode}_$corner/result.txt
      if {![file readable $path]} { error "no result of the $kit run, $mode mode, $corner corner ($path)" }
      dict set runs $kit $mode $corner [read_run $path]
    }
  }

  set out [open $out_path w]
  set first [dict get $runs base func slow]
  puts $out "Timing of [lindex [dict get $first design] 0] ([lindex [dict get $first odb] 0]) with the base kit and the late kit update"
  puts $out ""
  puts $out "Slack and TNS in ps. Setup is checked at SS and hold at FF, each mode with its own SDC and"
  puts $out "parasitics extracted from the routed layout. The update's runs read its Liberty and extract"
  puts $out "with its rules. Its banned cells are still in the layout, so they are timed with the base"
  puts $out "kit's models until the ECO replaces them."
  if {$level eq "top"} {
    puts $out "The banks are timed by their base abstract, so only the top's own wires see the update."
  }
  puts $out ""
  puts $out [format "%-6s %-6s %-7s %10s %10s %6s   %10s %10s %6s   %8s" mode check corner "base WS" "base TNS" fail "update WS" "update TNS" fail change]
  foreach {mode check corner} $checks {
    set side [expr {$check eq "setup" ? "setup" : "hold"}]
    lassign [dict get $runs base $mode $corner $side] base_ws base_tns base_fail
    lassign [dict get $runs update $mode $corner $side] update_ws update_tns update_fail
    puts $out [format "%-6s %-6s %-7s %10s %10s %6s   %10s %10s %6s   %8s" $mode $check $corner \
      [figure $base_ws] [figure $base_tns] $base_fail [figure $update_ws] [figure $update_tns] $update_fail \
      [figure [expr {$update_ws - $base_ws}]]]
  }

  puts $out ""
  puts $out "Worst setup slack at SS of the paths from or to the ports"
  puts $out [format "%-6s %10s %10s" mode base update]
  foreach mode {func shift} {
    puts $out [format "%-6s %10s %10s" $mode [figure [lindex [dict get $runs base $mode slow ports_setup] 0]] \
      [figure [lindex [dict get $runs update $mode slow ports_setup] 0]]]
  }

  puts $out ""
  puts $out "The other side of each run"
  puts $out [format "%-6s %-6s %-7s %10s %10s" mode check corner "base WS" "update WS"]
  foreach {mode check corner} {func hold slow func setup fast shift hold slow shift setup fast} {
    puts $out [format "%-6s %-6s %-7s %10s %10s" $mode $check $corner \
      [figure [lindex [dict get $runs base $mode $corner $check] 0]] [figure [lindex [dict get $runs update $mode $corner $check] 0]]]
  }

  set banned [dict get $runs update func slow banned]
  set total 0
  foreach {master count} $banned { incr total $count }
  puts $out ""
  puts $out "Banned instances by master ($total in all)"
  if {$level eq "top"} { puts $out "The top's own cells only. Each bank copy holds those of the bank's table." }
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $banned] {
    puts $out [format "  %-28s %7d" $master $count]
  }

  puts $out ""
  puts $out "Runs"
  foreach kit {base update} {
    foreach {mode check corner} $checks {
      set run [dict get $runs $kit $mode $corner]
      puts $out [format "  %-7s %-6s %-5s rules %s, unannotated drivers %s, no timing model %s" $kit $mode $corner \
        [lindex [dict get $run rules] 0] [join [dict get $run unannotated] " + "] [lindex [dict get $run unmodeled] 0]]
    }
  }
  close $out
  puts "wrote $out_path"
}

if {[info exists ::env(TIMING_SUMMARY)]} {
  write_summary
  exit
}

source [file dirname [info script]]/../flow/common.tcl

set kit [setting TIMING_KIT]
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
if {$kit ni {base update}} { error "TIMING_KIT must be base or update, not '$kit'" }
if {$mode ni {func shift}} { error "TIMING_MODE must be func or shift, not '$mode'" }
if {$corner ni {slow fast}} { error "TIMING_CORNER must be slow or fast, not '$corner'" }
set odb [setting TIMING_ODB build/$level/final.odb]
set kit_update_dir [setting KIT_UPDATE_DIR build/kit_update]
set sdc [expr {$mode eq "func" ? $sdc_func : [string map {_func.sdc _shift.sdc} $sdc_func]}]
set tag [dict get $corners $corner]

set banned_file [open $kit_update_dir/banned.txt]
set banned_masters [split [string trim [read $banned_file]] \n]
close $banned_file

if {$kit eq "update"} { source $kit_update_dir/kit_update.tcl }

# Views
# The layout still holds the banned cells, which the update's Liberty lacks.
# Their base models are read from the update's side files so that no path
# is cut at them.
read_views [list $corner]
if {$kit eq "update"} {
  foreach vt {L SL} {
    foreach lib [glob -nocomplain $kit_update_dir/removed/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib] {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $odb

# Masters without a timing view, other than the physical-only ones
set masters [dict create]
foreach inst [[block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set unmodeled 0
set banned_counts {}
set banned_base 0
dict for {master count} $masters {
  if {$master in $banned_masters} {
    lappend banned_counts $master $count
    if {$kit eq "update"} {
      set lib_cell [get_lib_cells -quiet */$master]
      if {[llength $lib_cell] && [string match *_banned/* [get_full_name [lindex $lib_cell 0]]]} {
        incr banned_base $count
      }
    }
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    puts "no timing model: $master ($count)"
    incr unmodeled $count
  }
}

# Parasitics
source $layer_rc_script
extract_parasitics -ext_model_file $rc_rules
set spef $build_dir/layout.spef
write_spef $spef
read_spef $spef

# Constraints
# The SDC measures the port budgets from the registers' mean clock arrival,
# which needs the tree marked as built and the parasitics in. The port loads
# need the parasitics read once more after it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

with_output_to_variable annotation {report_parasitic_annotation}
set unannotated -
set partial -
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# Slack
set result [open $build_dir/result.txt w]
puts $result "design $top_module"
puts $result "odb $odb"
puts $result "rules $rc_rules"
puts $result "sdc $sdc"
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts $result "$name $worst $total $failing"
  puts [format "%s %s %s %s worst %.1f tns %.1f failing %d" $kit $mode $corner $name $worst $total $failing]
}

set port_slack -
set port_paths [concat \
  [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -sort_by_slack -group_path_count 1] \
  [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack -group_path_count 1]]
foreach path $port_paths {
  set slack [get_property $path slack]
  if {$port_slack eq "-" || $slack < $port_slack} { set port_slack $slack }
}
puts $result "ports_setup $port_slack"
puts $result "unannotated $unannotated $partial"
puts $result "unmodeled $unmodeled"
puts $result "banned_timed_with_base $banned_base"
foreach {master count} $banned_counts { puts $result "banned $master $count" }
close $result

report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/paths.rpt

if {$unmodeled > 0} { error "$unmodeled instances have no timing model" }
