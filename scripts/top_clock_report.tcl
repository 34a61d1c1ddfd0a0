# Clock arrivals of the finished top at every corner: its registers, the port
# registers, the banks' clock pins and the SRAM clock pins

source [file dirname [info script]]/../flow/common.tcl

# A layout after the late kit update is read with the update's views and RC
# settings (CLOCK_KIT_UPDATE_DIR). CLOCK_ODB and CLOCK_SPEF name another
# layout than the level's own; a SPEF name may hold @ for the corner's tag,
# where the layout has one extraction a corner.
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set kit_update [input CLOCK_KIT_UPDATE_DIR ""]
if {$kit_update ne ""} { source [file normalize $kit_update]/kit_update.tcl }
set odb [input CLOCK_ODB $build_dir/final.odb]
set spef [input CLOCK_SPEF $build_dir/final.spef]

set ::clock_tree_built 1
set corner_names {slow typical fast}
read_views $corner_names
read_db $odb
read_constraints
set_propagated_clock [all_clocks]
foreach {corner tag} $corners {
  if {$corner in $corner_names} { read_spef -corner $corner [string map [list @ $tag] $spef] }
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc arrival {clock corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Port registers
# Registers that an input reaches or that drive an output, the clocks and
# scan_en aside
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk ring_clk scan_en}} { lappend data_inputs $port }
}
set port_registers [dict create]
foreach inst [get_fanout -from $data_inputs -endpoints_only -only_cells] { dict set port_registers [get_full_name $inst] 1 }
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] { dict set port_registers [get_full_name $inst] 1 }

set srams [get_cells -filter "ref_name =~ fakeram*"]
set farthest 0.0
set report [open $build_dir/reports/clock_balance.txt w]
foreach clock {core_clk ring_clk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { lappend macros $pin } else { lappend registers $pin }
  }
  if {$clock eq "core_clk"} {
    foreach sram $srams { lappend macros [get_pins [get_full_name $sram]/clk] }
  }

  foreach corner $corner_names {
    set times {}
    set port_times {}
    foreach pin $registers {
      set time [arrival $clock $corner $pin]
      if {$time eq ""} continue
      lappend times $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_times [list $time [get_full_name $pin]] }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst {0.0 -}
    foreach entry $port_times {
      if {abs([lindex $entry 0] - $mean) > abs([lindex $worst 0])} { set worst [list [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]] }
    }
    puts $report [format "%s %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $clock $corner \
      [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $report [format "  %d port registers, farthest %+.1f ps off the mean (%s)" [llength $port_times] {*}$worst]
    if {$clock eq "core_clk" && abs([lindex $worst 0]) > abs($farthest)} { set farthest [lindex $worst 0] }
    foreach pin $macros {
      set time [arrival $clock $corner $pin]
      if {$time ne ""} { puts $report [format "  %-60s %7.1f ps (%+.1f)" [get_full_name $pin] $time [expr {$time - $mean}]] }
    }
  }
}
close $report

# Port registers of core_clk against the plan's bound
set verdict [expr {abs($farthest) <= $port_skew_limit ? "PASS" : "FAIL"}]
set line [format "clock balance: port registers at most %+.1f ps off the mean, bound %.0f ps: %s" $farthest $port_skew_limit $verdict]
set report [open $build_dir/reports/clock_balance.txt a]
puts $report $line
close $report
puts $line
