# Holds a placed level to its floorplan and scan plan. Exits 1 on any miss.

source [file dirname [info script]]/../flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
open_stage $stage {slow}

# CHECK_EDITS may name a script that changes the loaded layout before the
# checks, so that they can be seen to fail on a bad input. Nothing is written.
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} { source $::env(CHECK_EDITS) }

set dbu [[block] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set cells {}
set macros {}
set partitions {}
set srams {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    lappend cells $inst
    continue
  }
  lappend macros $inst
  if {[info exists bank_cell] && [$master getName] eq $bank_cell} {
    lappend partitions $inst
  } else {
    lappend srams $inst
  }
}

# The top's floorplan stage writes its areas beside the database.
if {[info exists bank_places]} { source $build_dir/areas.tcl }

# Utilization
# The banks and the hard blockages (the top's notch) leave the area, and the
# cells and SRAMs fill it. Repair and scan may add some points to the
# starting utilization, not more than ten. The top is planned for 12,000 um2
# of cells and SRAMs, about 18% of its core outside the banks.
proc overlap {a b} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? [um $dx] * [um $dy] : 0.0}]
}
set area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $partitions { set area [expr {$area - [overlap $core [$inst getBBox]]}] }
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft]} { set area [expr {$area - [overlap $core [$blockage getBBox]]}] }
}
set used 0.0
foreach inst [concat $cells $srams] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set planned [expr {[info exists core_utilization] ? $core_utilization : 12000.0 / $area}]
set utilization [expr {$used / $area}]
verdict utilization [expr {$utilization >= $planned - 0.01 && $utilization <= $planned + 0.10}] \
  [format "%.3f of %.0f um2, planned %.3f" $utilization $area $planned]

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

# Keep-outs
# No cell within the halo of an SRAM or a bank. Where the floorplan keeps
# placement off the SRAM pins (sram_keepout), each macro has a soft blockage.
set cell_boxes [lmap inst $cells { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set halo [expr {round($sram_halo * $dbu) - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cell_boxes {
    lassign $cell cx0 cy0 cx1 cy1
    if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} { incr intruders }
  }
}
set soft 0
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
set keepouts [expr {[info exists sram_keepout] ? [llength $macros] : 0}]
verdict keep-outs [expr {$intruders == 0 && $soft >= $keepouts}] \
  "$intruders cells inside the $sram_halo um halos of [llength $macros] macros, $soft soft blockages for $keepouts planned"

# Pin sides
# Each side of the outline is named by the way it faces, which is to the
# left of its direction on a clockwise outline.
set points [[[block] getDieAreaPolygon] getPoints]
if {[lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }
set following [concat [lrange $points 1 end] [lrange $points 0 0]]
set turn 0.0
foreach start $points end $following {
  set turn [expr {$turn + double([lindex $start 0]) * [lindex $end 1] - double([lindex $end 0]) * [lindex $start 1]}]
}
set outward [expr {$turn < 0 ? 1 : -1}]
set sides {}
foreach start $points end $following {
  lassign $start x0 y0
  lassign $end x1 y1
  if {$x0 == $x1} {
    set name [expr {($y1 - $y0) * $outward > 0 ? "west" : "east"}]
  } else {
    set name [expr {($x1 - $x0) * $outward > 0 ? "north" : "south"}]
  }
  lappend sides [list $name [um $x0] [um $y0] [um $x1] [um $y1]]
}
proc nearest_side {x y} {
  set best {}
  foreach side $::sides {
    lassign $side name x0 y0 x1 y1
    set dx [expr {$x - min(max($x, min($x0, $x1)), max($x0, $x1))}]
    set dy [expr {$y - min(max($y, min($y0, $y1)), max($y0, $y1))}]
    set gap [expr {hypot($dx, $dy)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $name $gap [expr {$name in {north south} ? $x : $y}]]
    }
  }
  return $best
}

# Settings: port patterns, their edge and the span they may take along it.
# At the top each group stays within the arm it opens onto.
if {[info exists pin_edge]} {
  set edge [dict get {bottom south top north left west right east} $pin_edge]
  set edge_length [expr {$edge in {north south} ? [um [$die dx]] : [um [$die dy]]}]
  set pin_groups [list * $edge [expr {[lindex $pin_span 0] * $edge_length}] [expr {[lindex $pin_span 1] * $edge_length}]]
} else {
  set pin_groups {}
  foreach {edge arm} {west west_arm south south_arm north north_arm} {
    lassign [dict get $floorplan_areas $arm] x0 y0 x1 y1
    lappend pin_groups [set ${edge}_ports] $edge {*}[expr {$edge eq "west" ? [list $y0 $y1] : [list $x0 $x1]}]
  }
}

# Edges that the requirements and the plan give the ports
set planned_edges [dict get {
  bank {* south}
  top  {{fill_* pf_* core_clk core_rst_n} south {lookup_* miss_*} west {ring_* scan_*} north}
} $level]

proc first_match {name groups width} {
  for {set index 0} {$index < [llength $groups]} {incr index $width} {
    foreach pattern [lindex $groups $index] {
      if {[string match $pattern $name]} { return [lrange $groups $index+1 [expr {$index + $width - 1}]] }
    }
  }
  return {}
}
set signal_pins 0
set off_outline {}
set off_settings {}
set off_plan {}
set ungrouped {}
set supply_layers {}
foreach term [[block] getBTerms] {
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_layers [[$box getTechLayer] getName]
        continue
      }
      incr signal_pins
      lassign [nearest_side [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] side gap along
      if {$gap > 0.5} { lappend off_outline $name:$side }
      set setting [first_match $name $pin_groups 4]
      set plan [first_match $name $planned_edges 2]
      if {$setting ne ""} {
        lassign $setting edge from to
        if {$side ne $edge || $along < $from || $along > $to} { lappend off_settings $name:$side }
      }
      if {$plan ne "" && $side ne [lindex $plan 0]} { lappend off_plan $name:$side }
      if {$setting eq "" && $plan eq ""} { lappend ungrouped $name:$side }
    }
  }
}
verdict pin-sides [expr {$signal_pins > 0 && [llength [concat $off_outline $off_settings $off_plan $ungrouped]] == 0}] \
  "$signal_pins signal pins, [llength $off_outline] off the outline, [llength $off_settings] off their settings' edge or span,\
 [llength $off_plan] off the planned edge, [llength $ungrouped] in no group [lrange [lsort -unique [concat $off_outline $off_settings $off_plan $ungrouped]] 0 4]"

# Macro orientation
# A macro's pin edge is the side of its outline nearest the mean of its
# placed signal pins.
proc pin_side {macro} {
  set box [$macro getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { return none }
  set east [expr {(2 * $x / $count - [$box xMin] - [$box xMax]) / [$box dx]}]
  set north [expr {(2 * $y / $count - [$box yMin] - [$box yMax]) / [$box dy]}]
  if {abs($east) > abs($north)} { return [expr {$east < 0 ? "west" : "east"}] }
  return [expr {$north < 0 ? "south" : "north"}]
}
proc inside_area {inst area} {
  lassign [dict get $::floorplan_areas $area] x0 y0 x1 y1
  set box [$inst getBBox]
  return [expr {[um [$box xMin]] >= $x0 - 1e-3 && [um [$box xMax]] <= $x1 + 1e-3 && [um [$box yMin]] >= $y0 - 1e-3 && [um [$box yMax]] <= $y1 + 1e-3}]
}

# Bank: every SRAM's pin edge faces a channel of sram_channel, clear of the
# other macros
proc faces_channel {macro} {
  global macros sram_channel sram_halo dbu core
  set side [pin_side $macro]
  set box [$macro getBBox]
  set reach [expr {round(($sram_channel - $sram_halo) * $dbu)}]
  switch $side {
    west { set x0 [expr {[$box xMin] - $reach}]; set x1 [$box xMin] }
    east { set x0 [$box xMax]; set x1 [expr {[$box xMax] + $reach}] }
    default { return 0 }
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} { return 0 }
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    if {[$near xMax] > $x0 && [$near xMin] < $x1 && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} { return 0 }
  }
  return 1
}

# Top: every bank as bank_places puts it, its pin edge toward the hub across
# the horizontal channel, and every SRAM in its column (footprint table in
# the east region, staging in the south arm) with its pins to the west
set blind {}
if {[info exists bank_places]} {
  lassign [dict get $floorplan_areas hub] x0 hub_south x1 hub_north
  foreach {name quadrant orientation} $bank_places {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      lappend blind "$name:missing"
      continue
    }
    set middle [um [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
    set toward [expr {$middle > $hub_north ? "south" : $middle < $hub_south ? "north" : "none"}]
    set side [pin_side $inst]
    if {[$inst getOrient] ne $orientation || $side ne $toward} { lappend blind "$name:[$inst getOrient]:$side" }
  }
  set sram_areas [dict create $footprint_sram east]
  foreach master_name $staging_srams { dict set sram_areas $master_name south_arm }
  foreach inst $srams {
    set master_name [[$inst getMaster] getName]
    set side [pin_side $inst]
    if {![dict exists $sram_areas $master_name] || ![inside_area $inst [dict get $sram_areas $master_name]] || $side ne "west"} {
      lappend blind "[$inst getName]:[$inst getOrient]:$side"
    }
  }
} else {
  foreach macro $macros {
    if {![faces_channel $macro]} { lappend blind "[$macro getName]:[$macro getOrient]:[pin_side $macro]" }
  }
}
verdict macro-orientation [expr {[llength $macros] > 0 && [llength $blind] == 0}] \
  "[llength $macros] macros, off plan: $blind"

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
# A search ends at its target, a port or a macro pin (instance/pin), or at
# the next flop, and keeps the cells it passed in ::passed.
proc search_forward {net target} {
  set ::passed {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getBTerms] { if {[$term getName] eq $target} { return target } }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} { return target }
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      set next [single_stage_output $inst]
      if {$next ne ""} {
        lappend ::passed $inst
        lappend queue $next
      }
    }
  }
  return ""
}
proc next_flop {net} {
  set found [search_forward $net ""]
  return [expr {$found eq "target" ? "" : $found}]
}
proc reaches {net target} { return [expr {$net ne "NULL" && [search_forward $net $target] eq "target"}] }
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
  if {$length == 0 || ![reaches $net "${scan_out_port}\[$index\]"]} {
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

# Chains through the banks
# After the top's own chains, each bank of bank_places in turn takes as many
# top chains as it has, its chain j on the next top chain, with only buffers
# on the way in and out. Repair buffers some of these nets with pairs of
# inverters, which count as buffers where a way keeps its polarity. The
# shift constraints drop hold between the clocks, so the bank chain's clock
# from the bank's settings must be the only clock at that bank's clock pin
# of the same name, and must come from the top's port of that name.
proc polarity {master} {
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend input [$mterm getName] } else { lappend output [$mterm getName] }
  }
  set pin [get_lib_pins -quiet */[$master getName]/$output]
  if {[llength $input] != 1 || [llength $pin] != 1} { return "" }
  set kinds [dict create $input buffer !$input inverter]
  set function [get_property [lindex $pin 0] function]
  return [expr {[dict exists $kinds $function] ? [dict get $kinds $function] : ""}]
}
if {[info exists bank_places]} {
  set bank_settings [interp create]
  $bank_settings eval [list source $flow_dir/kit.tcl]
  $bank_settings eval [list source $flow_dir/bank.tcl]
  set bank_chains [$bank_settings eval {set scan_chains}]
  interp delete $bank_settings

  set hop_faults {}
  set index [dict size $scan_chains]
  foreach {name quadrant orientation} $bank_places {
    dict for {chain clock} $bank_chains {
      set bank_in "$name/${scan_in_port}\[$chain\]"
      set bank_out "$name/${scan_out_port}\[$chain\]"
      set port_in [[block] findBTerm "${scan_in_port}\[$index\]"]
      if {$port_in eq "NULL" || ![reaches [$port_in getNet] $bank_in]} { lappend hop_faults "chain $index misses $bank_in" }
      set ways [list $::passed]
      set pin [[[block] findInst $name] findITerm "${scan_out_port}\[$chain\]"]
      if {![reaches [$pin getNet] "${scan_out_port}\[$index\]"]} { lappend hop_faults "$bank_out misses ${scan_out_port}\[$index\]" }
      lappend ways $::passed
      set inverters 0
      foreach way $ways {
        set inverted 0
        foreach inst $way {
          switch -- [polarity [$inst getMaster]] {
            buffer {}
            inverter { incr inverted }
            default { lappend hop_faults "chain $index passes [$inst getName] ([[$inst getMaster] getName])" }
          }
        }
        if {$inverted % 2} { lappend hop_faults "chain $index inverts on the way to or from $name" }
        incr inverters $inverted
      }
      set arriving [lsort [lmap arrival [get_property [get_pins $name/$clock] clocks] { get_name $arrival }]]
      set sources [lmap source [get_property [get_clocks $clock] sources] { get_full_name $source }]
      if {$arriving ne [list $clock] || $sources ne [list $clock]} {
        lappend hop_faults "chain $index: $name/$clock has clocks {$arriving}, $clock enters at {$sources}"
      }
      puts "  chain $index through $name chain $chain on $clock: [llength [concat {*}$ways]] cells, $inverters of them inverters"
      incr index
    }
  }
  set ports [llength [get_ports "${scan_in_port}\[*\]"]]
  verdict scan-hops [expr {[llength $hop_faults] == 0 && $index == $ports}] \
    "[expr {$index - [dict size $scan_chains]}] chains through [llength $partitions] banks, $index of $ports scan inputs [lrange $hop_faults 0 3]"
}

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
