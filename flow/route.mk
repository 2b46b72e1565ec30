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
