# C4 bumps
# The bumps form a checkerboard: a rail's bumps stand on its M9 straps, in
# rows 50 um apart that are in phase with its strap groups. Each bump is
# listed as points along its strap, over the width of the pad.
set dbu [[block] getDbUnitsPerMicron]
set pitch [expr {round($bump_pitch * $dbu)}]
set pad_half [expr {round($bump_pad / 2 * $dbu)}]
set bump_file [open $bump_list w]
foreach net_name {VDD VSS} {
  set columns {}
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
      if {[[$wire getTechLayer] getName] ne "M9"} continue
      lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  set columns [lsort -integer -index 0 -unique $columns]
  set group_center [expr {[lindex $columns 0 0] - round([lindex $pdn_m9_group 0] * $dbu)}]
  set phase [expr {($group_center + round($bump_row_shift * $dbu)) % $pitch}]
  foreach column $columns {
    lassign $column x y0 y1

    # Only the straps under the pad take its current directly.
    set from_center [expr {($x - $group_center) % $pitch}]
    if {$from_center > $pitch / 2} { set from_center [expr {$from_center - $pitch}] }
    if {abs($from_center) + round($pdn_m9_width / 2 * $dbu) > $pad_half} continue
    for {set y [expr {$y0 - ($y0 % $pitch) + $phase}]} {$y <= $y1} {incr y $pitch} {
      if {$y - $pad_half < $y0 || $y + $pad_half > $y1} continue
      for {set point -2} {$point <= 2} {incr point} {
        set y_point [expr {$y + $point * $pad_half / 2}]
        puts $bump_file [format "%s M9 %.3f %.3f" $net_name [expr {double($x) / $dbu}] [expr {double($y_point) / $dbu}]]
      }
    }
  }
}
close $bump_file
