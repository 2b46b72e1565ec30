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

# Setup and hold repair on extracted wires, and the timing after it, with the
# hold margin of the clock tree's repair
export POST_DETAIL_ROUTE_TCL        = $(PROJECT_DIR)/flow/route_detailed_post.tcl
export ROUTE_HOLD_MARGIN            = $(HOLD_SLACK_MARGIN)

