# Scan chains, stitched by location after the first global placement

source [file dirname [info script]]/common.tcl

open_stage global_place {slow}

set dbu [[block] getDbUnitsPerMicron]
set twin_masters [dict values [dict create {*}$scan_twins]]

# Scan flops of each clock
set clock_of [dict create]
set flops_of [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
  dict set flops_of $clock {}
  foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ni $twin_masters} continue
    if {[dict exists $clock_of [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $clock_of [$inst getName]] and $clock"
    }
    dict set clock_of [$inst getName] $clock
    dict lappend flops_of $clock $inst
  }
}

# Order along bands of the core, from the south-east corner near the scan
# pins, east to west and back.
proc band_key {inst} {
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $::dbu}]
  set y [expr {double([$box yMin]) / $::dbu}]
  set band [expr {int($y / $::scan_band)}]
  set along [expr {$band % 2 == 0 ? -$x : $x}]
  return [list $band $along]
}
# lsort is stable, so the band sort keeps the order along each band.
proc snake_order {insts} {
  set keyed [lmap inst $insts { list {*}[band_key $inst] $inst }]
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted { lindex $item 2 }]
}

# A flop whose data comes from a register of the other clock is the first
# stage of a synchronizer or a handshake capture, and must not end a chain.
proc captures_crossing {inst clock} {
  set data [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input && is_clock == 0"]
  foreach source [get_fanin -to $data -flat -startpoints_only] {
    set source_inst [sta::sta_to_db_inst [get_cells -of_objects $source]]
    if {$source_inst eq "NULL" || $source_inst eq ""} continue
    set name [$source_inst getName]
    if {[dict exists $::clock_of $name] && [dict get $::clock_of $name] ne $clock} { return 1 }
  }
  return 0
}

# Cut each clock's order into equal runs, one for each of its chains. Where
# a run would end on a crossing capture, the nearest flop before it that is
# not one takes the last place.
set chains [dict create]
foreach clock [dict keys $flops_of] {
  set indices {}
  foreach {index chain_clock} $scan_chains {
    if {$chain_clock eq $clock} { lappend indices $index }
  }
  set order [snake_order [dict get $flops_of $clock]]
  set count [llength $indices]
  set total [llength $order]
  set part 0
  foreach index $indices {
    set chain [lrange $order [expr {$total * $part / $count}] [expr {$total * ($part + 1) / $count - 1}]]
    incr part
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {![captures_crossing [lindex $chain $last] $clock]} break
    }
    if {$last < 0} { error "chain $index holds only crossing captures" }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    dict set chains $index [list $clock $chain]
  }
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch. The scan outputs leave the RTL tied low through a buffer: the
# buffer is kept and takes the chain's last flop instead of the tie cell.
proc stitch {index insts} {
  global scan_in_port scan_out_port
  set in_term [[block] findBTerm "${scan_in_port}\[$index\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create [block] "${scan_in_port}\[$index\]"]
    $in_term connect $previous
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [net_of_output $inst QN]
  }

  set out_term [[block] findBTerm "${scan_out_port}\[$index\]"]
  set out_net [$out_term getNet]
  set inputs {}
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal]} { lappend inputs $pin }
      }
    }
  }
  if {[llength $inputs] == 1} {
    set tie_net [[lindex $inputs 0] getNet]
    [lindex $inputs 0] connect $previous
  } else {
    set tie_net $out_net
    $out_term disconnect
    $out_term connect $previous
  }
  remove_unloaded_tie $tie_net
}

proc remove_unloaded_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  foreach tie $ties { odb::dbInst_destroy $tie }
  odb::dbNet_destroy $net
}

set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain clock length first last"
dict for {index entry} $chains {
  lassign $entry clock insts
  stitch $index $insts
  puts $report "$index $clock [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
  puts "Chain $index on $clock: [llength $insts] flops"
}
close $report

save_stage scan_stitch
