# Edits of the late kit update ECO

# Same footprint where the kit has one. BUFx2 becomes the hold buffer of
# its size, since 4,100 of the bank's 4,900 are hold buffers; those that
# then cost setup are upsized afterwards.
set eco_swaps {
  INVxp33      INVxp67
  CKINVDCx5p33 CKINVDCx8
  HB1xp67      HB2xp67
  BUFx2        HB2xp67
}
set eco_upsized_buffer BUFx3

# The four-input AND-OR and OR-AND cells have no allowed size. Each becomes
# the inverting cell on the same inputs and an inverter, which fill the old
# footprint exactly where the sizes allow (OA211x2 is two sites short, so
# its inverter is moved).
# banned cell, inverting cell, inverter, pins renamed
set eco_splits {
  AO22x1  {AOI22xp5  INVx1}
  AO22x2  {AOI22xp5  INVx2}
  AO211x2 {AOI211x1  INVx2}
  AO31x2  {AOI31xp67 INVx1}
  OA22x2  {OAI22xp5  INVx2}
  OA211x2 {OAI211xp5 INVx2}
  OA31x2  {OAI31xp33 INVx2 {B1 B}}
}

proc vt_suffix {master_name} {
  if {![regexp {^(.*)(_ASAP7_75t_(L|R|SL))$} $master_name -> base suffix]} {
    error "no threshold suffix on $master_name"
  }
  return [list $base $suffix]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no LEF master $name" }
  return $master
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend iterms $iterm
  }
  return $iterms
}

# Placement and master of every instance
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[block] getInsts] {
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $snapshot
}

proc compare_snapshot {snapshot} {
  set changes [dict create added {} resized {} moved {} removed {}]
  set seen [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    if {![dict exists $snapshot $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $snapshot $name] old_master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$old_master ne $master} { dict lappend changes resized $name }
    if {$x != $new_x || $y != $new_y || $orient ne [$inst getOrient]} { dict lappend changes moved $name }
  }
  foreach name [dict keys $snapshot] {
    if {![dict exists $seen $name]} { dict lappend changes removed $name }
  }
  return $changes
}

proc swap_master {inst new_name} {
  lassign [$inst getLocation] x y
  if {![$inst swapMaster [find_master $new_name]]} {
    error "[$inst getName]: [[$inst getMaster] getName] can't be swapped for $new_name"
  }
  # A mirrored instance keeps its origin on the far edge, so its lower left
  # corner is put back.
  $inst setLocation $x $y
}

# Hold buffers of the closed layout, by the names that hold repair gives
proc is_hold_buffer {name} {
  regexp {(^|[./])hold[0-9]+$} $name
}

# Free room in the rows, for cells that grow into a free site beside them.
# Each row keeps its cells by left edge; blockages count as cells, and a
# cell may not leave its row's span.
proc build_row_index {} {
  global row_lefts row_names row_span cell_left cell_right
  array unset row_lefts; array unset row_names; array unset row_span
  array unset cell_left; array unset cell_right
  set cells {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend row_span([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set cell_left($name) [$box xMin]
    set cell_right($name) [$box xMax]
    lappend cells [list [$box yMin] [$box xMin] $name]
  }
  set index 0
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    foreach y [array names row_span] {
      if {$y < [$box yMin] || $y >= [$box yMax]} continue
      set name "blockage [incr index]"
      set cell_left($name) [$box xMin]
      set cell_right($name) [$box xMax]
      lappend cells [list $y [$box xMin] $name]
    }
  }
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell y x name
    lappend row_lefts($y) $x
    lappend row_names($y) $name
  }
}

# Room to the left and right of a cell: up to its neighbours or the end of
# its row's span
proc free_room {inst} {
  global row_lefts row_names row_span cell_left cell_right
  set name [$inst getName]
  set y [[$inst getBBox] yMin]
  if {![info exists row_span($y)]} { return {0 0} }
  set x0 $cell_left($name)
  set x1 $cell_right($name)
  set left_limit ""
  set right_limit ""
  foreach span $row_span($y) {
    lassign $span s0 s1
    if {$s0 <= $x0 && $x1 <= $s1} { set left_limit $s0; set right_limit $s1 }
  }
  if {$left_limit eq ""} { return {0 0} }
  set names $row_names($y)
  set position [lsearch -exact $names $name]
  if {$position < 0} { return {0 0} }
  # neighbours that end left of the cell and start right of it; a cell of
  # the same left edge may stand on either side of it in the list
  foreach other [lrange $names [expr {max(0, $position - 8)}] [expr {$position + 8}]] {
    if {$other eq $name} continue
    if {$cell_right($other) <= $x0} {
      set left_limit [expr {max($left_limit, $cell_right($other))}]
    } elseif {$cell_left($other) >= $x1} {
      set right_limit [expr {min($right_limit, $cell_left($other))}]
    } else {
      return {0 0}
    }
  }
  return [list [expr {$x0 - $left_limit}] [expr {$right_limit - $x1}]]
}

# Swaps a cell for a wider master into the free site beside it, on the side
# that keeps its input pin in place where there is room. Returns 0 and
# changes nothing if neither side has room.
proc grow_in_place {inst new_name} {
  global cell_left cell_right
  set grow [expr {[[find_master $new_name] getWidth] - [[$inst getMaster] getWidth]}]
  lassign [free_room $inst] left right
  set sides [expr {[$inst getOrient] in {R0 MX} ? {right left} : {left right}}]
  foreach side $sides {
    if {$side eq "right" && $right >= $grow} {
      swap_master $inst $new_name
    } elseif {$side eq "left" && $left >= $grow} {
      lassign [$inst getLocation] x y
      swap_master $inst $new_name
      $inst setLocation [expr {$x - $grow}] $y
    } else {
      continue
    }
    set box [$inst getBBox]
    set cell_left([$inst getName]) [$box xMin]
    set cell_right([$inst getName]) [$box xMax]
    dict set ::grown_in_place [$inst getName] [list {*}[$inst getLocation] [$box dx]]
    return 1
  }
  return 0
}
set grown_in_place [dict create]

# Banned instances with a replacement of the same function and footprint.
# Returns the names of the swapped instances and of those that were BUFx2.
# With eco_in_place, a BUFx2 that hold repair did not insert takes the
# stronger buffer of the next size where a free site beside it holds it.
proc swap_banned_cells {} {
  set swapped {}
  set buffers {}
  set grown 0
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_banned $master_name]} continue
    lassign [vt_suffix $master_name] base suffix
    if {![dict exists $::eco_swaps $base]} continue
    lappend swapped [$inst getName]
    if {$base eq "BUFx2"} {
      lappend buffers [$inst getName]
      if {$::eco_in_place && ![is_hold_buffer [$inst getName]]
          && [grow_in_place $inst $::eco_upsized_buffer$suffix]} {
        incr grown
        continue
      }
    }
    swap_master $inst [dict get $::eco_swaps $base]$suffix
  }
  return [dict create swapped $swapped buffers $buffers grown $grown]
}

# Every other banned instance becomes the inverting gate under its own name
# and an inverter after it. Returns the names of the split instances and
# their output nets, which the inverters now drive.
proc split_banned_cells {} {
  set block [block]
  set split {}
  set nets {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_banned $master_name]} continue
    lassign [vt_suffix $master_name] base suffix
    set name [$inst getName]
    if {![dict exists $::eco_splits $base]} { error "$name: no replacement for $master_name" }

    lassign [dict get $::eco_splits $base] gate inverter renames
    set gate_master [find_master $gate$suffix]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set output [$inst findITerm Y]
    set output_net [$output getNet]

    if {![llength $renames]} {
      swap_master $inst $gate$suffix
    } else {
      # pins of another name: the instance is made again under its own name
      set connections {}
      foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $renames $pin]} { set pin [dict get $renames $pin] }
        lappend connections $pin [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $gate_master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
      set output [$inst findITerm Y]
    }

    # output inverter just after the gate, in the same row
    set new_net [odb::dbNet_create $block eco_net_$name]
    $output disconnect
    $output connect $new_net
    set inverter_inst [odb::dbInst_create $block [find_master $inverter$suffix] eco_inv_$name]
    [$inverter_inst findITerm A] connect $new_net
    [$inverter_inst findITerm Y] connect $output_net
    $inverter_inst setOrient $orient
    $inverter_inst setLocation [expr {$x + [$gate_master getWidth]}] $y
    $inverter_inst setPlacementStatus PLACED

    lappend split $name
    lappend nets [$output_net getName]
  }
  return [dict create split $split nets $nets]
}

# Former BUFx2 that are now hold buffers and end up on a setup path that
# misses are upsized, in rounds, since each upsizing moves the slack of
# the others.
proc upsize_slow_buffers {names} {
  global eco_setup_margin eco_upsized_buffer
  set upsized {}
  set fast {}
  set start_suffix [dict create]
  for {set round 0} {$round < 5} {incr round} {
    set slow {}
    foreach name $names {
      set inst [[block] findInst $name]
      if {![string match HB* [[$inst getMaster] getName]]} continue
      set slack [get_property [get_pins $name/Y] slack_max]
      if {$slack ne "INF" && $slack < $eco_setup_margin} { lappend slow $inst }
    }
    if {![llength $slow]} break
    foreach inst $slow {
      set name [$inst getName]
      lassign [vt_suffix [[$inst getMaster] getName]] base suffix
      if {!$::eco_in_place} {
        swap_master $inst $eco_upsized_buffer$suffix
        lappend upsized $name
        continue
      }
      # In place: the next size into a free site beside it; where there is
      # none, first the fastest threshold of the same footprint, and the
      # next size that legalization places only if that is still slow.
      if {![dict exists $start_suffix $name]} { dict set start_suffix $name $suffix }
      set own_suffix [dict get $start_suffix $name]
      if {[grow_in_place $inst $eco_upsized_buffer$own_suffix]} {
        lappend upsized $name
      } elseif {$suffix ne "_ASAP7_75t_SL"} {
        swap_master $inst ${base}_ASAP7_75t_SL
        lappend fast $name
      } else {
        swap_master $inst $eco_upsized_buffer$own_suffix
        lappend upsized $name
      }
    }
  }
  if {$::eco_in_place} { record buffers_fast_threshold [llength [lsort -unique $fast]] }
  return $upsized
}

# New cells, and resized cells that outgrew their old footprint, are
# legalized. Every other cell is locked at its place in the snapshot and
# set back to PLACED after. The repair shifts neighbours aside when it
# upsizes a cell, so these are put back first.
# Cells grown into a free site are legal already and stay where they are.
proc legalize_changed {snapshot} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::grown_in_place $name]} {
      lassign [dict get $::grown_in_place $name] x y width
      if {[[$inst getMaster] getWidth] == $width} {
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    if {![dict exists $snapshot $name]} continue
    lassign [dict get $snapshot $name] start_master x y orient
    if {[[$inst getMaster] getWidth] > [[find_master $start_master] getWidth]} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# M1 rectangles of an instance's master as placed, by the nets they belong to
proc m1_rects {inst} {
  set own [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M1"} { dict lappend own $key $rect }
    }
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M1"} continue
    set rect [odb::Rect]
    $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $rect
    dict lappend own "" $rect
  }
  return $own
}

proc overlaps {rect x0 y0 x1 y1} {
  expr {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]}
}

# A net keeps its wire at an instance whose master changed in place if
# every M1 via and M1 wire of the net over the instance is centred on the
# net's own pin shapes and touches no other M1 shape of the new master.
# A cell that moved is looked at over its old and new places together.
proc wire_still_fits {net inst {old_box ""}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set rects [m1_rects $inst]
  set net_name [$net getName]
  if {![dict exists $rects $net_name]} { return 0 }
  set box [odb::Rect]
  set inst_box [$inst getBBox]
  $box init [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]
  if {$old_box ne ""} { $box merge $old_box }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set landed 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
    } elseif {[[$shape getTechLayer] getName] ne "M1"} {
      continue
    }
    set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
    if {!([$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax])} continue
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set centred 0
    foreach rect [dict get $rects $net_name] {
      if {[$rect xMin] <= $cx && $cx <= [$rect xMax] && [$rect yMin] <= $cy && $cy <= [$rect yMax]} { set centred 1 }
    }
    if {!$centred} { return 0 }
    dict for {other other_rects} $rects {
      if {$other eq $net_name} continue
      foreach rect $other_rects {
        if {[overlaps $rect $x0 $y0 $x1 $y1]} { return 0 }
      }
    }
    set landed 1
  }
  return $landed
}

# Nets on new and moved cells, and nets whose wire no longer fits a resized
# cell. With eco_in_place, a cell that moved within its row by up to a few
# sites keeps the wires that still fit it.
proc touched_nets {snapshot} {
  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set old_box ""
    if {[dict exists $snapshot $name]} {
      lassign [dict get $snapshot $name] old_master x y orient
      lassign [$inst getLocation] new_x new_y
      set moved [expr {$x != $new_x || $y != $new_y || $orient ne [$inst getOrient]}]
      if {!$moved && $old_master eq $master_name} continue
      if {$moved && $::eco_in_place && $y == $new_y && $orient eq [$inst getOrient] && abs($x - $new_x) <= 216} {
        set old_master_box [[find_master $old_master] getWidth]
        set old_box [odb::Rect]
        $old_box init $x $y [expr {$x + $old_master_box}] [expr {$y + [[$inst getMaster] getHeight]}]
        set moved 0
      }
    } else {
      set moved 1
    }
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$moved || ![wire_still_fits $net $inst $old_box]} { dict set touched [$net getName] $net }
    }
  }
  return $touched
}

# Destroys the wires of the touched nets. Returns their names.
proc destroy_touched_wires {snapshot} {
  set touched [touched_nets $snapshot]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict keys $touched]
}

# Signal nets with more than one pin and no wire
proc unrouted_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets [$net getName]
  }
  return $nets
}

proc count_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# Nets named in a router message, directly or by an instance pin
proc nets_in_message {message} {
  set nets {}
  foreach token [regexp -all -inline {[^\s,;:'"()<>]+} $message] {
    set net [[block] findNet $token]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $token -> inst_name pin]} {
      set inst [[block] findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
    }
    if {$net ne "NULL"} { lappend nets $net }
  }
  return [lsort -unique $nets]
}

# Signal nets that the router's report names in its violations
proc violation_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  return [lsort -unique $nets]
}

# Signal nets with wire inside a margin around any violation of a report,
# clock nets aside. An open at a pin takes no window: the wires round the
# 19 opens that one route left were those of 1,304 nets, or 560 on the
# pin's layers and those next to it, and routed again they left thousands
# of violations.
proc window_nets {report margin_um} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $scale)}]
  set handle [open $report]
  set text [read $handle]
  close $handle
  # The router writes an open's box with spaces inside the brackets.
  set number {\s*([-\d.]+)\s*}
  set pattern "violation type: (\[^\n\]+)\n\[^\n\]*\n\\s*bbox = \\($number,$number\\) - \\($number,$number\\)"
  set windows {}
  set read 0
  foreach {match type x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    incr read
    if {[string trim $type] eq "Open"} continue
    lappend windows [list [expr {round($x0 * $scale) - $margin}] [expr {round($y0 * $scale) - $margin}] \
      [expr {round($x1 * $scale) + $margin}] [expr {round($y1 * $scale) + $margin}]]
  }
  set violations [regexp -all -line {^violation type} $text]
  if {$read != $violations} { error "$report: $read boxes read for $violations violations" }
  set nets {}
  set shape [odb::dbShape]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set near {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { lappend near $window }
    }
    if {![llength $near]} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set inside 0
    while {!$inside && [$iterator next $shape]} {
      foreach window $near {
        lassign $window x0 y0 x1 y1
        if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} { set inside 1; break }
      }
    }
    if {$inside} { lappend nets $net }
  }
  return $nets
}

# Detailed route of the nets without wires. A pin without an access point
# (DRT-1231) can stop the router on nets that the ECO did not touch: their
# wires are destroyed as well and the route is run again. Returns the nets
# that were routed.
proc route_touched {report} {
  set routed [unrouted_nets]
  puts "eco: [llength $routed] nets to route"
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -verbose 1 {*}$::eco_route_options} message]} break
    if {$attempt > 2 || ![string match *DRT-1231* $message]} { error $message }
    set blocked [nets_in_message $message]
    if {![llength $blocked]} { error "DRT-1231 without a net named: $message" }
    puts "eco: DRT-1231, wires of [llength $blocked] nets destroyed"
    foreach net $blocked {
      lappend routed [$net getName]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  # Where a call stops with violations left, the signal nets that they name
  # lose their wires and are routed again on their guides. Calls that only
  # went on from the old wires left 34 of the top's 41 violations.
  set count [count_violations $report]
  if {$count > $::eco_route_give_up} {
    record router_violations/[file rootname [file tail $report]] $count
    error "$count router violations after the first call, see $report"
  }
  for {set again 1} {$count > 0 && $again <= $::eco_route_calls} {incr again} {
    record router_violations/[file rootname [file tail $report]]_call_$again $count
    set offending [violation_nets $report]
    if {$::eco_route_window_um > 0} {
      set offending [lsort -unique [concat $offending [window_nets $report $::eco_route_window_um]]]
    }
    puts "eco: wires of [llength $offending] nets destroyed for violations"
    foreach net $offending {
      lappend routed [$net getName]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $report -verbose 1 {*}$::eco_route_options
    set count [count_violations $report]
  }
  record router_violations/[file rootname [file tail $report]] $count
  if {$count > 0} { error "$count router violations left, see $report" }
  return [lsort -unique $routed]
}

# SPEF without the nets whose connections changed, whose old wires no
# longer fit them
proc filter_spef {in_file out_file skip} {
  set skip_names [dict create]
  foreach name $skip { dict set skip_names [string map {\\ ""} $name] 1 }
  set in [open $in_file]
  set out [open $out_file w]
  set names [dict create]
  set section ""
  set dropping 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} { set section map }
    if {[string match {\*D_NET *} $line]} {
      set section nets
      set key [lindex $line 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set dropping [dict exists $skip_names [string map {\\ ""} $name]]
    }
    if {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> key name]} { dict set names $key $name }
    if {!$dropping} { puts $out $line }
    if {$dropping && [string match {\*END*} $line]} { set dropping 0 }
  }
  close $in
  close $out
}

proc filtered_spefs {files skip prefix} {
  set filtered [dict create]
  set done [dict create]
  dict for {tag file} $files {
    if {![dict exists $done $file]} {
      dict set done $file ${prefix}_$tag.spef
      filter_spef $file ${prefix}_$tag.spef $skip
    }
    dict set filtered $tag [dict get $done $file]
  }
  return $filtered
}

# Nets with a pin over its slew or load limit
proc limit_violation_nets {} {
  with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
  set names [dict create]
  foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $violators] {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net ne ""} { dict set names [get_full_name $net] 1 }
  }
  return [dict keys $names]
}

# Nets on the worst path to each end that misses setup at the slow corner
# whose routed wire is over ratio times the half perimeter of their pins,
# and 10 um longer
proc detoured_nets {ratio} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
    foreach point [get_property $end points] { lappend candidates [get_property $point pin] }
  }
  set seen [dict create]
  set detoured {}
  foreach pin $candidates {
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net eq ""} continue
    dict set seen [get_full_name $sta_net] 1
  }
  # and the nets that miss their slew or load limit
  foreach name [limit_violation_nets] { dict set seen $name 1 }
  foreach name [dict keys $seen] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [[$net getWire] getLength]
    if {$length > $ratio * $span + 10 * $scale} {
      lappend detoured $net
      puts [format "eco: detour %s %.1f um for %.1f um of pins" $name [expr {double($length) / $scale}] [expr {double($span) / $scale}]]
    }
  }
  return $detoured
}

# Routes nets again from new global routes, ahead of the other nets. The
# global route takes a net up again once one of its pins is connected anew.
proc reroute_nets {nets report} {
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  set ::eco_route_options [list -first_nets [lmap net $nets { $net getName }]]
  set routed [route_touched $report]
  set ::eco_route_options {}
  return $routed
}

# Setup and hold at each corner, with the endpoints that miss
proc report_eco_timing {stage} {
  global build_dir
  foreach corner {slow fast} {
    record setup_${corner}_ps/$stage [format %.1f [worst_slack -max -corner $corner]]
    record hold_${corner}_ps/$stage [format %.1f [worst_slack -min -corner $corner]]
  }
  record setup_failing/$stage [sta::endpoint_violation_count max]
  record hold_failing/$stage [sta::endpoint_violation_count min]
  record slew_cap_failing/$stage [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $build_dir/reports/eco_${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $build_dir/reports/eco_${stage}_hold.rpt
}

proc timing_met {} {
  expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}
