# Port registers onto the mean clock arrival
# Sourced by the clock tree stage after timing repair, which
# moves registers away from their leaf buffers. A port register that arrives more than
# port_skew_target off the mean of all registers is moved to a nearby leaf
# net of the same clock whose arrival brings it closer.

# The routing stage leaves them where the clock tree stage put them: its
# global routes put the tree's arrivals up to 80 ps later than the routed
# wires do, and registers that it moved overloaded their new leaves. The
# top's finish stage runs it once more on the routed wires, with a target of
# its own, and routes the leaf nets that changed again.
set port_clock_finish [info exists port_clock_nets]
if {!$port_clock_finish && [odb::dbBoolProperty_find [block] port_clocks_balanced] ne "NULL"} { return }
set target [expr {$port_clock_finish ? $finish_port_skew_target : $port_skew_target}]

proc late_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The gate or port that a clock net comes from, through the tree's buffers.
# A register only moves to a leaf of the same source, so that no register
# changes its clock gate.
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
}

# Port registers: those that a data input reaches or that drive an output
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk ring_clk scan_en}} { lappend data_inputs $port }
}
set port_registers [dict create]
foreach inst [get_fanout -from $data_inputs -endpoints_only -only_cells] { dict set port_registers [get_full_name $inst] 1 }
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] { dict set port_registers [get_full_name $inst] 1 }

set dbu [[block] getDbUnitsPerMicron]
set clock core_clk
set register_pins {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} { lappend register_pins $pin }
}

# Mean arrival, and the leaf nets of the tree with the arrival at their driver
set times {}
foreach pin $register_pins {
  set time [late_arrival $clock $pin]
  if {$time ne ""} { lappend times $time }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set leaves {}
foreach pin $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[dict exists $leaves $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set driver_time [late_arrival $clock [get_pins [$driver getName]]]
  if {$driver_time eq ""} continue
  dict set leaves $net [list $driver_time {*}[pin_location $driver] [llength [$net getITerms]] [clock_source $net]]
}

set moved 0
set reach [expr {round($port_clock_reach * $dbu)}]
foreach pin $register_pins {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
  set time [late_arrival $clock $pin]
  if {$time eq "" || abs($time - $mean) <= $target} continue

  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![dict exists $leaves $net]} continue
  set wire_delay [expr {$time - [lindex [dict get $leaves $net] 0]}]
  lassign [pin_location $iterm] x y

  set best $net
  set best_error [expr {abs($time - $mean)}]
  set source [lindex [dict get $leaves $net] 4]
  dict for {leaf entry} $leaves {
    lassign $entry driver_time leaf_x leaf_y loads leaf_source
    if {$leaf_source ne $source} continue
    if {$loads > $max_fanout || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
    set error [expr {abs($driver_time + $wire_delay - $mean)}]
    if {$error < $best_error - 5.0} {
      set best $leaf
      set best_error $error
    }
  }
  if {$best eq $net} {
    puts [format "Port register %s: %+.1f ps off the mean, no leaf within reach" [get_full_name $pin] [expr {$time - $mean}]]
    continue
  }
  if {$port_clock_finish} {
    dict set port_clock_nets [$net getName] $net
    dict set port_clock_nets [$best getName] $best
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
  puts [format "Port register %s: %+.1f ps off the mean, moved to %s (about %+.1f ps)" [get_full_name $pin] \
    [expr {$time - $mean}] [$best getName] [expr {[lindex [dict get $leaves $best] 0] + $wire_delay - $mean}]]
}
puts [format "Mean clock arrival %.1f ps at SS, %d port registers moved to other leaves" $mean $moved]

if {!$port_clock_finish} { odb::dbBoolProperty_create [block] port_clocks_balanced 1 }
