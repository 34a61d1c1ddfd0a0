# Endpoints behind the buffers of one hold repair call

# Instance names and endpoint slacks before the call
proc hold_snapshot {} {
  set ::hold_instances_before [dict create]
  foreach inst [[block] getInsts] { dict set ::hold_instances_before [$inst getName] 1 }
  set ::hold_slacks_before [hold_fast_slacks]
}

# Hold slack at the fast corner of every timed endpoint, by the timer's
# own pin names, in ps
proc hold_fast_slacks {} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
  }
  return $slacks
}

# Pins and output ports on the nets that an instance drives, each as a
# pair of its name and the instance behind it (none for a port)
proc hold_driven_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set sink_inst [$sink getInst]
      lappend sinks [list [string map {\\ {}} [$sink_inst getName]]/[[$sink getMTerm] getName] $sink_inst]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} { lappend sinks [list [$bterm getName] {}] }
    }
  }
  return $sinks
}

# Follows each new buffer's fanout through combinational cells up to the
# timed endpoints, and writes every endpoint with its slack before the call
# and now, on the parasitics the stage has at this point. Odb names escape
# brackets, the timer's do not.
proc report_hold_endpoints {label margin} {
  global build_dir
  set slacks [hold_fast_slacks]

  set new_insts {}
  foreach inst [[block] getInsts] {
    if {![dict exists $::hold_instances_before [$inst getName]]} { lappend new_insts $inst }
  }

  set buffers_behind [dict create]
  set untimed [dict create]
  foreach buffer $new_insts {
    set seen [dict create [$buffer getName] 1]
    set reached [dict create]
    set queue [list $buffer]
    while {[llength $queue]} {
      set queue [lassign $queue inst]
      foreach sink [hold_driven_sinks $inst] {
        lassign $sink name sink_inst
        if {[dict exists $slacks $name]} { dict set reached $name 1 }
        if {$sink_inst eq ""} continue
        set master [$sink_inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          if {![dict exists $slacks $name]} { dict set untimed $name 1 }
          continue
        }
        if {[dict exists $seen [$sink_inst getName]]} continue
        dict set seen [$sink_inst getName] 1
        lappend queue $sink_inst
      }
    }
    foreach name [dict keys $reached] { dict incr buffers_behind $name }
  }

  set out [open $build_dir/reports/${label}_hold_endpoints.txt w]
  puts $out "# Timed endpoints around one hold repair call: hold slack at the fast corner on"
  puts $out "# the stage's parasitics before and after the call (ps), and the count of new"
  puts $out "# cells in front of each endpoint"
  puts $out "design [[block] getName]"
  puts $out "stage [lindex [split $label _] 0]"
  puts $out "call $label"
  puts $out "margin_ps $margin"
  puts $out "new_instances [llength $new_insts]"
  puts $out "endpoint before_ps slack_ps buffers"
  foreach name [lsort [dict keys $slacks]] {
    set before -
    if {[dict exists $::hold_slacks_before $name]} { set before [format %.3f [dict get $::hold_slacks_before $name]] }
    set buffers 0
    if {[dict exists $buffers_behind $name]} { set buffers [dict get $buffers_behind $name] }
    puts $out [format "%s %s %.3f %d" $name $before [dict get $slacks $name] $buffers]
  }
  foreach name [lsort [dict keys $untimed]] { puts $out "untimed $name" }
  puts $out "endpoints [dict size $slacks]"
  close $out
  puts "Hold endpoints $label: [llength $new_insts] new instances, [dict size $buffers_behind] endpoints"
}
