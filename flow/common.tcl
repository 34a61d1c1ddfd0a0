# Set-up common to the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl

set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# Steps of the router that a stage calls only where they are defined
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

# LEF, then Liberty for the corners named. Macros have a typical view only,
# which serves every corner.
proc read_views {corner_names} {
  global tech_lef cell_lefs macro_cells corners
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_cells { read_lef [kit_macro_lef $macro] }

  define_corners {*}$corner_names
  foreach {name tag} $corners {
    if {$name ni $corner_names} continue
    foreach vt {L SL} {
      foreach lib [kit_cell_libs $vt $tag] { read_liberty -corner $name $lib }
    }
    foreach macro $macro_cells { read_liberty -corner $name [kit_macro_lib $macro] }
  }
}

# The functional SDC holds scan_en low. The layout leaves it free, so that
# its net gets a buffer tree and the scan paths are timed as well.
proc read_constraints {} {
  global sdc_func layer_rc_script dont_use_cells scan_enable_port max_fanout
  read_sdc $sdc_func
  unset_case_analysis [get_ports $scan_enable_port]
  source $layer_rc_script
  set_dont_use $dont_use_cells
  set_max_fanout $max_fanout [current_design]
}

proc open_stage {name corner_names} {
  global build_dir
  read_views $corner_names
  read_db $build_dir/$name.odb
  read_constraints
  if {[info commands repair_settings] ne ""} { repair_settings }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc block {} { return [ord::get_db_block] }
