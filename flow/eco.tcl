# Late kit update on a closed layout: banned cells swapped out, timing held
# where the update breaks it, and only the touched nets routed again

source [file dirname [info script]]/eco_setup.tcl
source [file dirname [info script]]/eco_edits.tcl

set ::clock_tree_built 1
read_views {slow fast}
read_db $start_dir/final.odb

# The closed layout's placement regions have done their work. The ECO moves
# only new and resized cells, which join no region.
foreach group [[block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[block] getRegions] { odb::dbRegion_destroy $region }
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair aims. Setup and hold are repaired only at endpoints that miss, and
# no hold padding is kept at endpoints that meet.
set eco_setup_margin 0
set eco_hold_margin 0
# Slew kept in hand under the libraries' limit, in percent
set eco_slew_margin 0
set eco_rounds 3
# Former BUFx2 of setup repair take the next size into a free site beside
# them, and nets whose wires are to be routed again are timed on estimated
# wires (off: the bank's ECO, signed off without it)
set eco_in_place 0
# A detailed route call that leaves more violations than this stops the
# stage, since further calls on such a route took hours
set eco_route_give_up 2000
# Further detailed route calls on the wires of one that left violations
set eco_route_calls 3
# The nets whose wires pass within this distance of a violation are routed
# again with the nets that it names (0: only those)
set eco_route_window_um 0
# Before a further round of repair, nets on paths that miss setup and are
# routed over this many times their pins' span are routed again ahead of
# the others (0: not)
set eco_detour_ratio 0
# Hold slack that the mending after the route aims for, at the ends that miss
# it
set eco_mend_hold_margin 0
# After the first round, the router's own repair of the routed layout, where
# the router has one, in place of routing detoured nets again (off: the
# bank's ECO)
set eco_routed_repair 0
set eco_route_options {}
# A level may aim its repair further on. Its own file is read last.
if {[file exists $flow_dir/eco_$level.tcl]} { source $flow_dir/eco_$level.tcl }
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal -skip_cell_moves -skip_placing_again}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

set figures [open $build_dir/reports/eco_figures.txt w]
proc record {key value} {
  puts $::figures "$key $value"
  flush $::figures
  puts "eco: $key $value"
}

set banned_before [banned_counts]
dict for {master count} $banned_before { record banned_before/$master $count }
record banned_before [tcl::mathop::+ 0 {*}[dict values $banned_before]]

# Parasitics of the closed layout under the update's rules
remove_fillers
set start_spefs [extract_corners $build_dir/start]
set start_snapshot [placement_snapshot]
if {$eco_in_place} { build_row_index }

# Swaps in place
# These stay out of the incremental global route, which would take off the
# wires of every net on a swapped cell. A wire is kept where it still lands
# cleanly on the new cell's pin.
set swaps [swap_banned_cells]
record cells_swapped [llength [dict get $swaps swapped]]
if {$eco_in_place} { record buffers_grown_in_place [dict get $swaps grown] }

# Splits, upsizing and repair, whose nets the incremental route takes on
global_route -start_incremental
set splits [split_banned_cells]
record cells_split [llength [dict get $splits split]]
global_connect

# Parasitics of the edited layout: extracted where wires stand, estimated
# from the placement for the nets whose connections changed
source $layer_rc_script
estimate_parasitics -placement
read_corner_spefs [filtered_spefs $start_spefs [dict get $splits nets] $build_dir/start_kept]
read_constraints
set_propagated_clock [all_clocks]
report_eco_timing swapped

# Former BUFx2 that now cost setup take the stronger buffer of the next
# size.
set upsized [upsize_slow_buffers [dict get $swaps buffers]]
record buffers_upsized [llength $upsized]
legalize_changed $start_snapshot
if {$eco_in_place} {
  record buffers_grown_in_place_all [dict size $grown_in_place]
  # Nets whose wires no longer fit lose their extracted parasitics, so that
  # repair sees them at the new places
  set reroute_nets [concat [dict get $splits nets] [dict keys [touched_nets $start_snapshot]]]
  record nets_to_reroute [llength [lsort -unique $reroute_nets]]
  estimate_parasitics -placement
  read_corner_spefs [filtered_spefs $start_spefs $reroute_nets $build_dir/start_placed]
  report_eco_timing legalized
}

# Fill, parasitics of every corner and timing after a route
proc extract_and_time {stage} {
  global fill_masters build_dir final_spefs
  filler_placement $fill_masters
  global_connect
  set final_spefs [extract_corners $build_dir/final]
  read_corner_spefs $final_spefs
  report_eco_timing $stage
}

# Rounds of repair, routing and extraction. Only endpoints and nets that
# miss are repaired, by sizes and buffers alone, so the logic stays and the
# cells that are not changed keep their places. The first round repairs on
# the parasitics above, later ones on the extracted wires.
set rerouted {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # A round of repair and routing. With eco_in_place only the first: on the
  # top, a second one's global route overfilled the channel beside the
  # south-west bank and its route did not close.
  if {$round == 1 || !$eco_in_place} {
    if {$round > 1} {
      remove_fillers
      set round_snapshot [placement_snapshot]
      global_route -start_incremental
    } else {
      set round_snapshot $start_snapshot
    }
    repair_design -slew_margin $eco_slew_margin -cap_margin 0
    repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_options
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only {*}$repair_options

    # Only the cells that this round adds or grows move. Cells of an
    # earlier round are routed already, and moving them in round 2 left the
    # top's route with 7,010 violations.
    legalize_changed $round_snapshot
    report_eco_timing repaired_$round

    record nets_destroyed_$round [llength [destroy_touched_wires $round_snapshot]]
    global_route -end_incremental
    if {[catch {route_touched $build_dir/reports/eco_route_drc_$round.rpt} routed]} {
      write_db $build_dir/eco_round_$round.odb
      error $routed
    }
    lappend rerouted {*}$routed
    write_db $build_dir/eco_round_$round.odb
    extract_and_time routed_$round
    if {[timing_met]} break
  }

  # The router's repair of the routed layout takes back any round that
  # leaves violations. Without it, long detours of the route, on paths that
  # miss setup or on nets that miss their slew or load limit, are routed
  # again from new global routes ahead of the other nets.
  if {$eco_routed_repair && [info commands routed_repair] ne ""} {
    remove_fillers
    set round_snapshot [placement_snapshot]
    routed_repair 0 $eco_mend_hold_margin
    record cells_changed_routed_repair_$round [llength [concat {*}[dict values [compare_snapshot $round_snapshot]]]]
    # The repair moves and resizes buffers grown in place as well. Those
    # keep the place it gave them, since a later legalization that put them
    # back where they grew overlapped 9 cells.
    foreach name [dict keys $grown_in_place] {
      set inst [[block] findInst $name]
      lassign [dict get $grown_in_place $name] x y width
      if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y] || [[$inst getMaster] getWidth] != $width} {
        dict unset grown_in_place $name
      }
    }
    extract_and_time routed_repair_$round
    if {[timing_met]} break
  } elseif {$eco_detour_ratio > 0} {
    set detoured [detoured_nets $eco_detour_ratio]
    record detoured_nets_$round [llength $detoured]
    if {[llength $detoured]} {
      remove_fillers
      lappend rerouted {*}[reroute_nets $detoured $build_dir/reports/eco_route_drc_${round}_detours.rpt]
      extract_and_time detours_$round
      if {[timing_met]} break
    }
  }

  # What still misses is mended by cells of the same footprint and by hold
  # buffers, so that no other cell moves and few nets are routed again.
  if {$eco_in_place} {
    remove_fillers
    set round_snapshot [placement_snapshot]
    global_route -start_incremental
    # Slew and load repair would take on several hundred nets over the
    # banks as well, so every other net is held.
    set limit_nets [limit_violation_nets]
    record limit_nets_$round [llength $limit_nets]
    if {[llength $limit_nets]} {
      set_dont_touch [get_nets *]
      unset_dont_touch [get_nets $limit_nets]
      repair_design -slew_margin $eco_slew_margin -cap_margin 0 -match_cell_footprint
      unset_dont_touch [get_nets *]
    }
    repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_buffering {*}$repair_options
    repair_timing -hold -hold_margin $eco_mend_hold_margin -hold_missed_only -match_cell_footprint {*}$repair_options
    legalize_changed $round_snapshot
    report_eco_timing mending_$round
    record nets_destroyed_${round}_mended [llength [destroy_touched_wires $round_snapshot]]
    global_route -end_incremental
    lappend rerouted {*}[route_touched $build_dir/reports/eco_route_drc_${round}_mended.rpt]
    extract_and_time mended_$round
    if {[timing_met]} break
  }
}
record rounds [expr {min($round, $eco_rounds)}]
record nets_rerouted [llength [lsort -unique $rerouted]]
check_placement

# Changes against the closed layout
set changes [compare_snapshot $start_snapshot]
set changes_file [open $build_dir/reports/eco_changes.txt w]
foreach key {added resized moved removed} {
  record cells_$key [llength [dict get $changes $key]]
  foreach name [dict get $changes $key] { puts $changes_file "$key $name" }
}
close $changes_file

# The router's checker runs again on the filled layout, since the decap
# cells bring M1 shapes under the routed wires.
drt::check_drc -output_file $build_dir/reports/eco_drc.rpt
set drc_count [count_violations $build_dir/reports/eco_drc.rpt]
record drc_violations $drc_count

set banned_after [banned_counts]
dict for {master count} $banned_after { record banned_after/$master $count }
record banned_after [tcl::mathop::+ 0 {*}[dict values $banned_after]]

# Layout, netlist and reports; the parasitics of each corner are those of
# the last round
save_stage final
write_verilog $build_dir/final.v
foreach {name tag} $corners { file copy -force [dict get $final_spefs $tag] $build_dir/final_$tag.spef }
file delete $build_dir/final.spef {*}[glob -nocomplain $build_dir/start*.spef]
source [file dirname [info script]]/report_timing.tcl
report_stage eco
report_clock_skew -digits 1 > $build_dir/reports/eco_skew.rpt

# Views that the GDS merge streams with
set views [open $build_dir/final_views.txt w]
puts $views "top $top_module"
puts $views "lef $tech_lef"
foreach lef $cell_lefs { puts $views "lef $lef" }
foreach macro $macro_cells { puts $views "lef [kit_macro_lef $macro]" }
foreach gds $cell_gds { puts $views "gds $gds" }
close $views
close $figures

if {[dict size $banned_after]} { error "banned cells left: $banned_after" }
if {$drc_count > 0} { error "$drc_count router violations on the filled layout" }
if {![timing_met]} { error "timing not met after $eco_rounds rounds, see $build_dir/reports/eco_figures.txt" }
