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

# Banned instances with a replacement of the same function and footprint.
# Returns the names of the swapped instances and of those that were BUFx2.
proc swap_banned_cells {} {
  set swapped {}
  set buffers {}
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_banned $master_name]} continue
    lassign [vt_suffix $master_name] base suffix
    if {![dict exists $::eco_swaps $base]} continue
    swap_master $inst [dict get $::eco_swaps $base]$suffix
    lappend swapped [$inst getName]
    if {$base eq "BUFx2"} { lappend buffers [$inst getName] }
  }
  return [dict create swapped $swapped buffers $buffers]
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
      lassign [vt_suffix [[$inst getMaster] getName]] base suffix
      swap_master $inst $eco_upsized_buffer$suffix
      lappend upsized [$inst getName]
    }
  }
  return $upsized
}

# New cells, and resized cells that outgrew their old footprint, are
# legalized. Every other cell is locked at its place in the snapshot and
# set back to PLACED after. The repair shifts neighbours aside when it
# upsizes a cell, so these are put back first.
proc legalize_changed {snapshot} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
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
proc wire_still_fits {net inst} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set rects [m1_rects $inst]
  set net_name [$net getName]
  if {![dict exists $rects $net_name]} { return 0 }
  set box [$inst getBBox]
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

# Destroys the wires of the nets on new and moved cells, and of the nets
# whose wire no longer fits a resized cell. Returns the nets touched.
proc destroy_touched_wires {snapshot} {
  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $snapshot $name]} {
      lassign [dict get $snapshot $name] old_master x y orient
      lassign [$inst getLocation] new_x new_y
      set moved [expr {$x != $new_x || $y != $new_y || $orient ne [$inst getOrient]}]
      if {!$moved && $old_master eq $master_name} continue
    } else {
      set moved 1
    }
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$moved || ![wire_still_fits $net $inst]} { dict set touched [$net getName] $net }
    }
  }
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

# Detailed route of the nets without wires. A pin without an access point
# (DRT-1231) can stop the router on nets that the ECO did not touch: their
# wires are destroyed as well and the route is run again. Returns the nets
# that were routed.
proc route_touched {report} {
  set routed [unrouted_nets]
  puts "eco: [llength $routed] nets to route"
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} break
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
  for {set again 1} {$count > 0 && $again <= $::eco_route_calls} {incr again} {
    record router_violations/[file rootname [file tail $report]]_call_$again $count
    set offending [violation_nets $report]
    puts "eco: wires of [llength $offending] nets destroyed for violations"
    foreach net $offending {
      lappend routed [$net getName]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $report -verbose 1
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
