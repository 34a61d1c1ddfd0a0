# Scan chains reordered along the clock tree's leaves, right after the tree
#
# The chains were stitched by location before the tree, so neighbours in a
# chain often hang on different leaves, and the skew between two leaves makes
# the hop from one flop's QN to the next one's SI fail hold at the fast
# corner. Here each chain keeps its flops, its first and its last flop (so
# the scan ports, the crossing rule at the chain's end and the chain report
# stay as they are), and its inner flops are taken leaf by leaf: the leaves
# (the drivers of the flops' clock pins) in a snake over the centres of their
# flops, and each leaf's flops in a snake of their own.

set dbu [[block] getDbUnitsPerMicron]

proc scan_order_xy {inst} {
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]
}

# Items are {key x y}; bands of the given height, east to west and back.
proc scan_order_snake {items band} {
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? -$x : $x}] $key]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $sorted { lindex $item 2 }]
}

proc scan_order_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

# The flop whose SI a net reaches, through buffers that the repair before
# the tree put on the hop; empty at the chain's end.
proc scan_order_next {nets} {
  for {set hops 0} {$hops < 20 && [llength $nets]} {incr hops} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {![[$inst getMaster] isSequential] && [llength [$inst getITerms]] <= 4} {
          lappend ::scan_order_hop_cells $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc scan_order_chain {index} {
  set net [[[block] findBTerm "$::scan_in_port\[$index\]"] getNet]
  set inst [scan_order_next [list $net]]
  if {$inst eq ""} { error "scan chain $index: no flop behind $::scan_in_port\[$index\]" }
  set chain [list $inst]
  while {1} {
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} break
    set inst [scan_order_next [list $qn]]
    if {$inst eq ""} break
    if {[llength $chain] > 100000} { error "scan chain $index does not end" }
    lappend chain $inst
  }
  return $chain
}

proc scan_order_leaf_changes {chain} {
  set changes 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[scan_order_leaf [lindex $chain $i]] ne [scan_order_leaf [lindex $chain $i-1]]} { incr changes }
  }
  return $changes
}

set scan_order_report [open $build_dir/reports/scan_order.txt w]
puts $scan_order_report "chain clock flops leaves leaf_changes_before leaf_changes_after"
set scan_order_restitched 0
set scan_order_hop_cells {}
foreach {index clock} $scan_chains {
  set chain [scan_order_chain $index]
  set inner [lrange $chain 1 end-1]
  set groups [dict create]
  foreach inst $inner { dict lappend groups [scan_order_leaf $inst] $inst }
  set leaves {}
  dict for {leaf insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [scan_order_xy $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend leaves [list $leaf [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }
  set order [list [lindex $chain 0]]
  foreach leaf [scan_order_snake $leaves $scan_leaf_band] {
    lappend order {*}[scan_order_snake [lmap inst [dict get $groups $leaf] { list $inst {*}[scan_order_xy $inst] }] $scan_band]
  }
  lappend order [lindex $chain end]
  if {[lsort [lmap inst $order { $inst getName }]] ne [lsort [lmap inst $chain { $inst getName }]]} {
    error "scan chain $index: the new order does not hold the same flops"
  }

  # Each flop's SI takes the QN net of the flop before it.
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order $i-1]
    set qn_pin [$previous findITerm QN]
    set qn [$qn_pin getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create [block] "[$previous getName]_QN"]
      $qn_pin connect $qn
    }
    set si [[lindex $order $i] findITerm SI]
    $si disconnect
    $si connect $qn
    incr scan_order_restitched
  }
  puts $scan_order_report [format "%d %s %d %d %d %d" $index $clock [llength $chain] [dict size $groups] \
    [scan_order_leaf_changes $chain] [scan_order_leaf_changes $order]]
}

# Buffers that the hops passed through and that now drive nothing go.
set scan_order_removed 0
for {set again 1} {$again} {} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $scan_order_hop_cells] {
    set out ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
    set loads 0
    if {$out ne "" && $out ne "NULL"} {
      foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      incr loads [llength [$out getBTerms]]
    }
    if {$loads} { lappend kept $inst; continue }
    odb::dbInst_destroy $inst
    if {$out ne "" && $out ne "NULL" && ![llength [$out getITerms]]} { odb::dbNet_destroy $out }
    incr scan_order_removed
    set again 1
  }
  set scan_order_hop_cells $kept
}
puts $scan_order_report "restitched $scan_order_restitched SI pins, removed $scan_order_removed buffers left without loads"
close $scan_order_report
puts "scan order: restitched $scan_order_restitched SI pins, removed $scan_order_removed buffers"
