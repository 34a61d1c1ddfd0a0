# Steps of our router that the flow scripts call where they are defined

# Timing and limit repair on a routed layout. The router extracts, repairs,
# routes the touched nets again, and takes back a round that leaves
# violations or loses timing.
proc routed_repair {setup_margin hold_margin} {
  global rc_rules repair_options
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules] -repair_args $repair_options
}
