# Power grid of the top: straps, macro grids and their vias

set_voltage_domain -name CORE -power VDD -ground VSS

# Bump mesh
# Each rail has a group of M9 straps every 50 um and the other rail's groups
# stand 25 um off them, so every bump of a rail has straps of its own rail
# under it. Narrow straps stand in for one wide strap, since M9 is at most
# 2 um wide.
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

# Row ends at macros
# Rows end at the banks and at the SRAMs' halos, up to a whole strap pitch
# from the nearest strap of a rail, so the last cells hang on long thin
# rails. A pair of straps stands at each such row end, where rows lie on
# that side of the macro.
set dbu [[block] getDbUnitsPerMicron]
set core_box [[block] getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set pair_width [expr {2 * $pdn_m5_width + $pdn_m5_row_end_spacing}]
set row_end_offsets {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set halo [expr {[$master getName] in [concat $strapped_srams $plain_srams] ? $sram_halo : 0.0}]
  set west [expr {[[$inst getBBox] xMin] / double($dbu) - $halo}]
  set east [expr {[[$inst getBBox] xMax] / double($dbu) + $halo}]
  if {$west - $core_x0 > $pdn_m5_pitch} {
    lappend row_end_offsets [expr {$west - $core_x0 - $pair_width - $pdn_m5_row_end_gap}]
  }
  if {$core_x1 - $east > $pdn_m5_pitch} {
    lappend row_end_offsets [expr {$east - $core_x0 + $pdn_m5_row_end_gap}]
  }
}
set placed_offsets {}
foreach offset [lsort -real $row_end_offsets] {
  if {[llength $placed_offsets] && $offset - [lindex $placed_offsets end] < $pdn_m5_pitch / 2} continue
  lappend placed_offsets $offset
  add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_row_end_spacing -pitch $pdn_m5_pitch \
    -offset $offset -number_of_straps 1
}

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
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $plain_srams \
  -orient {R0 MY MX R180} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name strapped_sram -voltage_domains CORE -macro -cells $strapped_srams \
  -orient {R0 MY MX R180} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid strapped_sram -layer M5 -width $sram_m5_width -spacing [expr {$sram_strap_pitch / 2 - $sram_m5_width}] \
  -pitch $sram_strap_pitch -offset 0.5
add_pdn_stripe -grid strapped_sram -layer M6 -width $sram_m6_width -spacing [expr {$sram_strap_pitch / 2 - $sram_m6_width}] \
  -pitch $sram_strap_pitch -offset 0.5
add_pdn_connect -grid strapped_sram -layers {M4 M5}
add_pdn_connect -grid strapped_sram -layers {M5 M6}
add_pdn_connect -grid strapped_sram -layers {M6 M7} -cut_pitch {0.34 0.08} -max_columns 2

pdngen
