# Synthesis of one level. The Makefile passes the level, its sources and the
# output folder through the environment.

set flow_dir [file normalize [file dirname [info script]]/../flow]
set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl

set_thread_count $::env(THREADS)

# views: the slow LVT library first, since it sets the units, macros last
foreach lib [kit_cell_libs L SS] { read_liberty $lib }
foreach macro $macro_cells { read_liberty [kit_macro_lib $macro] }
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
foreach macro $macro_cells { read_lef [kit_macro_lef $macro] }

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Registers keep their names and polarity, one for each register of the RTL,
# so that scan, equivalence and the sign-off structure checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top_module {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $sdc_func

synthesize -effort $synth_effort
report_results
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_design_area > $out_dir/reports/synth_area.rpt
report_checks -path_count 10 > $out_dir/reports/synth_timing.rpt
write_netlist $out_dir/synth.v
