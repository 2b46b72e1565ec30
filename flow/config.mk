# ==============================================================================
# config.mk
# Flow settings of the reassembly block
# ==============================================================================
# PROJECT_DIR and SYNTH_NETLIST come from flow.mk.

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = reasm
export DESIGN_NICKNAME = reasm
export PLATFORM        = asap7

export VERILOG_FILES   = $(SYNTH_NETLIST)
export SDC_FILE        = $(PROJECT_DIR)/constraints/reasm_flow.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first, so flip-flops, clock buffers, ties and fill are LVT
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register file's abstract is a run-time copy with its M4 obstruction
# over the whole macro, made by flow.mk
REGFILE_LEF = $(PROJECT_DIR)/build/reasm/lef/fakeregfile_128x64.lef
export ADDITIONAL_LEFS += $(foreach macro,$(filter-out fakeregfile_128x64,$(MACRO_NAMES)),$(PLATFORM_DIR)/lef/$(macro).lef) \
                          $(REGFILE_LEF)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# Slow corner for setup, fast for hold; the macros have one typical view
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The fakeram views have no layout
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
