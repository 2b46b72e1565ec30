# ==============================================================================
# eco_layout.mk
# Functional ECO on the frozen routed database
# ==============================================================================
# Reads the frozen design's final and synthesis folders, which make rebuilds
# from the frozen sources, and writes the ECN revision's final folder.
# ECO_FROZEN points elsewhere for a test on a copy.

ECO_FROZEN      ?= $(REASM_BUILD)
ECO_BUILD       := build/reasm_eco
ECO_EDIT_DIR    := $(ECO_BUILD)/edits
ECO_ROUTE_DIR   := $(ECO_BUILD)/route
ECO_CELL_LIMIT  ?= 150

# The ECO that matches the patched synthesis needs more cells than the
# specification allows, so the layout is built up to a higher ceiling and
# eco-check holds it to the limit
ECO_BUILD_LIMIT ?= 300

# Registers whose data net takes one new gate, fed by copies of patched nets
# or by frozen nets, ahead of any other patch. Their frozen paths leave 99 to
# 307 ps of setup at the slow corner (final-12). The update's loop registers
# take whole copies instead: with endpoint gates, their copies share the
# event code's late compare terms and read -157 ps before the repair on
# extracted wires (run eco19-t1)
ECO_ENDPOINT := u_update.u3_drop_cause* u_lookup.s1_fields* u_update.u5_state[56] u_update.u5_state[57] \
                u_update.u5_state[58]

# Registers whose changed logic meets late frozen nets: one gate on the
# endpoint or a new gate at a frozen load put up to 14 ps of new delay on
# their paths, which repair could not take back (run eco-10), so they are
# patched by whole-net replacement and copied gates alone
ECO_WHOLE := u_update.* u_lookup.u_queue.* u_lookup.s1_fields*

# The solver's counterexamples become patterns, so another solver can give
# another edit list: the build names the one that eco-11 was made with
ECO_SAT_SOLVER ?= yices-sat

ECO_PLATFORM    := $(FLOW_HOME)/platforms/asap7
ECO_MACROS      := fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
ECO_LEFS        := $(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(ECO_MACROS),$(ECO_PLATFORM)/lef/$(macro).lef)
ECO_LIBERTY     := $(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
ECO_FILL_CELLS  := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                     $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

ECO_ORFS_WORK    := $(PROJECT_DIR)/$(ECO_BUILD)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/asap7/reasm/base
ECO_ORFS = mkdir -p $(ECO_ORFS_WORK) && cd $(ECO_ORFS_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO_ORFS_WORK) FLOW_VARIANT=base \
           PROJECT_DIR=$(PROJECT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) NUM_CORES=$(FLOW_THREADS) \
           OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco eco-edits eco-route eco-final eco-check

eco: eco-check

# ------------------------------------------------------------------------------
# Edit list: the patched registers' fan-in against the frozen netlists
# ------------------------------------------------------------------------------
$(ECO_SYNTH)/reasm.v: $(ECO_PATCHES) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	$(MAKE) --no-print-directory eco-synth

$(ECO_EDIT_DIR)/edits.txt: $(ECO_SYNTH)/reasm.v $(ECO_FROZEN)/synth/reasm.v $(ECO_FROZEN)/final/reasm.def \
                           scripts/eco_netlist.py scripts/eco_proof.py scripts/netlist.py
	mkdir -p $(@D)
	ECO_SAT_SOLVER=$(ECO_SAT_SOLVER) python3 scripts/eco_netlist.py --frozen $(ECO_FROZEN)/synth/reasm.v --patched $(ECO_SYNTH)/reasm.v \
	  --layout $(ECO_FROZEN)/final/reasm.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --limit $(ECO_BUILD_LIMIT) $(foreach register,$(ECO_ENDPOINT),--endpoint '$(register)') $(foreach register,$(ECO_WHOLE),--whole '$(register)') \
	  --edits $@.tmp --report $(@D)/report.txt
	mv $@.tmp $@

eco-edits: $(ECO_EDIT_DIR)/edits.txt

# ------------------------------------------------------------------------------
# Edits, placement, clock and scan, incremental route and fill
# ------------------------------------------------------------------------------
$(ECO_ROUTE_DIR)/reasm.odb: $(ECO_EDIT_DIR)/edits.txt $(ECO_FROZEN)/final/reasm.def flow/eco_apply.tcl flow/scan_trace.tcl \
                            $(FLOW_SDC) $(FUNC_SDC) $(ECO_REPAIR_TCL) flow/cts.mk
	mkdir -p $(@D)
	mkdir -p $(ORFS_WORK)
	$(call pnr_run,FROZEN_ODB=$(abspath $(ECO_FROZEN)/final/reasm.odb) EDITS=$(PROJECT_DIR)/$< SDC=$(PROJECT_DIR)/$(FLOW_SDC) \
	  OUT=$(PROJECT_DIR)/$(@D) FILL_CELLS="$(ECO_FILL_CELLS)" CELL_LIMIT=$(ECO_BUILD_LIMIT) HOLD_MARGIN=$(FLOW_HOLD_MARGIN) \
	  DONT_USE="$(FLOW_DONT_USE)",eco_apply.tcl) > $(PROJECT_DIR)/$(@D)/eco_apply.log 2>&1 \
	  || (tail -20 $(PROJECT_DIR)/$(@D)/eco_apply.log; false)
	grep -E "^(edits|scan chains|round)" $(@D)/eco_apply.txt

eco-route: $(ECO_ROUTE_DIR)/reasm.odb

# ------------------------------------------------------------------------------
# Final folder, as the frozen final stage writes it
# ------------------------------------------------------------------------------
$(ECO_FINAL_DIR)/reasm.def: $(ECO_ROUTE_DIR)/reasm.odb $(REGFILE_LEF) flow/final_report_pre.tcl flow/report_final.tcl \
                            flow/clock_arrival.tcl flow/scan_trace.tcl flow/save_image.tcl
	mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ECO_ROUTE_DIR)/reasm.odb $(ECO_ORFS_RESULTS)/5_route.odb
	cp $(FLOW_SDC) $(ECO_ORFS_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish do-gds PRE_FINAL_REPORT_TCL=$(PROJECT_DIR)/flow/final_report_pre.tcl
	mkdir -p $(@D)
	cp $(ECO_ORFS_RESULTS)/6_final.gds $(@D)/reasm.gds
	cp $(ECO_ORFS_RESULTS)/6_final.v $(@D)/reasm.v
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(@D)/reasm.odb
	$(call pnr_run,ODB=$(PROJECT_DIR)/$(@D)/reasm.odb OUT=$(PROJECT_DIR)/$(@D) SDC=$(PROJECT_DIR)/$(FUNC_SDC),report_final.tcl) \
	  > $(PROJECT_DIR)/$(@D)/report_final.log 2>&1
	DEF=$(PROJECT_DIR)/$(@D)/reasm.tmp.def IMAGE=$(PROJECT_DIR)/$(@D)/reasm.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(PROJECT_DIR)/flow/save_image.tcl > $(@D)/save_image.log 2>&1
	mv $(@D)/reasm.tmp.def $@

# Negative slack at either corner fails, unless signoff/pending lists it
# under eco-final-setup-slow and so on, with its figure
eco-final: $(ECO_FINAL_DIR)/reasm.def
	python3 scripts/check_slack.py --timing $(ECO_FINAL_DIR)/timing.txt --pending signoff/pending --rows eco-final

# ------------------------------------------------------------------------------
# Limits of the ECO
# ------------------------------------------------------------------------------
eco-check: $(ECO_FINAL_DIR)/reasm.def
	status=0; \
	python3 scripts/check_eco.py --frozen $(ECO_FROZEN)/final/reasm.def --eco $< \
	  --chains $(ECO_FINAL_DIR)/scan_chains.txt --max-added $(ECO_CELL_LIMIT) --list $(ECO_FINAL_DIR)/eco_changes.txt \
	  || status=1; \
	$(MAKE) --no-print-directory eco-verify || status=1; \
	exit $$status

# Every register, macro and port input of the ECO netlist against the patched
# synthesis, simulated on two random draws other than the one the edits were
# matched on
ECO_VERIFY_SEEDS ?= 2 3

.PHONY: eco-verify

eco-verify: $(ECO_FINAL_DIR)/reasm.def $(ECO_SYNTH)/reasm.v
	python3 scripts/eco_verify.py --layout $(ECO_FINAL_DIR)/reasm.v --patched $(ECO_SYNTH)/reasm.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --seed ,$(ECO_VERIFY_SEEDS)) \
	  | tee $(ECO_FINAL_DIR)/eco_verify.txt; test $${PIPESTATUS[0]} -eq 0

# The project's own checks on the ECO layout, each in a folder of its own
ECO_CHECKS_BUILD := build/checks_eco

.PHONY: eco-checks

eco-checks: $(ECO_FINAL_DIR)/reasm.def $(ECO_SYNTH)/reasm.v
	$(MAKE) --no-print-directory -k checks CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	  RTL_SOURCES="$(ECO_RTL_FILES)" FOUR_STATE_NETLIST=$(ECO_SYNTH)/reasm.v \
	  SCAN_NETLIST=$(ECO_FINAL_DIR)/reasm.v FINAL_NETLIST=$(ECO_FINAL_DIR)/reasm.v PLACED_DEF=$< \
	  FINAL_SPEF="slow=$(ECO_FINAL_DIR)/reasm.spef fast=$(ECO_FINAL_DIR)/reasm.spef"
