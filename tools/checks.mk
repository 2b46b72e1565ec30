# ==============================================================================
# checks.mk
# Simulator commands of the project's own checks
# ==============================================================================

PYTHON          ?= python3
CHECKS_BUILD    ?= build/checks
CHECK_SECONDS   ?= 900

SIM_EXE         ?= poppy
SIM_THREADS     ?= 2
SIM_OPTIONS     := sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

RTL_SOURCES     ?= $(shell $(PYTHON) scripts/design_files.py)
MACRO_MODELS    ?= $(wildcard macros/*.sv)
CELL_OVERRIDES  ?= tb/cells/ICGx2_ASAP7_75t_L.sv tb/cells/OA22x2_ASAP7_75t_L.sv
KIT_CELLS       ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

FOUR_STATE_NETLIST   ?= build/reasm/synth/reasm.v
SCAN_NETLIST    ?= build/reasm/final/reasm.v
SCAN_TOP        ?= reasm
SCAN_CHAINS     ?= 16
SCAN_EXPECT     ?=
SCAN_SHIFT      ?= --clock clk --clock reg_clk --hold scan_en=1 --hold scan_mode=1 \
                   --hold rst_n=1 --hold reg_rst_n=1
PLACED_DEF      ?= build/reasm/final/reasm.def
SLVT_LIMIT_PCT  ?= 28

STA_EXE         ?= sta
SDC_FILES       ?= constraints/reasm_func.sdc constraints/reasm_shift.sdc
FINAL_NETLIST   ?= build/reasm/final/reasm.v
# The kit has one set of extraction rules, so both corners read one SPEF
FINAL_SPEF      ?= slow=build/reasm/final/reasm.spef fast=build/reasm/final/reasm.spef
KIT_LIBERTY     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLEW_LIBERTY    := $(foreach vt,RVT LVT SLVT,slow=$(KIT_LIBERTY)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib* \
                                          fast=$(KIT_LIBERTY)/asap7sc7p5t_*_$(vt)_FF_nldm_*.lib*) \
                   $(foreach macro,$(notdir $(basename $(MACRO_MODELS))), \
                     slow=$(KIT_LIBERTY)/$(macro).lib fast=$(KIT_LIBERTY)/$(macro).lib)

FOUR_STATE_TB   := tests/four_state/reasm_four_state_tb.sv

.PHONY: checks check-four-state check-four-state-netlist check-scan check-slvt check-clock-slew

checks: check-four-state check-four-state-netlist check-scan check-slvt check-clock-slew

# ------------------------------------------------------------------------------
# Kit cell models, run-time copies
# ------------------------------------------------------------------------------
# The kit models RVT only: the copies rename them for LVT and SLVT and give
# every sequential cell 20 ps from clock to output. Without that delay the
# zero-delay clock tree races the data, and a flip-flop deeper in the tree
# would take its neighbour's new value.
CELL_LIST := $(CHECKS_BUILD)/cells/models.f

$(CELL_LIST):
	rm -rf $(@D)
	mkdir -p $(@D)
	test -d $(KIT_CELLS)
	for vt in R L SL; do \
	  for file in $(KIT_CELLS)/asap7sc7p5t_*.v $(KIT_CELLS)/empty.v; do \
	    copy=$(@D)/$$vt.$$(basename $$file); \
	    awk -v vt=$$vt '/^primitive/ { inside = 1 } \
	      vt == "R" || !inside { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); sub(/^\tbuf \(Q/, "\tbuf #(0.02) (Q"); print } \
	      /^endprimitive/ { inside = 0 }' $$file > $$copy; \
	    echo "-v $$copy" >> $@.part; \
	  done; \
	done
	mv $@.part $@

# $(call sim_verdict,LOG,PASS LINE): the run's status, then its last line,
# the simulator's closing summary of warnings aside
define sim_verdict
	status=$$?; \
	grep -E "^(ERROR|error)|: error" $(1) | sort | uniq -c | sort -rn | head -20; \
	grep -E "^(FIGURE|FOUR-STATE|SCAN)" $(1) | tail -40; \
	if [ $$status -ne 0 ]; then echo "CHECK FAIL: the simulation exited with $$status (log $(1))"; exit 1; fi; \
	grep -v "^poppy: " $(1) | tail -1 | grep -qx "$(2)" || { echo "CHECK FAIL: no '$(2)' at the end of $(1)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Four-state simulation: no unknown output after reset
# ------------------------------------------------------------------------------
check-four-state:
	mkdir -p $(CHECKS_BUILD)/four_state
	timeout $(CHECK_SECONDS) $(SIM_EXE) $(SIM_OPTIONS) --top reasm_four_state_tb \
	  $(RTL_SOURCES) $(MACRO_MODELS) $(CELL_OVERRIDES) $(FOUR_STATE_TB) \
	  > $(CHECKS_BUILD)/four_state/rtl.log 2>&1; \
	$(call sim_verdict,$(CHECKS_BUILD)/four_state/rtl.log,FOUR-STATE PASS)

check-four-state-netlist: $(CELL_LIST)
	mkdir -p $(CHECKS_BUILD)/four_state
	test -f $(FOUR_STATE_NETLIST)
	timeout $(CHECK_SECONDS) $(SIM_EXE) $(SIM_OPTIONS) -nospecify --top reasm_four_state_tb \
	  $(FOUR_STATE_NETLIST) $(MACRO_MODELS) $(CELL_OVERRIDES) -f $(CELL_LIST) $(FOUR_STATE_TB) \
	  > $(CHECKS_BUILD)/four_state/netlist.log 2>&1; \
	$(call sim_verdict,$(CHECKS_BUILD)/four_state/netlist.log,FOUR-STATE PASS)

# ------------------------------------------------------------------------------
# Scan shift through every chain of the stitched netlist
# ------------------------------------------------------------------------------
check-scan: $(CELL_LIST)
	$(PYTHON) scripts/check_scan_chains.py --netlist $(SCAN_NETLIST) --top $(SCAN_TOP) \
	  --chains $(SCAN_CHAINS) $(SCAN_SHIFT) $(if $(SCAN_EXPECT),--expect $(SCAN_EXPECT)) \
	  --out $(CHECKS_BUILD)/scan
	timeout $(CHECK_SECONDS) $(SIM_EXE) $(SIM_OPTIONS) -nospecify --top scan_shift_tb \
	  $(SCAN_NETLIST) $(MACRO_MODELS) $(CELL_OVERRIDES) -f $(CELL_LIST) $(CHECKS_BUILD)/scan/scan_shift_tb.sv \
	  > $(CHECKS_BUILD)/scan/shift.log 2>&1; \
	$(call sim_verdict,$(CHECKS_BUILD)/scan/shift.log,SCAN PASS)

# ------------------------------------------------------------------------------
# Layout figures
# ------------------------------------------------------------------------------
check-slvt:
	$(PYTHON) scripts/check_slvt.py --def $(PLACED_DEF) --limit-pct $(SLVT_LIMIT_PCT)

check-clock-slew:
	$(PYTHON) scripts/check_clock_slew.py $(addprefix --sdc ,$(SDC_FILES)) --netlist $(FINAL_NETLIST) \
	  $(addprefix --corner ,$(FINAL_SPEF)) $(addprefix --liberty ,$(SLEW_LIBERTY)) --sta $(STA_EXE) \
	  --out $(CHECKS_BUILD)/clock_slew
