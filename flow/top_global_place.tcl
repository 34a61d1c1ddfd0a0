# First global placement, with each unit held to its area of the floorplan

source [file dirname [info script]]/common.tcl

open_stage scan_swap {slow}
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build_dir/areas.tcl
set dbu [[block] getDbUnitsPerMicron]

# Regions by instance name, the first match taking the cell
set region_of [dict create]
foreach {region area_names patterns} $region_members {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [dict exists $region_of $inst]} continue
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        dict set region_of $inst $region
        break
      }
    }
  }
}

# Registers keep the names of their units, while synthesis names the logic
# between them freely. Such a cell joins the region that most of its
# neighbours hold, over a few passes, so that each unit's logic follows its
# registers. Wide nets (clocks, resets, scan enable) are not followed.
set free_cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed] && ![dict exists $region_of $inst]} {
    lappend free_cells $inst
  }
}
for {set pass 0} {$pass < $region_passes} {incr pass} {
  set joined {}
  foreach inst $free_cells {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $region_net_limit} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $region_of $other]} { dict incr votes [dict get $region_of $other] }
      }
    }
    if {[dict size $votes]} {
      lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {![llength $joined]} break
  foreach {inst region} $joined { dict set region_of $inst $region }
  set free_cells [lmap inst $free_cells { expr {[dict exists $region_of $inst] ? [continue] : $inst} }]
}

foreach {region area_names patterns} $region_members {
  set db_region [odb::dbRegion_create [block] $region]
  $db_region setRegionType INCLUSIVE
  foreach area_name $area_names {
    set box [lmap value [dict get $floorplan_areas $area_name] { expr {round($value * $dbu)} }]
    odb::dbBox_create $db_region {*}$box
  }
  dict set groups $region [odb::dbGroup_create $db_region $region]
}
set members [dict create]
foreach {region area_names patterns} $region_members { dict set members $region 0 }
dict for {inst region} $region_of {
  [dict get $groups $region] addInst $inst
  dict incr members $region
}
foreach {region area_names patterns} $region_members {
  puts "Region $region ($area_names): [dict get $members $region] cells"
}
puts "Cells in no region: [llength $free_cells]"

global_placement -timing_driven -density $place_density

# The placer closes every region to cells outside it, and the buffers that
# repair and the clock tree add join no region. The regions are removed once
# they have seeded the placement, which the later timing-driven placement
# starts from.
foreach group [[block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[block] getRegions] { odb::dbRegion_destroy $region }

# Fill port band
# The fill data and bitmap port registers stay in a band along the south
# edge, beside their pins, through the timed placement and to the end. Left
# free, the placer drew them 175 um into the hub after their loads, and the
# input paths, which also carry hold buffers, missed setup by up to 64 ps.
# The fill tag bits stay free, since their register feeds the tag decode.
lassign [dict get $floorplan_areas south_arm] band_x0 band_y0 band_x1 band_y1
set band_y1 [expr {$band_y0 + $fill_band_height}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $staging_srams} continue
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) - $sram_halo < $band_y1} {
    set band_x1 [expr {min($band_x1, [$box xMin] / double($dbu) - $sram_halo)}]
  }
}
set band_region [odb::dbRegion_create [block] fill_port_band]
$band_region setRegionType INCLUSIVE
odb::dbBox_create $band_region {*}[lmap value [list $band_x0 $band_y0 $band_x1 $band_y1] { expr {round($value * $dbu)} }]
set band_group [odb::dbGroup_create $band_region fill_port_band]
set band_count 0
foreach inst [[block] getInsts] {
  if {![regexp {^u_fill\.u_port\.q\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} continue
  if {$bit >= $fill_band_bits} continue
  $band_group addInst $inst
  incr band_count
}
puts [format "Fill port band: %d registers in %.2f %.2f %.2f %.2f" $band_count $band_x0 $band_y0 $band_x1 $band_y1]

# Repair buffers on the reset ports
# buffer_ports leaves out an input port whose net already starts with a
# repair buffer, and the next timed placement takes such buffers out again.
# A reset port drives only its synchronizer, so nothing buffers it again,
# which left ring_rst_n with no buffer at all. Its chain is removed here, so
# that the port gets a buffer of its own.
set repeaters {}
foreach port_name $reset_ports {
  set net [[[block] findBTerm $port_name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend repeaters [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
}
puts "Repair buffers removed from the reset ports: [llength $repeaters]"
if {[llength $repeaters]} { remove_buffers {*}$repeaters }

save_stage global_place
