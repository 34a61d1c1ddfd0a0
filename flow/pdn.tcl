# Power grid: M1 rails, M5 and M6 straps, macros joined from M5

source [file dirname [info script]]/common.tcl

read_views {slow}
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The rails run on M1 and are doubled on M2, as the cells' rails are thin.
# The M6 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# The SRAM supply pins are M4 bars, reached from the M5 straps that cross
# them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cells \
  -orient {R0 MY MX R180} -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
