# Placement: timing-driven global placement, repair and legalization

source [file dirname [info script]]/common.tcl

open_stage scan_stitch {slow}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Ports
# Each switching port gets its own buffer. The clocks have none.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
source [file dirname [info script]]/report_timing.tcl
report_stage place

save_stage place
