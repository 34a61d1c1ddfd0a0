# Top level power grid: cell rails and M5/M6 straps in the channels and the
# east region, an M8/M9 mesh over the whole L, banks joined at their M6 pins

source [file dirname [info script]]/common.tcl

read_views {slow}
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bump mesh
# Straps of one rail stand 50 um apart and the other rail's 25 um off them,
# so every bump of a rail has a strap of its own rail under it.
set half_pitch [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing [expr {$half_pitch - $pdn_m8_width}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - $pdn_m8_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing [expr {$half_pitch - $pdn_m9_width}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - $pdn_m9_width / 2}]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Standard cells
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M6 straps meet the M9 straps through stacked vias. The M6 to M7 cuts
# are spread to 0.34 um, since closer cuts break the via spacing rule.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08}

# Banks
# The bank supply pins are M6 bars under the M9 straps.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_cell \
  -orient {R0 MY MX R180}
add_pdn_connect -grid bank -layers {M6 M9} -cut_pitch {0.34 0.08}

# SRAMs
# Their supply pins are M4 bars, reached from the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cells \
  -orient {R0 MY MX R180} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# C4 bumps
# Each M9 strap carries a bump of its rail every 50 um, in line with the
# rail's M8 straps. M8 stays off the banks, where the stacked vias to the
# bank pins land, so the bumps follow the M9 straps alone.
set dbu [[block] getDbUnitsPerMicron]
set pitch [expr {round($bump_pitch * $dbu)}]
set bump_file [open $build_dir/reports/bumps.txt w]
foreach net_name {VDD VSS} {
  set columns {}
  set phase ""
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M9"} { lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]] }
      if {$layer eq "M8" && $phase eq ""} { set phase [expr {(([$wire yMin] + [$wire yMax]) / 2) % $pitch}] }
    }
  }
  foreach column [lsort -integer -index 0 -unique $columns] {
    lassign $column x y0 y1
    for {set y [expr {$y0 - ($y0 % $pitch) + $phase}]} {$y <= $y1} {incr y $pitch} {
      if {$y < $y0} continue
      puts $bump_file [format "%s M9 %.3f %.3f" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
close $bump_file

save_stage pdn
