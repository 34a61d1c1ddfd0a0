# Bank clock pins onto the top's mean clock arrival
# Sourced by the clock tree stage after timing repair. The tree builder
# leaves the banks' registers earlier than the top's own, and flat timing
# then counts them into the mean that the port budgets start from. Each
# bank clock pin gets clock buffers in front of it while each brings its
# registers' mean arrival, the pin's arrival plus the bank's own mean from
# its view, nearer the top's mean.

# The routing stage finds the buffers in place and leaves them.
foreach inst [[block] getInsts] {
  if {[string match "*_clk_delay*" [$inst getName]]} { return }
}

proc mean_arrival {clock pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF"} { lappend times $time }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set bank_means [dict create]
set view_file [open $bank_abstract_dir/${bank_cell}_SS_clocks.txt]
while {[gets $view_file line] >= 0} { dict set bank_means [lindex $line 0] [lindex $line 1] }
close $view_file

set balance_report [open $build_dir/reports/bank_clocks.txt w]
puts $balance_report [format "%-9s %-8s %10s %10s %10s %8s" clock bank "top mean" "pin" "bank mean" buffers]
foreach clock [dict keys $bank_means] {
  set register_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend register_pins $pin }
  }
  set top_mean [mean_arrival $clock $register_pins]
  foreach {bank quadrant orientation} $bank_places {
    set bank_pin [get_pins $bank/$clock]
    set added 0
    set pin_time [get_property $bank_pin arrival_max_rise]
    set gap [expr {$top_mean - $pin_time - [dict get $bank_means $clock]}]
    while {$gap > 0 && $added < $bank_clock_buffers_max} {
      insert_buffer -buffer_cell $bank_clock_buffer -load_pins [list $bank/$clock] \
        -buffer_name ${bank}_${clock}_delay -net_name ${bank}_${clock}_delay
      set buffer [[[[[block] findITerm $bank/$clock] getNet] getFirstOutput] getInst]
      estimate_parasitics -placement
      set new_time [get_property $bank_pin arrival_max_rise]
      set new_gap [expr {$top_mean - $new_time - [dict get $bank_means $clock]}]

      # A buffer that overshoots by more than the gap it closes comes out again.
      if {abs($new_gap) >= abs($gap)} {
        # An empty list would take out every buffer of the design.
        set cells [get_cells [$buffer getName]]
        if {[llength $cells] != 1} { error "bank clock buffer [$buffer getName] not found" }
        remove_buffers $cells
        estimate_parasitics -placement
        break
      }
      set pin_time $new_time
      set gap $new_gap
      incr added
    }
    puts $balance_report [format "%-9s %-8s %10.1f %10.1f %10.1f %8d" $clock $bank $top_mean $pin_time \
      [expr {$pin_time + [dict get $bank_means $clock]}] $added]
  }
}
close $balance_report
detailed_placement
