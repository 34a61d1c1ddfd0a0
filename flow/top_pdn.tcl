# Top level power grid: cell rails, M5 to M8 straps, an M9 bump mesh over
# the whole L, banks joined at their M6 pins

source [file dirname [info script]]/common.tcl

read_views {slow}
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bump mesh
# Each rail has a group of M9 straps every 50 um and the other rail's groups
# stand 25 um off them, so every bump of a rail has straps of its own rail
# under it. A pair of narrow straps stands in for one wide strap, since M9
# is at most 2 um wide.
set half_pitch [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
foreach strap_offset $pdn_m9_group {
  add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing [expr {$half_pitch - $pdn_m9_width}] \
    -pitch $bump_pitch -offset [expr {$bump_offset + $strap_offset - $pdn_m9_width / 2}]
}

# Standard cells
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing [expr {$pdn_m5_pitch / 2 - $pdn_m5_width}] \
  -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing [expr {$pdn_m7_pitch / 2 - $pdn_m7_width}] \
  -pitch $pdn_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing [expr {$pdn_m8_pitch / 2 - $pdn_m8_width}] \
  -pitch $pdn_m8_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M6 to M7 cuts are spread to 0.34 um, since closer cuts break the via
# spacing rule. Each via has two columns of cuts, since an M7 landing as
# wide as the M9 strap breaks the M7 maximum width of 0.64 um, and one split
# into single cuts breaks its minimum width of 44 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# The bank supply pins are M6 bars that run across the bank. M7 and M8
# straps over the banks join every bar to the M9 straps at many points,
# since stacked vias at the two or three M9 straps of a rail alone left the
# banks' current to run along the thin bars, which dropped 26 mV.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_cell \
  -orient {R0 MY MX R180}
add_pdn_stripe -grid bank -layer M7 -width $pdn_m7_width -spacing [expr {$pdn_m7_pitch / 2 - $pdn_m7_width}] \
  -pitch $pdn_m7_pitch -offset 2.0
add_pdn_stripe -grid bank -layer M8 -width $pdn_m8_width -spacing [expr {$pdn_m8_pitch / 2 - $pdn_m8_width}] \
  -pitch $pdn_m8_pitch -offset 2.0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid bank -layers {M7 M8}
add_pdn_connect -grid bank -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins are M4 bars, reached from the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $large_srams \
  -orient {R0 MY MX R180} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# A 64x28 SRAM is 6 um high, so the core's straps left it one M5 strap and
# no M6 strap. These get M5 and M6 straps of their own every 2.16 um, joined
# to the core's M7 straps.
define_pdn_grid -name small_sram -voltage_domains CORE -macro -cells $small_srams \
  -orient {R0 MY MX R180} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid small_sram -layer M5 -width $pdn_m5_width -spacing [expr {$sram_strap_pitch / 2 - $pdn_m5_width}] \
  -pitch $sram_strap_pitch -offset 0.5
add_pdn_stripe -grid small_sram -layer M6 -width $pdn_m6_width -spacing [expr {$sram_strap_pitch / 2 - $pdn_m6_width}] \
  -pitch $sram_strap_pitch -offset 0.5
add_pdn_connect -grid small_sram -layers {M4 M5}
add_pdn_connect -grid small_sram -layers {M5 M6}
add_pdn_connect -grid small_sram -layers {M6 M7} -cut_pitch {0.34 0.08} -max_columns 2

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# C4 bumps
# The bumps form a checkerboard: a rail's bumps stand on its M9 straps, in
# rows 50 um apart that are in phase with its strap columns. Each bump is
# listed as points along its strap, over the width of the pad.
set dbu [[block] getDbUnitsPerMicron]
set pitch [expr {round($bump_pitch * $dbu)}]
set pad_half [expr {round($bump_pad / 2 * $dbu)}]
set bump_file [open $build_dir/reports/bumps.txt w]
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
  set phase [expr {[lindex $columns 0 0] % $pitch}]
  foreach column $columns {
    lassign $column x y0 y1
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

save_stage pdn
