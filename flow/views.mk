# ==============================================================================
# views.mk
# Hand-off views of a revision's final layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------
# Each revision names its final folder, which holds reasm.odb, reasm.gds,
# reasm.v and reasm.def of the top module reasm
REVISION              ?= reasm
ECO_FINAL_DIR         ?= build/reasm_eco/final
VIEWS_INPUT_reasm     := $(FINAL_DIR)
VIEWS_INPUT_reasm_eco := $(ECO_FINAL_DIR)
VIEWS_INPUT           ?= $(VIEWS_INPUT_$(REVISION))

VIEWS_TOP   := reasm
VIEWS_DIR   := build/views/$(REVISION)
VIEWS_STEM  := $(VIEWS_DIR)/$(REVISION)
VIEWS_DB    := $(abspath $(VIEWS_INPUT)/$(VIEWS_TOP).odb)
VIEWS_FINAL := $(VIEWS_INPUT)/$(VIEWS_TOP).def

VIEWS := $(VIEWS_STEM).gds $(VIEWS_STEM).lef $(VIEWS_STEM).v \
         $(VIEWS_STEM)_slow.lib $(VIEWS_STEM)_fast.lib \
         $(VIEWS_STEM)_slow.spef $(VIEWS_STEM)_fast.spef \
         $(VIEWS_STEM)_func.sdc $(VIEWS_STEM)_shift.sdc

# $(call views_run,SETTINGS,SCRIPT,LOG): a script of our own in the router's
# session, which reads the final database
views_run = mkdir -p $(VIEWS_DIR) && cd $(VIEWS_DIR) && \
            env $(1) ODB=$(VIEWS_DB) TOP=$(VIEWS_TOP) PROJECT_DIR=$(PROJECT_DIR) \
            PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
            $(VIEWS_EXE) -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/flow/$(2) > $(3) 2>&1 \
            || (tail -20 $(3); false)

.PHONY: views

views: $(VIEWS)

# ------------------------------------------------------------------------------
# Layout, abstract and netlist
# ------------------------------------------------------------------------------
$(VIEWS_STEM).gds: $(VIEWS_FINAL)
	mkdir -p $(@D)
	cp $(VIEWS_INPUT)/$(VIEWS_TOP).gds $@

$(VIEWS_STEM).lef $(VIEWS_STEM).v &: $(VIEWS_FINAL) flow/views_abstract.tcl
	$(call views_run,LEF=$(PROJECT_DIR)/$(VIEWS_STEM).lef VERILOG=$(PROJECT_DIR)/$(VIEWS_STEM).v,views_abstract.tcl,abstract.log)

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------
# Made at build time from the sign-off constraints, so that the views never
# carry a copy that has drifted from them
$(VIEWS_STEM)_%.sdc: constraints/reasm_%.sdc flow/views_sdc.py
	mkdir -p $(@D)
	python3 flow/views_sdc.py $< $@

# ------------------------------------------------------------------------------
# Timing model and parasitics, one corner a session
# ------------------------------------------------------------------------------
# The models are of the functional mode. Each session also reports the clock
# arrivals at the registers, which the chip's clock tree must allow for.
$(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.spef: $(VIEWS_FINAL) $(VIEWS_STEM)_func.sdc flow/views_timing.tcl flow/clock_arrival.tcl
	$(call views_run,CORNER=$* SDC=$(PROJECT_DIR)/$(VIEWS_STEM)_func.sdc LIBRARY=$(REVISION)_$* \
	  LIB=$(PROJECT_DIR)/$(VIEWS_STEM)_$*.lib SPEF=$(PROJECT_DIR)/$(VIEWS_STEM)_$*.spef \
	  ARRIVALS=$(PROJECT_DIR)/$(VIEWS_DIR)/clock_arrivals_$*,views_timing.tcl,timing_$*.log)

# ------------------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------------------
# Each mode's constraints on the hand-off netlist and parasitics, in OpenSTA,
# at each corner. A warning or an error while they are read fails the check.
VIEWS_CHECKS := $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS_DIR)/check_$(mode)_$(corner).log))

.PHONY: views-check

views-check: $(VIEWS_CHECKS)
	grep -h "^views-check: .* setup" $^

$(VIEWS_DIR)/check_%.log: $(VIEWS) flow/views_check.tcl
	env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TOP=$(VIEWS_TOP) \
	  VERILOG=$(VIEWS_STEM).v SPEF=$(VIEWS_STEM)_$(word 2,$(subst _, ,$*)).spef \
	  SDC=$(VIEWS_STEM)_$(word 1,$(subst _, ,$*)).sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  sta -no_splash -exit flow/views_check.tcl > $@.tmp 2>&1 || (tail -5 $@.tmp; false)
	awk '/^views-check: reading/ {inside = 1; next} /^views-check: read$$/ {inside = 0} \
	  inside && /^(Warning|Error)/ {print; found = 1} END {exit found}' $@.tmp
	grep -q "^views-check: read$$" $@.tmp
	mv $@.tmp $@
