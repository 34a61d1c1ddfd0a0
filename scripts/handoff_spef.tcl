# Parasitics of a hand-off view, extracted from its DEF with the kit's via
# resistance

source [file dirname [info script]]/../flow/kit.tcl
if {[info exists ::env(KIT_UPDATE_DIR)] && $::env(KIT_UPDATE_DIR) ne ""} {
  source [file normalize $::env(KIT_UPDATE_DIR)]/kit_update.tcl
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $::env(HANDOFF_MACROS) { read_lef [kit_macro_lef $macro] }
if {[info exists ::env(HANDOFF_BLOCK_LEF)] && $::env(HANDOFF_BLOCK_LEF) ne ""} {
  read_lef $::env(HANDOFF_BLOCK_LEF)
}
read_def $::env(HANDOFF_DEF)

# The technology LEF gives the cut layers no resistance, so an extraction
# would leave the vias out. The values are those of the kit's layer RC
# script, in kilohms (the Liberty unit), and go to the database in ohms.
set handle [open $layer_rc_script]
set via_lines [regexp -all -line -inline {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} [read $handle]]
close $handle
if {![llength $via_lines]} { error "$layer_rc_script gives no via resistance" }
foreach {line name kilohms} $via_lines {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} { error "$layer_rc_script: $name is no cut layer" }
  $layer setResistance [format %.6g [expr {$kilohms * 1000.0}]]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} { puts "via resistance [$layer getName] [$layer getResistance] ohm" }
}

# The rules hold one process corner, which serves SS, TT and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(HANDOFF_SPEF)
