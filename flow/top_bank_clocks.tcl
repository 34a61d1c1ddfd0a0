# Bank clock pins onto the top's mean clock arrival
# Sourced by the clock tree stage after timing repair. The tree builder
# counts the banks' insertion delay from their views, but leaves their
# registers a few ps to tens of ps off the top's own, and flat timing then
# counts them into the mean that the port budgets start from. Each bank
# clock pin gets buffers beside it, sized so that the bank's registers (the
# pin's arrival plus the bank's own mean from its view) meet the top's mean
# at SS and at FF alike. The top's mean is the one that the constraints
# count the port budgets from. Between two sizes of one buffer the delay
# moves by a few ps, which a whole buffer more or less cannot do. A pin
# that arrives late is also tried one and two tree levels higher up.

# The routing stage finds the pins balanced and sizes their buffers again
# on the global routes, which move the tree's arrivals by up to tens of ps
# from the estimates of the clock tree stage. The pins keep their nets.
set retune [expr {[odb::dbBoolProperty_find [block] bank_clocks_balanced] ne "NULL"}]
if {$retune && !$bank_clock_retune} { return }
set estimate_source [expr {$retune ? "-global_routing" : "-placement"}]
proc estimate {} { estimate_parasitics $::estimate_source }

set corner_tags {slow SS fast FF}

# Midway between early and late, as the mean arrival is taken
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { error "no rising arrival at [get_full_name $pin]: $text" }
  return [expr {($early + $late) / 2}]
}

set bank_means [dict create]
foreach {corner tag} $corner_tags {
  set view_file [open $bank_abstract_dir/${bank_cell}_${tag}_clocks.txt]
  while {[gets $view_file line] >= 0} { dict set bank_means $corner [lindex $line 0] [lindex $line 1] }
  close $view_file
}
set bank_clocks [dict keys [dict get $bank_means slow]]

set top_means [dict create]
foreach {corner tag} $corner_tags {
  foreach clock $bank_clocks { dict set top_means $corner $clock [mean_clock_arrival $clock $corner] }
}

# Gaps from the bank's registers to the top's mean, a corner each, and the
# larger one as the cost of a branch
proc bank_gaps {clock bank_pin} {
  global corner_tags bank_means top_means
  lmap {corner tag} $corner_tags {
    expr {[dict get $top_means $corner $clock] - [pin_arrival $bank_pin $corner] - [dict get $bank_means $corner $clock]}
  }
}
proc gap_cost {gaps} { tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }] }

proc size_for_cost {buffer clock bank_pin} {
  global bank_clock_delay_cells
  set best_cell ""
  set best_cost Inf
  foreach cell $bank_clock_delay_cells {
    replace_cell $buffer $cell
    set cost [gap_cost [bank_gaps $clock $bank_pin]]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_cell $cell
    }
  }
  replace_cell $buffer $best_cell
  return $best_cost
}

proc pin_driver {bank_pin} {
  get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $bank_pin] -filter "direction == output"]
}

# Buffers in front of the pin, each placed beside it, while each brings the
# pin nearer; returns the cost and the buffers
proc pad_pin {clock bank_pin} {
  global bank_clock_delay_cells bank_clock_buffers_max
  set box [[[block] findITerm [get_full_name $bank_pin]] getBBox]
  set cost [gap_cost [bank_gaps $clock $bank_pin]]
  set chain {}
  while {[llength $chain] < $bank_clock_buffers_max} {
    set name [string map {/ _} [get_full_name $bank_pin]]_delay
    insert_buffer -buffer_cell [lindex $bank_clock_delay_cells 0] -load_pins [list [get_full_name $bank_pin]] \
      -buffer_name $name -net_name $name
    set buffer [pin_driver $bank_pin]
    [[block] findInst [get_full_name $buffer]] setLocation [$box xCenter] [$box yCenter]
    estimate
    set new_cost [size_for_cost $buffer $clock $bank_pin]
    if {$new_cost >= $cost} {
      remove_buffers $buffer
      estimate
      break
    }
    set cost $new_cost
    lappend chain $buffer
  }

  # The first buffers were sized before the later ones stood.
  foreach buffer [lrange $chain 0 end-1] { set cost [size_for_cost $buffer $clock $bank_pin] }
  return [list $cost $chain]
}

proc unpad_pin {chain} {
  foreach buffer $chain { remove_buffers $buffer }
  estimate
}

# The buffers that an earlier pass put in front of the pin
proc pads_of {bank_pin} {
  set chain {}
  set pin $bank_pin
  while {1} {
    set driver [pin_driver $pin]
    if {$driver eq "" || ![string match *_delay* [get_full_name $driver]]} break
    set chain [linsert $chain 0 $driver]
    set pin [get_pins -of_objects $driver -filter "direction == input"]
  }
  return $chain
}

# The pin onto a net: $levels tree buffers higher up than the net it hangs
# on now, or back onto a given net
proc hang_pin {bank_pin net} {
  disconnect_pin [get_nets -of_objects $bank_pin] $bank_pin
  connect_pin $net $bank_pin
  estimate
}
proc net_above {net} {
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
  if {$driver eq "" || ![get_property [get_lib_cells -of_objects $driver] is_buffer]} { return "" }
  get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]
}

set balance_report [open $build_dir/reports/bank_clocks.txt [expr {$retune ? "a" : "w"}]]
if {$retune} { puts $balance_report "on global routes" }
puts $balance_report [format "%-9s %-8s %9s %9s %9s %9s %6s  %s" clock bank "SS mean" "SS gap" "FF mean" "FF gap" levels buffers]
foreach clock $bank_clocks {
  foreach {bank quadrant orientation} $bank_places {
    set bank_pin [get_pins $bank/$clock]
    if {$retune} {
      unpad_pin [pads_of $bank_pin]
      lassign [pad_pin $clock $bank_pin] cost chain
      lassign [bank_gaps $clock $bank_pin] slow_gap fast_gap
      set cells [lmap buffer $chain { get_property [get_lib_cells -of_objects $buffer] name }]
      puts $balance_report [format "%-9s %-8s %9.1f %9.1f %9.1f %9.1f %6s  %s" $clock $bank \
        [dict get $top_means slow $clock] $slow_gap [dict get $top_means fast $clock] $fast_gap - $cells]
      continue
    }
    set home [get_nets -of_objects $bank_pin]

    # Candidate nets: the pin's own, and up to two levels higher where the
    # bank's registers arrive late
    set candidates [list $home]
    set net $home
    foreach level {1 2} {
      if {[tcl::mathfunc::min {*}[bank_gaps $clock $bank_pin]] >= -$bank_clock_late_limit} break
      set net [net_above $net]
      if {$net eq ""} break
      lappend candidates $net
    }

    set best_cost Inf
    set best_level 0
    foreach net $candidates level [lrange {0 1 2} 0 [llength $candidates]-1] {
      if {$level > 0} { hang_pin $bank_pin $net }
      lassign [pad_pin $clock $bank_pin] cost chain
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_level $level
      }
      unpad_pin $chain
    }
    hang_pin $bank_pin [lindex $candidates $best_level]
    lassign [pad_pin $clock $bank_pin] cost chain

    # A tree buffer whose only load was this pin goes.
    if {$best_level > 0 && [llength [get_pins -quiet -of_objects $home -filter "direction == input"]] == 0} {
      set orphan [get_cells -of_objects [get_pins -of_objects $home -filter "direction == output"]]
      disconnect_pin [get_nets -of_objects [get_pins -of_objects $orphan -filter "direction == input"]] \
        [get_pins -of_objects $orphan -filter "direction == input"]
      disconnect_pin $home [get_pins -of_objects $orphan -filter "direction == output"]
      delete_instance $orphan
      delete_net $home
      estimate
    }

    lassign [bank_gaps $clock $bank_pin] slow_gap fast_gap
    set cells [lmap buffer $chain { get_property [get_lib_cells -of_objects $buffer] name }]
    puts $balance_report [format "%-9s %-8s %9.1f %9.1f %9.1f %9.1f %6d  %s" $clock $bank \
      [dict get $top_means slow $clock] $slow_gap [dict get $top_means fast $clock] $fast_gap $best_level $cells]
  }
}
close $balance_report
if {!$retune} { odb::dbBoolProperty_create [block] bank_clocks_balanced 1 }
detailed_placement
