# Set-up of the ECO stages: the level's settings under the late kit update

source [file dirname [file normalize [info script]]]/common.tcl

# The update's views replace the kit's Liberty, RC settings and extraction
# rules, and bar the banned cells.
set kit_update_dir [file normalize $::env(KIT_UPDATE_DIR)]
source $kit_update_dir/kit_update.tcl

# closed layout of the level
set start_dir [file normalize $::env(START_DIR)]

# Banned cells, one name or pattern a line
set banned_cells {}
set banned_file [open $kit_update_dir/banned.txt]
foreach line [split [read $banned_file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} { lappend banned_cells {*}$line }
}
close $banned_file
if {![llength $banned_cells]} { error "no banned cells in $kit_update_dir/banned.txt" }

proc is_banned {master_name} {
  foreach pattern $::banned_cells {
    if {[string match $pattern $master_name]} { return 1 }
    if {[string match $pattern [regsub {_ASAP7_75t_(L|R|SL)$} $master_name ""]]} { return 1 }
  }
  return 0
}

proc banned_counts {} {
  set counts [dict create]
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_banned $name]} { dict incr counts $name }
  }
  return $counts
}

# Extraction with the update's rules. They hold one model, so one
# extraction serves every corner.
proc extract_corners {prefix} {
  global rc_rules corners
  extract_parasitics -ext_model_file $rc_rules
  write_spef $prefix.spef
  set files [dict create]
  foreach {name tag} $corners { dict set files $tag $prefix.spef }
  return $files
}

# Reads each loaded corner's SPEF.
proc read_corner_spefs {files} {
  global corners
  set loaded [lmap corner [sta::corners] { $corner name }]
  foreach {name tag} $corners {
    if {$name in $loaded} { read_spef -corner $name [dict get $files $tag] }
  }
}
