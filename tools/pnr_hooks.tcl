# Steps of our router that the flow scripts call where they are defined

# Timing and limit repair on a routed layout. The router extracts, repairs,
# routes the touched nets again, and takes back a round that leaves
# violations or loses timing.
proc routed_repair {setup_margin hold_margin} {
  global rc_rules repair_options
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules] -repair_args $repair_options
}

# Beside the limits of the libraries and constraints, laypnr's repair gives
# sharp edges to nets among hardened blocks, against crosstalk that sign-off
# does not time. On the top that cut about 6,000 channel nets with 7,500
# buffers at the global route. A level that sets crosstalk_buffering to 0
# turns this off. The setting is kept in the database.
proc repair_settings {} {
  if {[info exists ::crosstalk_buffering] && !$::crosstalk_buffering} {
    set_signoff_parts -noise_cures 0
  }
}
