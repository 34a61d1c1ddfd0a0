# Top level floorplan: the L outline, banks, SRAMs, taps and pins

source [file dirname [info script]]/common.tcl

read_views {slow}
read_verilog $build_dir/synth.v
link_design $top_module
read_constraints

set dbu [[block] getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc snap {value} { return [expr {floor($value / $::macro_grid + 1e-9) * $::macro_grid}] }

# Outline
# The bank array sets the height of the L and the 3:2 box its width. The
# side is rounded to 5.4 um, so that the core, the notch and both channels
# fall on whole rows and sites.
set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set side [expr {2 * max($bank_width, $bank_height) + $channel_width + 2 * $core_margin}]
set side [expr {round($side / $outline_step) * $outline_step}]
set die_height $side
set die_width [expr {1.5 * $side}]
set notch_x [expr {$die_width * (1 - $notch_width_share)}]
set notch_y [expr {$die_height * (1 - $notch_height_share)}]
set channel_x [expr {$die_height - 2 * $core_margin - 2 * $bank_width}]
set channel_y [expr {$die_height - 2 * $core_margin - 2 * $bank_height}]
puts [format "Bank %.3f x %.3f um, box %.2f x %.2f um, notch from (%.2f, %.2f), channels %.2f and %.2f um" \
  $bank_width $bank_height $die_width $die_height $notch_x $notch_y $channel_x $channel_y]

set m $core_margin
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $tracks_script

# Areas of the floorplan, as {x0 y0 x1 y1}
set west_x [expr {$m + $bank_width}]
set east_x [expr {$west_x + $channel_x}]
set south_y [expr {$m + $bank_height}]
set north_y [expr {$south_y + $channel_y}]
set array_east [expr {$notch_x - $m}]
set areas [dict create \
  west_arm  [list $m $south_y $west_x $north_y] \
  hub       [list $west_x $south_y $east_x $north_y] \
  east_arm  [list $east_x $south_y $array_east $north_y] \
  south_arm [list $west_x $m $east_x $south_y] \
  north_arm [list $west_x $north_y $east_x [expr {$die_height - $m}]] \
  east      [list $array_east $m [expr {$die_width - $m}] [expr {$notch_y - $m}]]]
set middle_x [expr {$m + $bank_width / 2}]
set middle_y [expr {($south_y + $north_y) / 2}]
dict set areas west_edge [list $m $south_y $middle_x $north_y]

# Banks
# The bank's signal pins stand on its own vertical tracks, which need not
# match the top's once a bank is turned about the y axis (MY, R180). Each
# bank is moved by less than a pitch to put its pins on the top's tracks.
# Where a bank has pins on two vertical layers, only the layer with more
# pins can be aligned, and the router finds no way into the pins of the
# other.
proc pins_by_layer {master} {
  set count [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getDirection] eq "VERTICAL"} {
          dict lappend count [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return $count
}
set bank_pins [pins_by_layer $bank_master]
set track_layer [lindex [lsort -command {apply {{a b} {
  expr {[llength [dict get $::bank_pins $b]] - [llength [dict get $::bank_pins $a]]}
}}} [dict keys $bank_pins]] 0]
set pin_x [lindex [dict get $bank_pins $track_layer] 0]
lassign [[[block] findTrackGrid [[ord::get_db_tech] findLayer $track_layer]] getGridPatternX 0] track_origin track_count track_step
puts "Bank pins aligned on $track_layer, [llength [dict get $bank_pins $track_layer]] of them"

set corner_of [dict create \
  north_west [list $m $north_y] \
  north_east [list $east_x $north_y] \
  south_west [list $m $m] \
  south_east [list $east_x $m]]
foreach {name quadrant orientation} $bank_places {
  lassign [dict get $corner_of $quadrant] x y
  set x_dbu [expr {round($x * $dbu)}]
  if {$orientation in {MY R180}} {
    set pin [expr {$x_dbu + [$bank_master getWidth] - $pin_x}]
  } else {
    set pin [expr {$x_dbu + $pin_x}]
  }
  set shift [expr {($track_step - ($pin - $track_origin) % $track_step) % $track_step}]
  set x [expr {double($x_dbu + $shift) / $dbu}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[block] findInst $name] setPlacementStatus FIRM
  puts "Placed $name at $x $y $orientation"
}

# Half channel in front of each bank's pins, on the hub side, and the link
# to the east region
set east_middle [expr {$east_x + $bank_width / 2}]
dict set areas front_u_bank0 [list $middle_x $middle_y $west_x $north_y]
dict set areas front_u_bank1 [list $east_x $middle_y $east_middle $north_y]
dict set areas front_u_bank2 [list $middle_x $south_y $west_x $middle_y]
dict set areas front_u_bank3 [list $east_x $south_y $east_middle $middle_y]
dict set areas east_link [list $east_middle $south_y $array_east $middle_y]

# Only M7 crosses a bank. The bank's own view blocks the layers below it,
# and these obstructions make sure of it, leaving the pin edge open.
set pin_clearance 2.0
foreach {name quadrant orientation} $bank_places {
  set box [[[block] findInst $name] getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set clearance [expr {round($pin_clearance * $dbu)}]
  if {[string match north_* $quadrant]} { incr y0 $clearance } else { incr y1 -$clearance }
  foreach layer_name $bank_blocked_layers {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer_name] [$box xMin] $y0 [$box xMax] $y1
  }
}

# SRAMs
# Each pin edge faces west, toward the logic that drives it. The footprint
# table stands in a column on the east edge of the east region, the staging
# buffer on the east side of the south arm, under the hub. The staging
# column only just fits the arm, so its macros stand one halo apart.
proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_column {instances x_right y_top gap} {
  foreach inst $instances {
    set master [$inst getMaster]
    set x [snap [expr {$x_right - [microns [$master getWidth]]}]]
    set y [snap [expr {$y_top - [microns [$master getHeight]]}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "Placed [$inst getName] ([$master getName]) at $x $y R0"
    set y_top [expr {$y - $gap}]
  }
}

set footprint [instances_of $footprint_sram]
set sram_height [microns [[[lindex $footprint 0] getMaster] getHeight]]
set column_height [expr {[llength $footprint] * ($sram_height + 2 * $sram_halo) - 2 * $sram_halo}]
lassign [dict get $areas east] x0 y0 x1 y1
place_column $footprint $x1 [expr {($y0 + $y1 + $column_height) / 2}] [expr {2 * $sram_halo}]

set staging {}
foreach master_name $staging_srams { lappend staging {*}[instances_of $master_name] }
lassign [dict get $areas south_arm] x0 y0 x1 y1
place_column $staging [expr {$x1 - $sram_halo}] [expr {$y1 - $sram_halo}] $sram_halo

# Taps, with rows cut round the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# The staging column ends a few rows above the core's south edge. Cells in that
# strip hang on rails that no strap reaches, since the straps stop at the
# halo, and they dropped the most of the top, so the strip is kept free.
set lowest [lindex $staging end]
set box [$lowest getBBox]
set halo [expr {round($sram_halo * $dbu)}]
set core_box [[block] getCoreArea]
set strip_top [expr {[$box yMin] - $halo}]
if {$strip_top - [$core_box yMin] < round(2 * $pdn_m5_pitch * $dbu)} {
  set strip [list [expr {[$box xMin] - $halo}] [$core_box yMin] [expr {[$box xMax] + $halo}] $strip_top]
  foreach inst [[block] getInsts] {
    set cell_box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    if {[$cell_box xMax] > [lindex $strip 0] && [$cell_box xMin] < [lindex $strip 2] && [$cell_box yMin] < [lindex $strip 3]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbBlockage_create [block] {*}$strip
  puts "Blocked the strip under [$lowest getName] up to [microns $strip_top] um"
}

# Pins
# West: fetch lookup and miss. South: L2 ports and core_clk, which enters
# below the hub. North: ring, scan and ring_clk.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}
lassign [dict get $areas west_arm] x0 y0 x1 y1
set_io_pin_constraint -pin_names [port_names $west_ports] -region [format "left:%.3f-%.3f" $y0 $y1]
lassign [dict get $areas south_arm] x0 y0 x1 y1
set middle [expr {($x0 + $x1) / 2}]
set_io_pin_constraint -pin_names [port_names $south_ports] -region [format "bottom:%.3f-%.3f" $x0 $x1]
set_io_pin_constraint -pin_names core_clk -region [format "bottom:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
lassign [dict get $areas north_arm] x0 y0 x1 y1
set_io_pin_constraint -pin_names [port_names $north_ports] -region [format "top:%.3f-%.3f" $x0 $x1]
set_io_pin_constraint -pin_names ring_clk -region [format "top:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Areas for the later stages
set area_file [open $build_dir/areas.tcl w]
puts $area_file [list set floorplan_areas $areas]
close $area_file

report_design_area
save_stage floorplan
