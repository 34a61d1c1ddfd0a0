# First global placement, which gives the scan flops their places

source [file dirname [info script]]/common.tcl

open_stage scan_swap {slow}
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density

save_stage global_place
