# =============================================================================
# eco.mk
# Patched source tree of the ECN revision
# =============================================================================

ECO_SRC       := $(BUILD)/eco/src
ECO_PATCHES   ?= $(sort $(wildcard eco/*.patch))
ECO_TESTS     := $(wildcard eco/tests/*.py)
ECO_MODEL_TESTS := tests/test_model.py $(addprefix tests/,$(notdir $(ECO_TESTS)))

ECO_SYNTH     := $(BUILD)/eco/synth
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-model-test eco-lint eco-synth eco-registers

# -----------------------------------------------------------------------------
# Copy of the frozen tree with every patch applied in name order
# -----------------------------------------------------------------------------
# No fuzz is allowed, so a patch that no longer matches the frozen tree stops
# the build instead of landing in the wrong place.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch_file || exit 1; \
	done
	cp $(ECO_TESTS) $(ECO_SRC)/tests/
	$(PYTHON) eco/design_copy.py $(ECO_SRC)

# -----------------------------------------------------------------------------
# Model tests of the revision
# -----------------------------------------------------------------------------
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_MODEL_TESTS)

# -----------------------------------------------------------------------------
# Lint and synthesis of the patched RTL
# -----------------------------------------------------------------------------
eco-lint: eco-src
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module reasm $(ECO_RTL_FILES) macros/*.sv tb/cells/*.sv

# The frozen design's synthesis script and settings on the copy
eco-synth: eco-src
	$(call run_synthesis,reasm,$(ECO_RTL_FILES),$(FUNC_SDC),$(ECO_SYNTH))

# Registers added to or missing from the frozen synthesized netlist
eco-registers:
	$(PYTHON) eco/register_diff.py $(SYNTH_DIR)/reasm.v $(ECO_SYNTH)/reasm.v
