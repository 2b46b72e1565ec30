# ==============================================================================
# route_repair.tcl
# Setup and hold repair on the routed wires
# ==============================================================================
# Runs after detailed routing, in the router's session. The repairs before it
# work on estimated wires; this one works on extracted parasitics and routes
# the nets that it changes again.

set platform $::env(PLATFORM_DIR)
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_args $::env(HOLD_REPAIR_ARGS) \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules"
