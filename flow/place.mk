# ==============================================================================
# place.mk
# Placement settings
# ==============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# Setup repair after detailed placement, as the stock flow offers it
export TNS_END_PERCENT        = 100
