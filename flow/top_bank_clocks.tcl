# Bank clock pins onto the top's mean clock arrival
# Sourced by the clock tree stage after timing repair. The tree builder
# counts the banks' insertion delay from their views, but leaves their
# registers a few ps off the top's own, and flat timing then counts them
# into the mean that the port budgets start from. Each bank clock pin gets
# buffers beside it, sized so that the bank's registers (the pin's arrival
# plus the bank's own mean from its view) meet the top's mean at SS and at
# FF alike. The top's mean is the one that the constraints count the port
# budgets from. Between two sizes of one buffer the delay moves by a few ps,
# which a whole buffer more or less cannot do.

# The routing stage leaves the pins as they are: its global routes put the
# tree's arrivals tens of ps later than the routed wires do.
if {[odb::dbBoolProperty_find [block] bank_clocks_balanced] ne "NULL"} { return }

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
# larger one as the cost of a chain of buffers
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

set balance_report [open $build_dir/reports/bank_clocks.txt w]
puts $balance_report [format "%-9s %-8s %9s %9s %9s %9s  %s" clock bank "SS mean" "SS gap" "FF mean" "FF gap" buffers]
foreach clock $bank_clocks {
  foreach {bank quadrant orientation} $bank_places {
    set bank_pin [get_pins $bank/$clock]
    set box [[[block] findITerm $bank/$clock] getBBox]
    set cost [gap_cost [bank_gaps $clock $bank_pin]]

    # Buffers in front of the pin, each placed beside it, while each brings
    # the pin nearer
    set chain {}
    while {[llength $chain] < $bank_clock_buffers_max} {
      set name ${bank}_${clock}_delay
      insert_buffer -buffer_cell [lindex $bank_clock_delay_cells 0] -load_pins [list $bank/$clock] \
        -buffer_name $name -net_name $name
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $bank_pin] -filter "direction == output"]]
      [[block] findInst [get_full_name $buffer]] setLocation [$box xCenter] [$box yCenter]
      estimate_parasitics -placement
      set new_cost [size_for_cost $buffer $clock $bank_pin]
      if {$new_cost >= $cost} {
        remove_buffers $buffer
        estimate_parasitics -placement
        break
      }
      set cost $new_cost
      lappend chain $buffer
    }

    # The first buffers were sized before the later ones stood.
    foreach buffer [lrange $chain 0 end-1] { set cost [size_for_cost $buffer $clock $bank_pin] }

    lassign [bank_gaps $clock $bank_pin] slow_gap fast_gap
    set cells [lmap buffer $chain { get_property [get_lib_cells -of_objects $buffer] name }]
    puts $balance_report [format "%-9s %-8s %9.1f %9.1f %9.1f %9.1f  %s" $clock $bank \
      [dict get $top_means slow $clock] $slow_gap [dict get $top_means fast $clock] $fast_gap $cells]
  }
}
close $balance_report
odb::dbBoolProperty_create [block] bank_clocks_balanced 1
detailed_placement
