# Abstract of a level after the ECO: LEF, or Liberty at one corner under the
# late kit update (VIEW is lef or a corner's Liberty tag)

source [file dirname [info script]]/eco_setup.tcl

set view $::env(VIEW)
set out_dir $build_dir/abstract
file mkdir $out_dir

if {$view eq "lef"} {
  read_views {slow}
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
  exit
}

set corner [lindex $corners [expr {[lsearch -exact $corners $view] - 1}]]
read_views [list $corner]
read_db $build_dir/final.odb

# As for the closed level, the view is written without the ports' driving
# cells, and with one corner loaded, so that it keeps its own clock to
# output.
set sdc_text [read [open $sdc_func]]
set views_sdc $out_dir/${top_module}_$view.sdc
set out [open $views_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} { puts $out $line }
}
close $out

set spef $build_dir/final_$view.spef
source $layer_rc_script
read_spef $spef
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ${top_module}_$view -cell_name $top_module $out_dir/${top_module}_$view.lib

# Mean clock arrival of the registers behind each clock port, which the
# top's tree reads beside the Liberty
set out [open $out_dir/${top_module}_${view}_clocks.txt w]
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { lappend times $arrival }
  }
  puts $out [format "%s %.2f %d" [get_name $clock] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
close $out
