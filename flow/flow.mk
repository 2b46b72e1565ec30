# ==============================================================================
# flow.mk
# Synthesis, layout and checks of the reassembly block
# ==============================================================================
# Each stage keeps its database and DEF under build/reasm/ and runs again only
# when its own inputs change. Run from the project's root.

PROJECT_DIR  := $(CURDIR)
# Synthesis and the router give other results at another thread count, so
# the recorded layouts are built at 8
FLOW_THREADS ?= 8
TOOL_THREADS := $(FLOW_THREADS)

ifeq ($(origin run_synthesis),undefined)
include $(PROJECT_DIR)/tools/tools.mk
endif

REASM_BUILD  := build/reasm
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC     := constraints/reasm_func.sdc
FLOW_SDC     := constraints/reasm_flow.sdc

SYNTH_DIR     := $(REASM_BUILD)/synth
SYNTH_NETLIST := $(PROJECT_DIR)/$(SYNTH_DIR)/reasm.v

# ------------------------------------------------------------------------------
# Stock flow
# ------------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS, so the list goes on make's command line:
# thin cells, scan cells and clock gates (placed only by the floorplan and the
# RTL), DFFHQx4, falling-edge flip-flops and latches.
ORFS_WORK    := $(PROJECT_DIR)/$(REASM_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/reasm/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/reasm/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

ORFS = mkdir -p $(ORFS_WORK) && cd $(ORFS_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
       PROJECT_DIR=$(PROJECT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) NUM_CORES=$(FLOW_THREADS) \
       OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# $(call pnr_run,SETTINGS,SCRIPT): a script of our own in the router's session
pnr_run = cd $(ORFS_WORK) && env $(1) PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
          $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/flow/$(2)

.PHONY: synth floorplan place cts grt route clock-route final early check-floorplan check-layout equivalence hold-report
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(SYNTH_DIR)/reasm.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk design.json
	$(call run_synthesis,reasm,$(RTL_FILES),$(FUNC_SDC),$(SYNTH_DIR))

# Register file abstract with its M4 obstruction over the whole macro
REGFILE_LEF := $(REASM_BUILD)/lef/fakeregfile_128x64.lef

$(REGFILE_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef flow/macro_lef.py
	mkdir -p $(@D)
	python3 flow/macro_lef.py $< $@

$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_DIR)/reasm.v flow/config.mk $(FLOW_SDC) $(FUNC_SDC) $(REGFILE_LEF)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/reasm.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(ORFS_RESULTS)/1_synth.odb

# ------------------------------------------------------------------------------
# Floorplan: outline, keep-out, scan flip-flops, macros, pins, power grid
# ------------------------------------------------------------------------------
FLOORPLAN_INPUTS := flow/floorplan.mk flow/floorplan_outline.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                    flow/macro_place.tcl flow/pins.tcl flow/pdn.tcl

$(REASM_BUILD)/floorplan/reasm.def: $(ORFS_RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) do-floorplan
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/2_floorplan.odb $(@D)/reasm.odb
	cp $(ORFS_REPORTS)/outline.txt $(@D)/outline.txt
	$(call pnr_run,ODB=$(PROJECT_DIR)/$(@D)/reasm.odb DEF=$(PROJECT_DIR)/$@,write_def.tcl)

floorplan: $(REASM_BUILD)/floorplan/reasm.def

# ------------------------------------------------------------------------------
# Placement, its timing at the slow corner and a picture
# ------------------------------------------------------------------------------
# Timing-driven global placement, design repair, detailed placement, then the
# stock flow's setup repair on the placement.
PLACE_INPUTS := flow/place.mk flow/report_place.tcl flow/save_image.tcl flow/scan_stitch.tcl \
                flow/scan_trace.tcl

$(REASM_BUILD)/place/reasm.def: $(REASM_BUILD)/floorplan/reasm.def $(PLACE_INPUTS)
	$(ORFS) do-place do-3_6_place_repair_timing
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(@D)/reasm.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(@D)/reasm.sdc
	cp $(ORFS_REPORTS)/scan_chains.txt $(@D)/scan_chains.txt
	$(call pnr_run,ODB=$(PROJECT_DIR)/$(@D)/reasm.odb DEF=$(PROJECT_DIR)/$@,write_def.tcl)
	$(call pnr_run,ODB=$(PROJECT_DIR)/$(@D)/reasm.odb OUT=$(PROJECT_DIR)/$(@D) SDC=$(PROJECT_DIR)/$(FUNC_SDC),report_place.tcl) \
	  > $(PROJECT_DIR)/$(@D)/report_place.log 2>&1
	DEF=$(PROJECT_DIR)/$@ IMAGE=$(PROJECT_DIR)/$(@D)/reasm.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(PROJECT_DIR)/flow/save_image.tcl > $(@D)/save_image.log 2>&1

place: $(REASM_BUILD)/place/reasm.def

# ------------------------------------------------------------------------------
# Clock tree, with setup and hold repair against the built tree
# ------------------------------------------------------------------------------
# Each stage starts from the database that the stage before it saved.
CTS_INPUTS := tools/tools.mk flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl flow/scan_trace.tcl flow/cts_macro_clocks.tcl flow/cts_port_registers.tcl flow/cts_clock_slew.tcl flow/clock_arrival.tcl \
              $(FLOW_SDC) $(FUNC_SDC)

$(REASM_BUILD)/cts/reasm.odb: $(REASM_BUILD)/place/reasm.def $(CTS_INPUTS)
	cp $(REASM_BUILD)/place/reasm.odb $(ORFS_RESULTS)/3_place.odb
	cp $(REASM_BUILD)/place/reasm.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-cts
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/4_cts.sdc $(@D)/reasm.sdc
	cp $(addprefix $(ORFS_REPORTS)/,cts_timing.txt clock_arrivals.txt clock_skew.txt scan_order.txt scan_chains.txt) $(@D)/
	cp $(ORFS_RESULTS)/4_cts.odb $@

cts: $(REASM_BUILD)/cts/reasm.odb

# ------------------------------------------------------------------------------
# Routing: global route, congestion record, detailed route and filler cells
# ------------------------------------------------------------------------------
# Global routing stops the flow on any overflow, before detailed routing. Each
# of the two keeps its database. Detailed routing stops it on any violation in
# the router's report or in the check of the whole layout after the routed
# repair, which routes nets again.
GRT_INPUTS := tools/tools.mk flow/route.mk flow/route_global_pre.tcl flow/route_global_post.tcl flow/congestion.py
DRT_INPUTS := tools/tools.mk flow/route.mk flow/route_detailed_post.tcl $(ROUTE_REPAIR_TCL)

$(REASM_BUILD)/route/grt.odb: $(REASM_BUILD)/cts/reasm.odb $(GRT_INPUTS)
	cp $(REASM_BUILD)/cts/reasm.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(REASM_BUILD)/cts/reasm.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	mkdir -p $(@D)
	cp $(addprefix $(ORFS_REPORTS)/,grt_timing.txt grt_endpoints.txt grt_paths.txt) $(@D)/
	grep -B2 -A14 "Final congestion report" $(ORFS_WORK)/logs/asap7/reasm/base/5_1_grt.log > $(@D)/grt_usage.txt
	python3 flow/congestion.py --guides $(ORFS_RESULTS)/route.guide --def $(REASM_BUILD)/floorplan/reasm.def \
	  --row-height $(BUFFER_ROW_HEIGHT) > $(@D)/congestion.txt
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(@D)/grt.sdc
	cp $(ORFS_RESULTS)/route.guide $(@D)/route.guide
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

grt: $(REASM_BUILD)/route/grt.odb

$(REASM_BUILD)/route/reasm.odb: $(REASM_BUILD)/route/grt.odb $(DRT_INPUTS)
	cp $(REASM_BUILD)/route/grt.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(REASM_BUILD)/route/grt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	cp $(REASM_BUILD)/route/route.guide $(ORFS_RESULTS)/route.guide
	rm -f $(ORFS_REPORTS)/5_route_drc.rpt $(ORFS_REPORTS)/5_route_check_drc.rpt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(@D)/drc.rpt
	cp $(ORFS_REPORTS)/5_route_check_drc.rpt $(@D)/check_drc.rpt
	cp $(ORFS_REPORTS)/drt_timing.txt $(@D)/drt_timing.txt
	cp $(ORFS_RESULTS)/5_route.sdc $(@D)/reasm.sdc
	python3 scripts/check_drc.py $(@D)/drc.rpt $(@D)/check_drc.rpt
	cp $(ORFS_RESULTS)/5_route.odb $@

route: $(REASM_BUILD)/route/reasm.odb

# Height of a bank row: one buffer macro
BUFFER_ROW_HEIGHT = $(shell awk '/^MACRO fakeram7_256x256/ {found = 1} found && /SIZE/ {print $$4; exit}' \
                      $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef)

# ------------------------------------------------------------------------------
# Clock route: far clock buffers moved up routed nets over the slew aim
# ------------------------------------------------------------------------------
# The aim keeps CLOCK_SLEW_MARGIN below the constraints' clock-path limit. A
# moved buffer goes CLOCK_MOVE_FRACTION of the way to its net's driver and
# becomes a CLOCK_MOVE_SIZE of its own threshold voltage. Half the way moved
# the arrival at the net's other branches by up to 10 ps, and this fraction by
# up to 5.7 ps at the slow corner (run final-9). A move lengthens the moved
# buffer's own net: at a margin of 5 ps, a buffer input at 71.3 ps was moved
# and two sinks of its own net rose to 92 and 113 ps (run hold-4), so the aim
# is 3 ps under the limit and the step fails where a moved net breaks it. It
# also fails on any router violation, on the touched nets after their route or
# in the whole layout after the repair that follows.
CLOCK_ROUTE_DIR     := $(REASM_BUILD)/clock_route
CLOCK_SLEW_MARGIN   := 3
CLOCK_MOVE_FRACTION := 0.35
CLOCK_MOVE_SIZE     := BUFx6f
FILL_CELL_LIST      := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                         $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# The flow's hold margin, as the clock tree step sets it, for the repair that
# follows the moves
FLOW_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/cts.mk)

$(CLOCK_ROUTE_DIR)/reasm.odb: $(REASM_BUILD)/route/reasm.odb flow/clock_route.tcl flow/clock_arrival.tcl $(FUNC_SDC) \
                              $(FLOW_SDC) flow/cts.mk $(ROUTE_REPAIR_TCL) tools/tools.mk
	mkdir -p $(@D)
	rm -f $(@D)/clock_route_drc.rpt $(@D)/check_drc.rpt
	$(call pnr_run,ODB=$(PROJECT_DIR)/$< OUT=$(PROJECT_DIR)/$(@D) SDC=$(PROJECT_DIR)/$(FUNC_SDC) \
	  REPAIR_SDC=$(PROJECT_DIR)/$(FLOW_SDC) HOLD_MARGIN=$(FLOW_HOLD_MARGIN) ROUTE_HOLD_MARGIN=$(FLOW_HOLD_MARGIN) \
	  SLEW_MARGIN=$(CLOCK_SLEW_MARGIN) MOVE_FRACTION=$(CLOCK_MOVE_FRACTION) MOVE_SIZE=$(CLOCK_MOVE_SIZE) \
	  FILL_CELLS="$(FILL_CELL_LIST)",clock_route.tcl) > $(PROJECT_DIR)/$(@D)/clock_route.log 2>&1 \
	  || (tail -20 $(PROJECT_DIR)/$(@D)/clock_route.log; false)
	cp $(REASM_BUILD)/route/reasm.sdc $(@D)/reasm.sdc
	cat $(@D)/clock_route.txt
	python3 scripts/check_drc.py $(@D)/clock_route_drc.rpt $(@D)/check_drc.rpt

clock-route: $(CLOCK_ROUTE_DIR)/reasm.odb

# ------------------------------------------------------------------------------
# Final: metal fill where the kit asks for it, reports, DEF, netlist and GDS
# ------------------------------------------------------------------------------
FINAL_DIR := $(REASM_BUILD)/final

$(FINAL_DIR)/reasm.def: $(CLOCK_ROUTE_DIR)/reasm.odb flow/final_report_pre.tcl flow/write_def.tcl flow/save_image.tcl flow/scan_trace.tcl \
                        flow/report_final.tcl flow/clock_arrival.tcl
	cp $(CLOCK_ROUTE_DIR)/reasm.odb $(ORFS_RESULTS)/5_route.odb
	cp $(CLOCK_ROUTE_DIR)/reasm.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds PRE_FINAL_REPORT_TCL=$(PROJECT_DIR)/flow/final_report_pre.tcl
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/reasm.gds
	cp $(ORFS_RESULTS)/6_final.v $(@D)/reasm.v
	cp $(ORFS_RESULTS)/6_final.odb $(@D)/reasm.odb
	$(call pnr_run,ODB=$(PROJECT_DIR)/$(@D)/reasm.odb OUT=$(PROJECT_DIR)/$(@D) SDC=$(PROJECT_DIR)/$(FUNC_SDC),report_final.tcl) \
	  > $(PROJECT_DIR)/$(@D)/report_final.log 2>&1
	DEF=$(PROJECT_DIR)/$(@D)/reasm.tmp.def IMAGE=$(PROJECT_DIR)/$(@D)/reasm.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(PROJECT_DIR)/flow/save_image.tcl > $(@D)/save_image.log 2>&1
	mv $(@D)/reasm.tmp.def $@

# Negative slack at either corner fails, unless signoff/pending lists it with
# its figure
final: $(FINAL_DIR)/reasm.def
	python3 scripts/check_slack.py --timing $(FINAL_DIR)/timing.txt --pending signoff/pending

# Hold buffers by the class of pin that they delay, in the final layout or,
# with HOLD_STAGE=cts or grt, after the clock tree or at global route
HOLD_STAGE ?= final
HOLD_ODB_final := $(FINAL_DIR)/reasm.odb
HOLD_ODB_cts   := $(REASM_BUILD)/cts/reasm.odb
HOLD_ODB_grt   := $(REASM_BUILD)/route/grt.odb
HOLD_ODB       := $(HOLD_ODB_$(HOLD_STAGE))

hold-report: flow/report_hold_buffers.tcl $(if $(filter final,$(HOLD_STAGE)),$(FINAL_DIR)/reasm.def)
	test -f $(HOLD_ODB) || (echo "No database at $(HOLD_ODB): build the stage $(HOLD_STAGE) first."; false)
	$(call pnr_run,ODB=$(PROJECT_DIR)/$(HOLD_ODB),report_hold_buffers.tcl) > $(PROJECT_DIR)/$(dir $(HOLD_ODB))hold_buffers.txt
	tail -7 $(dir $(HOLD_ODB))hold_buffers.txt

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------
early: $(REASM_BUILD)/place/reasm.def
	signoff run signoff/reasm.toml --early $< --out $(REASM_BUILD)/early -j $(FLOW_THREADS)

check-floorplan: $(REASM_BUILD)/place/reasm.def
	python3 scripts/check_floorplan.py --placed $< --floorplan $(REASM_BUILD)/floorplan/reasm.def \
	  --config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 --chains $(REASM_BUILD)/place/scan_chains.txt

check-layout: $(FINAL_DIR)/reasm.def
	python3 scripts/check_floorplan.py --placed $< --floorplan $(REASM_BUILD)/floorplan/reasm.def \
	  --config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 --chains $(FINAL_DIR)/scan_chains.txt

# Proof of the final netlist against the RTL, or with EQUIVALENCE_STAGE=place
# of the placed one
EQUIVALENCE_STAGE ?= final
EQUIVALENCE_NEEDS_final   := $(FINAL_DIR)/reasm.def
EQUIVALENCE_NEEDS_place   := $(REASM_BUILD)/place/reasm.v
EQUIVALENCE_NETLIST_final := $(FINAL_DIR)/reasm.v
EQUIVALENCE_NETLIST_place := $(REASM_BUILD)/place/reasm.v

equivalence: $(EQUIVALENCE_NEEDS_$(EQUIVALENCE_STAGE))
	test -f $(EQUIVALENCE_NETLIST_$(EQUIVALENCE_STAGE)) || (echo "No netlist for the stage $(EQUIVALENCE_STAGE)."; false)
	$(call run_equivalence,reasm,$(RTL_FILES),$(PROJECT_DIR)/$(EQUIVALENCE_NETLIST_$(EQUIVALENCE_STAGE)),$(PROJECT_DIR)/$(SYNTH_DIR)/stages,$(PROJECT_DIR)/$(REASM_BUILD)/equivalence/$(EQUIVALENCE_STAGE))

$(REASM_BUILD)/place/reasm.v: $(REASM_BUILD)/place/reasm.def
	$(call pnr_run,ODB=$(PROJECT_DIR)/$(REASM_BUILD)/place/reasm.odb VERILOG=$(PROJECT_DIR)/$@,write_verilog.tcl)
