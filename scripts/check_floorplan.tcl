# Holds a placed level to its floorplan and scan plan. Exits 1 on any miss.

source [file dirname [info script]]/../flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
open_stage $stage {slow}

set dbu [[block] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set macros {}
set cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Utilization
# Repair and scan may add some points to the starting utilization, not more
# than ten.
set used 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $core_utilization + 0.10}] \
  [format "%.3f, planned %.2f" $utilization $core_utilization]

# SLVT serves repair only, up to its share of the cells
set logic_cells 0
set slvt_cells 0
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt_cells }
}
set slvt_share [expr {double($slvt_cells) / max(1, $logic_cells)}]
verdict slvt-share [expr {$slvt_share <= $slvt_share_limit}] [format "%.3f of %d cells, limit %.2f" $slvt_share $logic_cells $slvt_share_limit]

# Keep-outs: no cell within the halo of a macro
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($sram_halo * $dbu) + 1}]
  set y0 [expr {[$box yMin] - round($sram_halo * $dbu) + 1}]
  set x1 [expr {[$box xMax] + round($sram_halo * $dbu) - 1}]
  set y1 [expr {[$box yMax] + round($sram_halo * $dbu) - 1}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
  }
}
set soft 0
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
verdict keep-outs [expr {$intruders == 0 && $soft >= [llength $macros]}] \
  "$intruders cells inside macro halos, $soft soft blockages for [llength $macros] macros"

# Pin sides
set misplaced {}
set supply_layers {}
set edge_length [expr {$pin_edge in {top bottom} ? [um [$die dx]] : [um [$die dy]]}]
set span_from [expr {[lindex $pin_span 0] * $edge_length}]
set span_to [expr {[lindex $pin_span 1] * $edge_length}]
foreach term [[block] getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_layers [[$box getTechLayer] getName]
        continue
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $pin_edge {
        bottom { set ok [expr {$y <= [um [$die yMin]] + 0.5}]; set along $x }
        top    { set ok [expr {$y >= [um [$die yMax]] - 0.5}]; set along $x }
        left   { set ok [expr {$x <= [um [$die xMin]] + 0.5}]; set along $y }
        right  { set ok [expr {$x >= [um [$die xMax]] - 0.5}]; set along $y }
      }
      if {!$ok || $along < $span_from || $along > $span_to} { lappend misplaced [$term getName] }
    }
  }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] signal pins off the $pin_edge edge span [format {%.1f-%.1f} $span_from $span_to] um [lrange $misplaced 0 4]"

# Macro orientation: the pin edge of every macro faces a clear channel
proc faces_channel {macro} {
  global macros sram_channel sram_halo dbu core
  set master [$macro getMaster]
  set pins_left 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box xMin] + [$box xMax] < [$master getWidth]} { incr pins_left } else { incr pins_left -1 }
  }
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} { return 0 }
  set left [expr {($pins_left > 0) == ($orient eq "R0")}]
  set box [$macro getBBox]
  set reach [expr {round(($sram_channel - $sram_halo) * $dbu)}]
  if {$left} {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $reach}]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} { return 0 }
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    if {[$near xMax] > $x0 && [$near xMin] < $x1 && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} { return 0 }
  }
  return 1
}
set blind {}
foreach macro $macros {
  if {![faces_channel $macro]} { lappend blind "[$macro getName]:[$macro getOrient]" }
}
verdict macro-orientation [expr {[llength $macros] > 0 && [llength $blind] == 0}] \
  "[llength $macros] macros, pin edge blocked or flipped on: $blind"

# Scan chains
# Each chain is followed from its scan input, flop by flop through SI and QN,
# to its scan output; every flop on it must have the chain's clock.
set clock_of [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
  foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
    dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
# Repair may put buffers into chain nets, so both searches pass through
# cells of one input and one output.
proc single_stage_output {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return "" }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$inputs != 1 || $output eq "" || [$output getNet] eq "NULL"} { return "" }
  return [$output getNet]
}
proc search_forward {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getBTerms] { if {$port ne "" && [$term getName] eq $port} { return port } }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
      set next [single_stage_output [$iterm getInst]]
      if {$next ne ""} { lappend queue $next }
    }
  }
  return ""
}
proc next_flop {net} {
  set found [search_forward $net ""]
  return [expr {$found eq "port" ? "" : $found}]
}
proc reaches_port {net port} { return [expr {$net ne "NULL" && [search_forward $net $port] eq "port"}] }
proc captures_crossing {inst clock} {
  set data [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input && is_clock == 0"]
  foreach source [get_fanin -to $data -flat -startpoints_only] {
    set name [get_full_name [get_cells -of_objects $source]]
    if {[dict exists $::clock_of $name] && $clock ni [dict get $::clock_of $name]} { return 1 }
  }
  return 0
}
set on_chain [dict create]
set chain_faults {}
dict for {index clock} $scan_chains {
  set net [[[block] findBTerm "${scan_in_port}\[$index\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL" && [set flop [next_flop $net]] ne ""} {
    if {[dict exists $on_chain [$flop getName]]} { lappend chain_faults "chain $index loops"; break }
    dict set on_chain [$flop getName] $index
    set clocks [expr {[dict exists $clock_of [$flop getName]] ? [dict get $clock_of [$flop getName]] : {}}]
    if {$clocks ne [list $clock]} { lappend chain_faults "chain $index holds [$flop getName] on {$clocks}" }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$last ne "" && [captures_crossing $last $clock]} {
    lappend chain_faults "chain $index ends on [$last getName], which captures a crossing"
  }
  if {$length == 0 || ![reaches_port $net "${scan_out_port}\[$index\]"]} {
    lappend chain_faults "chain $index ($length flops) does not reach ${scan_out_port}\[$index\]"
  }
  puts "  chain $index on $clock: $length flops"
}
set twins [dict values [dict create {*}$scan_twins]]
set off_chain 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $twins && ![dict exists $on_chain [$inst getName]]} { incr off_chain }
}
verdict scan-chains [expr {[llength $chain_faults] == 0 && $off_chain == 0}] \
  "[dict size $scan_chains] chains, [dict size $on_chain] flops, $off_chain scan flops off chain [lrange $chain_faults 0 3]"

# The reset registers stay plain flops
set reset_on_chain 0
foreach port $reset_ports {
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $on_chain [$inst getName]]} { incr reset_on_chain }
  }
}
verdict reset-registers [expr {$reset_on_chain == 0}] "$reset_on_chain reset registers on chains"

# scan_en reaches its loads through a buffer tree
set queue [list [[[block] findBTerm $scan_enable_port] getNet]]
set widest 0
set tree_buffers 0
set scan_enables 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads [$net getITerms]
  set widest [expr {max($widest, [llength $loads] - 1)}]
  foreach iterm $loads {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SE"} { incr scan_enables }
    set next [single_stage_output [$iterm getInst]]
    if {$next ne ""} {
      incr tree_buffers
      lappend queue $next
    }
  }
}
verdict scan-enable-tree [expr {$widest <= $max_fanout && $tree_buffers > 0}] \
  "$scan_enables enables behind $tree_buffers buffers, widest net $widest loads, limit $max_fanout"

# Routing layers
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
proc layer_number {name} { return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel] }
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
set high_supply 0
foreach net [[block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $top_supply_layer]} { incr high_supply }
    }
  }
}
foreach layer $supply_layers {
  if {[layer_number $layer] > [layer_number $top_supply_layer]} { incr high_supply }
}
verdict routing-layers [expr {[layer_number $signal_top] <= [layer_number $top_layer] && [layer_number $clock_top] <= [layer_number $top_layer] && $high_supply == 0}] \
  "signals to $signal_top, clocks to $clock_top, limit $top_layer; $high_supply supply shapes above $top_supply_layer"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
