# Stage reports: timing at the slow corner, area and threshold mix

proc cell_figures {} {
  set dbu [[block] getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  set twins [dict values [dict create {*}$::scan_twins]]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      # taps and end caps count towards utilization only
      set area [expr {$area + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    set name [$master getName]
    if {[string match *_SL $name]} { incr slvt }
    if {[$master isSequential]} { incr flops }
    if {$name in $twins} { incr scan_flops }
  }
  set core [[block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cells $cells slvt $slvt flops $flops scan_flops $scan_flops \
    cell_area $area macro_area $macro_area core_area $core_area \
    utilization [expr {($area + $macro_area) / $core_area}]]
}

proc report_stage {stage} {
  global build_dir
  set prefix $build_dir/reports/$stage

  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > ${prefix}_hold.rpt
  report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack -digits 1 > ${prefix}_setup_ends.rpt

  # clock gate enables
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set enables [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]
    report_checks -path_delay max -to $enables -group_path_count 5 -digits 1 > ${prefix}_gates.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

  set figures [cell_figures]
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set summary [open ${prefix}_summary.txt w]
  foreach out [list stdout $summary] {
    puts $out [format "stage %s" $stage]
    puts $out [format "setup_wns_ps %.1f" [expr {min($wns, 0.0)}]]
    puts $out [format "setup_worst_slack_ps %.1f" $wns]
    puts $out [format "setup_tns_ps %.1f" $tns]
    puts $out [format "hold_worst_slack_ps %.1f" $hold]
    puts $out [format "cells %d" [dict get $figures cells]]
    puts $out [format "flops %d" [dict get $figures flops]]
    puts $out [format "scan_flops %d" [dict get $figures scan_flops]]
    puts $out [format "slvt_share %.3f" [expr {double([dict get $figures slvt]) / max(1, [dict get $figures cells])}]]
    puts $out [format "cell_area_um2 %.1f" [dict get $figures cell_area]]
    puts $out [format "macro_area_um2 %.1f" [dict get $figures macro_area]]
    puts $out [format "core_area_um2 %.1f" [dict get $figures core_area]]
    puts $out [format "utilization %.3f" [dict get $figures utilization]]
  }
  close $summary
}
