# Scan flops: every plain flop but the reset registers takes its scan twin

source [file dirname [info script]]/common.tcl

open_stage pdn {slow}

# A reset register samples a reset port directly. It stays a plain flop, so
# that shift never moves a reset.
set reset_port_names [lmap port $reset_ports { get_full_name [get_ports $port] }]
proc samples_reset {cell} {
  set data [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  foreach source [get_fanin -to $data -flat -startpoints_only] {
    if {[get_full_name $source] in $::reset_port_names} { return 1 }
  }
  return 0
}

# Later stages of a reset synchronizer stay plain too, by name from the
# level's settings.
proc is_plain_register {name} {
  foreach pattern $::plain_registers {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The scan twin has two more pins, so the flop is made anew under its own
# name and takes over the nets of the old one.
proc swap_to_scan {inst twin} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $::scan_enable
}

set twin_of [dict create {*}$scan_twins]
set db [ord::get_db]
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set swaps {}
set kept {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set name [[$inst getMaster] getName]
  if {![dict exists $twin_of $name]} continue
  if {[samples_reset $cell] || [is_plain_register [$inst getName]]} {
    lappend kept [$inst getName]
  } else {
    lappend swaps $inst [$db findMaster [dict get $twin_of $name]]
  }
}
foreach {inst twin} $swaps { swap_to_scan $inst $twin }
set swapped [expr {[llength $swaps] / 2}]

puts "Scan flops: $swapped, reset registers left plain: [llength $kept]"
foreach name $kept { puts "  $name" }
global_connect
save_stage scan_swap
