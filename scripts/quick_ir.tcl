# Quick static drop of the top's grid, to compare grids between sign-off runs.
# It loads the cells with the power of a sign-off workload run, matched by
# instance name, and feeds each rail at the bump points of the grid stage.

source [file dirname [info script]]/../flow/common.tcl

read_views {typical}
if {[file extension $::env(QIR_ODB)] eq ".def"} {
  read_def $::env(QIR_ODB)
} else {
  read_db $::env(QIR_ODB)
}
set out_dir $::env(QIR_OUT)
file mkdir $out_dir

# Grid under study
# A script may rebuild the grid on the loaded layout before the analysis.
if {[info exists ::env(QIR_GRID)] && $::env(QIR_GRID) ne ""} {
  source $::env(QIR_GRID)
}

# Layer and via resistances (ohm a square, ohm a cut), as the sign-off drop
# analysis sets them. The platform leaves M8 and M9 without resistance.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Workload power
set volts 0.7
set watts [dict create]
set master_sum [dict create]
set master_count [dict create]
set power_file [open $::env(QIR_POWER)]
gets $power_file
while {[gets $power_file line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  dict set watts $name [list $master $total]
  dict incr master_count $master
  if {![dict exists $master_sum $master]} { dict set master_sum $master 0.0 }
  dict set master_sum $master [expr {[dict get $master_sum $master] + $total}]
}
close $power_file

# Macros get their power on top of what their views give, as in sign-off.
set extra_mw [dict create {*}$::env(QIR_MACRO_MW)]

set matched 0
set by_master 0
set unknown 0
set total 0.0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set master [[$inst getMaster] getName]
  # A name of the workload run counts only on the same master, since repair
  # names its buffers anew in every run.
  if {[dict exists $watts $plain_name] && [lindex [dict get $watts $plain_name] 0] eq $master} {
    set power [lindex [dict get $watts $plain_name] 1]
    incr matched
  } elseif {[dict exists $master_count $master]} {
    set power [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr by_master
  } else {
    set power 0.0
    if {![string match "FILL*" $master] && ![string match "DECAP*" $master] && ![string match "TAP*" $master]} { incr unknown }
  }
  if {[dict exists $extra_mw $master]} { set power [expr {$power + [dict get $extra_mw $master] * 1e-3}] }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
}
puts [format "quick ir: %d instances by name, %d by master mean, %d without power, %.2f mW in all" \
  $matched $by_master $unknown [expr {$total * 1e3}]]

# Sources at the bump points
set dbu [[block] getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
}
set bumps [open $::env(QIR_BUMPS)]
set vsrc_files [dict create]
foreach net_name {VDD VSS} {
  dict set vsrc_files $net_name [open $out_dir/$net_name.vsrc w]
}
while {[gets $bumps line] >= 0} {
  lassign $line net_name layer x y
  set voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
  puts [dict get $vsrc_files $net_name] [format "%.3f, %.3f, 1.6, %.3f" $x $y $voltage]
}
close $bumps
dict for {net_name handle} $vsrc_files { close $handle }

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -voltage_file $out_dir/$net_name.voltage.csv
}
