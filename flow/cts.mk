# ==============================================================================
# cts.mk
# Clock tree settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Macro clock pins leave the clock before the tree is built and join the
# register tree after it, ahead of the registers
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------
# Once the tree stands, each chain is stitched again with the flip-flops of a
# leaf together and the leaves latest first, in tiers of this many ps of
# fast-corner arrival (flow/scan_order.tcl)
export SCAN_ORDER_TIER        = 10
# The flip-flops at a chain's scan_in and scan_out ends arrive within this
# many ps of the registers' mean clock arrival, at both corners
export SCAN_END_TOLERANCE     = 6

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The stock repair after the tree would time the ports against the ideal
# clock. The hook reads the constraints again once the tree stands, then
# repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export REASM_SDC              = $(PROJECT_DIR)/constraints/reasm_flow.sdc
export HOLD_SLACK_MARGIN      = 10
