# =============================================================================
# Makefile
# Build, test and sign-off targets of the reassembly block
# =============================================================================

SHELL       := /bin/bash
CONFIG      := signoff/reasm.toml
BUILD       := build
THREADS     ?= 8
PYTHON      ?= python3

.PHONY: all ci function mutants model-test lint signoff power-sources clean

all: place

# -----------------------------------------------------------------------------
# Tool bindings and the layout flow
# -----------------------------------------------------------------------------
include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tools/checks.mk
include eco/eco.mk
include flow/eco_layout.mk

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module reasm $(shell $(PYTHON) scripts/design_files.py) macros/*.sv tb/cells/*.sv

function:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/function

mutants:
	signoff run $(CONFIG) --only lock,design,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# Both revisions from a clean checkout to GDS, the ECO included, then the
# project's own checks and every sign-off check on each. The ECO layout and
# the own checks are built beside the frozen revision's sign-off run, which
# reads none of their files; the ECN revision's run waits for them. Either
# kind of failure fails the target, after all of them have run.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

signoff: final
	status=0; \
	( $(MAKE) --no-print-directory eco-final && \
	  $(MAKE) -k --no-print-directory check-layout checks eco-check eco-checks ) > $(BUILD)/signoff-side.log 2>&1 & \
	side=$$!; \
	signoff run signoff/reasm.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/reasm || status=1; \
	if ! wait $$side; then status=1; echo "ECO layout or own checks failed: $(BUILD)/signoff-side.log"; \
	  tail -40 $(BUILD)/signoff-side.log; fi; \
	signoff run signoff/reasm_eco.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/reasm_eco || status=1; \
	exit $$status

# Sign-off's bump feed points, from the power grid's M9 straps
power-sources: build/reasm/floorplan/reasm.def
	$(PYTHON) scripts/power_sources.py $< -o signoff/reasm.power.toml

# The README's picture, from the final stage's
doc/images/final.png: build/reasm/final/reasm.def
	convert build/reasm/final/reasm.png -resize 800x -colors 64 $@

model-test:
	$(PYTHON) -m pytest -q tests

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci:
	$(PYTHON) scripts/ci_steps.py

clean:
	rm -rf $(BUILD)/*
