# Spare gates on a lattice over the arms and channels
# The top's own logic clusters along the arms' edges and near the hub, and
# leaves gaps up to 43 um wide. Each lattice point that has no logic and no
# macro within reach gets a spare gate with a tie cell beside it, for later ECOs. The
# other cells stay where they are, and only the tie nets are routed. The
# finish stage sources this inside its incremental global route.

# lattice
set spare_pitch 8.64
set spare_reach 1.08
set spare_areas {north_arm hub south_arm west_arm east_arm}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_cells {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set spare_physical_pattern {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)}

source $build_dir/areas.tcl
set dbu [[block] getDbUnitsPerMicron]
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# Logic cells and macros in bins of one lattice pitch, and every cell and
# blockage by row band, for the free-site search
set pitch [to_dbu $spare_pitch]
set reach [to_dbu $spare_reach]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set logic_bins [dict create]
set taken [dict create]
proc take {x0 y0 x1 y1} {
  for {set band [expr {$y0 / $::row_height}]} {$band * $::row_height < $y1} {incr band} {
    dict lappend ::taken $band [list $x0 $x1]
  }
}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] eq "NONE"} continue
  take $x0 $y0 $x1 $y1
  set master [$inst getMaster]
  if {[regexp $spare_physical_pattern [$master getName]]} continue
  for {set bx [expr {$x0 / $pitch}]} {$bx <= $x1 / $pitch} {incr bx} {
    for {set by [expr {$y0 / $pitch}]} {$by <= $y1 / $pitch} {incr by} {
      dict lappend logic_bins "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc logic_near {x y} {
  set bx [expr {$x / $::pitch}]
  set by [expr {$y / $::pitch}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![dict exists $::logic_bins "[expr {$bx + $dx}] [expr {$by + $dy}]"]} continue
      foreach box [dict get $::logic_bins "[expr {$bx + $dx}] [expr {$by + $dy}]"] {
        lassign $box x0 y0 x1 y1
        set distance_x [expr {max($x0 - $x, $x - $x1, 0)}]
        set distance_y [expr {max($y0 - $y, $y - $y1, 0)}]
        if {max($distance_x, $distance_y) <= $::reach} { return 1 }
      }
    }
  }
  return 0
}

# Rows by band, with their extent, site width and orientation
set rows_by_band [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend rows_by_band [expr {[$box yMin] / $row_height}] \
    [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMin]]
}

# Free span of the given width in a row band, nearest to x, within reach
proc free_span {band x width} {
  if {![dict exists $::rows_by_band $band]} { return {} }
  set used [expr {[dict exists $::taken $band] ? [dict get $::taken $band] : {}}]
  foreach row [dict get $::rows_by_band $band] {
    lassign $row row_x0 row_x1 site orient row_y
    set start [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    for {set step 0} {$step * $site <= $::reach} {incr step} {
      foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        set right [expr {$left + $width}]
        if {$left < $row_x0 || $right > $row_x1} continue
        set clear 1
        foreach span $used {
          if {[lindex $span 0] < $right && [lindex $span 1] > $left} { set clear 0; break }
        }
        if {$clear} { return [list $left $row_y $orient] }
      }
    }
  }
  return {}
}

# Lattice over the arms, the hub and the channels in front of the banks
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set gate_masters [lmap name $spare_cells { [ord::get_db] findMaster $name }]
set points [dict create]
foreach area_name $spare_areas {
  lassign [lmap value [dict get $floorplan_areas $area_name] { to_dbu $value }] x0 y0 x1 y1
  for {set x [expr {($x0 / $pitch) * $pitch + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
    for {set y [expr {($y0 / $pitch) * $pitch + $pitch / 2}]} {$y < $y1} {incr y $pitch} {
      if {$x > $x0 && $y > $y0} { dict set points "$x $y" 1 }
    }
  }
}

set spares 0
set skipped 0
set unplaced {}
foreach point [dict keys $points] {
  lassign $point x y
  if {[logic_near $x $y]} {
    incr skipped
    continue
  }
  set gate_master [lindex $gate_masters [expr {$spares % [llength $gate_masters]}]]
  set width [expr {[$tie_master getWidth] + [$gate_master getWidth]}]
  set band [expr {$y / $row_height}]
  set slot {}
  foreach offset {0 -1 1 -2 2 -3 3} {
    set slot [free_span [expr {$band + $offset}] $x $width]
    if {[llength $slot]} break
  }
  if {![llength $slot]} {
    lappend unplaced [format "%.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    continue
  }
  lassign $slot left row_y orient

  set tie [odb::dbInst_create [block] $tie_master spare_tie_$spares]
  set gate [odb::dbInst_create [block] $gate_master spare_$spares]
  set net [odb::dbNet_create [block] spare_tie_net_$spares]
  $tie setOrient $orient
  $tie setLocation $left $row_y
  $gate setOrient $orient
  $gate setLocation [expr {$left + [$tie_master getWidth]}] $row_y
  foreach inst [list $tie $gate] { $inst setPlacementStatus FIRM }
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { [$tie findITerm [$mterm getName]] connect $net }
  }
  foreach mterm [$gate_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      [$gate findITerm [$mterm getName]] connect $net
    }
  }
  foreach object [list $tie $gate $net] { $object setDoNotTouch 1 }
  take $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]
  incr spares
}
global_connect
puts "Spares: $spares placed, $skipped lattice points with logic in reach, [llength $unplaced] without a free site"
# A point without a free site lies among packed cells, which the gap check
# counts as logic in any case.
foreach point $unplaced { puts "  no free site at $point" }
