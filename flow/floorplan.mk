# ==============================================================================
# floorplan.mk
# Floorplan, pin and power grid settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline and keep-out
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze, from that netlist's area at 62%
# utilisation. The die is 374.814 x 345.060 um, 129,333 um2.
export REASM_CORE_SIZE      = 370.494 340.740
export REASM_DIE_AREA_MAX   = 129500
export REASM_KEEPOUT        = 40.0
export REASM_CORE_MARGIN    = 2.16

# Starting utilisation, in percent of the core less the keep-out, and the
# band around it that the fixed outline allows
REASM_UTILISATION           = 62
REASM_UTILISATION_TOLERANCE = 0.5

export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/floorplan_outline.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl

# ------------------------------------------------------------------------------
# Macros and rows
# ------------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The sides are set at the floorplan and again before the pins are placed
export IO_CONSTRAINTS       = $(PROJECT_DIR)/flow/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ------------------------------------------------------------------------------
# Routing layers and power grid
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl
