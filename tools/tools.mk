# ==============================================================================
# tools.mk
# Tool commands and options for the flow
# ==============================================================================
# flow.mk reads these names: PNR_EXE, VIEWS_EXE, TOOL_THREADS, run_synthesis,
# run_equivalence.

TOOL_THREADS ?= 6

# ------------------------------------------------------------------------------
# Synthesis: gatesyn
# ------------------------------------------------------------------------------
SYNTH_EXE ?= gatesyn

# $(call run_synthesis,TOP,SOURCES,SDC,OUT)
define run_synthesis
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; false)
	grep -E "FLOW-040|PROOF-001" $(4)/synth.log
endef

# ------------------------------------------------------------------------------
# Place and route: laypnr, on the stock flow's command line and Tcl
# ------------------------------------------------------------------------------
PNR_EXE ?= $(shell command -v laypnr)

# The hand-off views are written from the final database, which only the
# router reads
VIEWS_EXE ?= $(PNR_EXE)

# ------------------------------------------------------------------------------
# Equivalence: eqcheck against gatesyn's reference of the RTL
# ------------------------------------------------------------------------------
# $(call run_equivalence,TOP,SOURCES,NETLIST,STAGES,OUT)
define run_equivalence
	TOP=$(1) SOURCES="$(2)" NETLIST=$(3) STAGES=$(4) OUT=$(5) THREADS=$(TOOL_THREADS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 bash tools/equivalence.sh
endef

# Hold repair pads only the ends that miss the flow's hold margin. Without
# this option the repair keeps further delay in hand at ends that already
# meet it: at global route it added 1,650 of its 1,806 buffers after the
# worst hold slack had passed the margin (run hold-1).
export HOLD_REPAIR_ARGS := -hold_missed_only

# Repair on the routed wires, run by the flow after detailed routing
export ROUTE_REPAIR_TCL := $(CURDIR)/tools/route_repair.tcl

# Repair of the ECO's new logic, run by the ECO script
export ECO_REPAIR_TCL := $(CURDIR)/tools/eco_repair.tcl
