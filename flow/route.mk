# ==============================================================================
# route.mk
# Routing and finishing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The congestion map is written after global routing, and global routing with
# overflow stops the flow before detailed routing
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_DIR)/flow/route_global_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/route_global_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------
# The stock final report's IR analysis stops on the platform's M8 and M9,
# which have no resistance in its RC settings. The drop is analysed at
# sign-off, with the supply points of the floorplan.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
