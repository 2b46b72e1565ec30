# ==============================================================================
# place.mk
# Placement settings
# ==============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# Setup repair after detailed placement, as the stock flow offers it
export TNS_END_PERCENT        = 100

# Scan chains by location, after the first timing-driven placement and ahead
# of the design repair that buffers scan_en and the long chain wires
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
