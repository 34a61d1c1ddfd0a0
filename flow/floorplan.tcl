# Floorplan: core, macros, taps and pins

source [file dirname [info script]]/common.tcl

read_views {slow}
read_verilog $build_dir/synth.v
link_design $top_module
read_constraints

set dbu [[block] getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc snap {value} { return [expr {floor($value / $::macro_grid + 1e-9) * $::macro_grid}] }

# Core size
# Flops are counted at the size of their scan twins, which they take after
# the floorplan, so that the starting utilization holds for the netlist that
# is placed.
set twin_of [dict create {*}$scan_twins]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set name [$master getName]
  if {[dict exists $twin_of $name]} { set master [$db findMaster [dict get $twin_of $name]] }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
puts [format "Cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]

# The macro row (two facing pairs and the halos) sets the least core width,
# and the macros over two channels of rows the least height.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set sram_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set macro_row [expr {4 * $sram_width + 2 * $sram_channel + 3 * $sram_halo}]
set core_width [expr {max(sqrt($core_area * $core_aspect), $macro_row)}]
set core_width [expr {ceil($core_width / $macro_grid) * $macro_grid}]
set core_height [expr {ceil($core_area / $core_width / $macro_grid) * $macro_grid}]
set core_height [expr {max($core_height, ceil(($sram_height + 2 * $sram_channel) / $macro_grid) * $macro_grid)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Macros
# All signal pins of a fakeram lie on one edge. We find that edge from the
# master, and turn each macro so that the edge faces its logic channel:
# way 0 | channel | way 1, way 2 | channel | way 3. The row spans the core
# along its north edge, and width beyond the least goes to the channels.
proc pin_side {master} {
  set left 0
  set right 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box xMin] + [$box xMax] < [$master getWidth]} { incr left } else { incr right }
  }
  return [expr {$left >= $right ? "left" : "right"}]
}

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set macro_y [snap [expr {$core_top - $sram_height}]]
set way0_x $core_left
set way3_x [snap [expr {$core_right - $sram_width}]]
set channel [expr {($way3_x - $way0_x - 3 * $sram_width - 2 * $sram_halo) / 2}]
set way1_x [snap [expr {$way0_x + $sram_width + $channel}]]
set way2_x [expr {ceil(($way1_x + $sram_width + 2 * $sram_halo) / $macro_grid) * $macro_grid}]

set side [pin_side [[lindex $macros 0] getMaster]]
set facing_east [expr {$side eq "left" ? "MY" : "R0"}]
set facing_west [expr {$side eq "left" ? "R0" : "MY"}]
set placements [list \
  $way0_x $facing_east \
  $way1_x $facing_west \
  $way2_x $facing_east \
  $way3_x $facing_west]
foreach inst $macros {x orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at $x $macro_y $orientation"
}

# Keep-outs
# A soft blockage in front of each pin edge keeps global placement off the
# macro pins, while repair and the legalizer may still put buffers there.
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  set pins_left [expr {([$inst getOrient] eq "R0") == ($side eq "left")}]
  if {$pins_left} {
    set region [list [expr {$x0 - $sram_halo - $sram_keepout}] $y0 [expr {$x0 - $sram_halo}] $y1]
  } else {
    set region [list [expr {$x1 + $sram_halo}] $y0 [expr {$x1 + $sram_halo + $sram_keepout}] $y1]
  }
  create_blockage -region $region -soft
}

# Taps, with rows cut round the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# Every signal pin goes on one edge, within the half named by pin_span.
set edge_length [expr {$pin_edge in {top bottom} ? $die_width : $die_height}]
set span_from [expr {[lindex $pin_span 0] * $edge_length}]
set span_to [expr {[lindex $pin_span 1] * $edge_length}]
set excluded {}
foreach edge {top bottom left right} {
  if {$edge ne $pin_edge} {
    lappend excluded -exclude $edge:*
  }
}
if {$span_from > 0} { lappend excluded -exclude [format "%s:0-%.3f" $pin_edge $span_from] }
if {$span_to < $edge_length} { lappend excluded -exclude [format "%s:%.3f-%.3f" $pin_edge $span_to $edge_length] }
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excluded

report_design_area
save_stage floorplan
