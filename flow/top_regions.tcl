# Cell density in each area of the top floorplan after placement

source [file dirname [info script]]/common.tcl

read_views {slow}
read_db $build_dir/place.odb
source $build_dir/areas.tcl

set dbu [[block] getDbUnitsPerMicron]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
}

# Row area and placed cell area in each area. A cell counts where its centre
# lies. Taps and end caps add to the area, since they take row space, but
# not to the count of cells.
set row_boxes [lmap row [[block] getRows] { box_of $row }]
set report [open $build_dir/reports/regions.txt w]
set failed 0
foreach out [list stdout $report] {
  puts $out [format "%-10s %10s %10s %8s %6s" area row_um2 cell_um2 density cells]
}
dict for {name area} $floorplan_areas {
  set row_area 0.0
  foreach row $row_boxes { set row_area [expr {$row_area + [overlap $row $area]}] }
  lassign $area x0 y0 x1 y1
  set cell_area 0.0
  set cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set cell_area [expr {$cell_area + ($cx1 - $cx0) * ($cy1 - $cy0)}]
    if {[$master getType] eq "CORE"} { incr cells }
  }
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
  foreach out [list stdout $report] {
    puts $out [format "%-10s %10.1f %10.1f %7.1f%% %6d" $name $row_area $cell_area [expr {100 * $density}] $cells]
  }
  if {$name eq "hub" && 100 * $density > $hub_max_density} { set failed 1 }
}
close $report

if {$failed} { error "hub density is over $hub_max_density%" }
