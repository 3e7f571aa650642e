# =============================================================================
# route_timing.tcl: timing repair on extracted routes
# =============================================================================

# The layout tool repairs, reroutes and extracts in rounds of its own, and
# takes a round back when it makes timing worse.
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin 5 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} \
  -hold_args {-skip_pin_swap}
