# Top level power grid: cell rails, M5 to M8 straps, an M9 bump mesh over
# the whole L, banks joined at their M6 pins

source [file dirname [info script]]/common.tcl

read_views {slow}
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source $flow_dir/top_grid.tcl

check_power_grid -net VDD
check_power_grid -net VSS

set bump_list $build_dir/reports/bumps.txt
source $flow_dir/top_bumps.tcl

save_stage pdn
