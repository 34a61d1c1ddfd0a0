# Track use of the horizontal channel where it enters the hub

source $build_dir/areas.tcl
set channel_dbu [[block] getDbUnitsPerMicron]
lassign [dict get $floorplan_areas hub] channel_x channel_y0 channel_x1 channel_y1
set boundary [expr {round($channel_x * $channel_dbu)}]
set channel_low [expr {round($channel_y0 * $channel_dbu)}]
set channel_high [expr {round($channel_y1 * $channel_dbu)}]
set channel_layers {M4 M6}

# Nets whose guides cross the boundary on each layer. A guide box spans the
# gcells of one segment, so a crossing segment holds the boundary inside its
# box.
set guide_file $build_dir/reports/global_route.guide
write_guides $guide_file
set crossings [dict create]
foreach layer_name $channel_layers { dict set crossings $layer_name {} }
set guides [open $guide_file]
set net_name ""
while {[gets $guides line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ni {( )}} {
    set net_name [lindex $fields 0]
    continue
  }
  if {[llength $fields] != 5} continue
  lassign $fields x0 y0 x1 y1 layer_name
  if {$layer_name ni $channel_layers} continue
  if {$x0 < $boundary && $x1 > $boundary && $y0 >= $channel_low && $y1 <= $channel_high} {
    dict lappend crossings $layer_name $net_name
  }
}
close $guides

# Tracks across the channel, and those that the supply straps cover
proc channel_tracks {layer} {
  global channel_low channel_high boundary
  set grid [[block] findTrackGrid $layer]
  set tracks {}
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
    lassign [$grid getGridPatternY $pattern] origin count step
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$origin + $index * $step}]
      if {$y >= $channel_low && $y < $channel_high} { lappend tracks $y }
    }
  }
  set half_width [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {[$wire xMin] < $boundary && [$wire xMax] > $boundary} {
          lappend straps [list [expr {[$wire yMin] - $half_width}] [expr {[$wire yMax] + $half_width}]]
        }
      }
    }
  }
  set covered 0
  foreach y $tracks {
    foreach strap $straps {
      if {[lindex $strap 0] < $y && [lindex $strap 1] > $y} {
        incr covered
        break
      }
    }
  }
  return [list [llength $tracks] $covered]
}

set channel_report [open $build_dir/reports/channel_use.txt w]
foreach out [list stdout $channel_report] {
  puts $out [format "Horizontal channel at x = %.3f um, y %.3f to %.3f um, global route" $channel_x $channel_y0 $channel_y1]
  puts $out [format "%-6s %7s %8s %6s %6s %9s" layer tracks supply free nets use]
}
set total_nets 0
set total_free 0
foreach layer_name $channel_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [channel_tracks $layer] track_count covered
  set free [expr {$track_count - $covered}]
  set nets [llength [lsort -unique [dict get $crossings $layer_name]]]
  incr total_nets $nets
  incr total_free $free
  foreach out [list stdout $channel_report] {
    puts $out [format "%-6s %7d %8d %6d %6d %8.1f%%" $layer_name $track_count $covered $free $nets [expr {100.0 * $nets / max(1, $free)}]]
  }
}
foreach out [list stdout $channel_report] {
  puts $out [format "%-6s %7s %8s %6d %6d %8.1f%%" both "" "" $total_free $total_nets [expr {100.0 * $total_nets / max(1, $total_free)}]]
}
close $channel_report
