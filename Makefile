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

# The layout from a clean checkout to GDS, then every sign-off check and the
# project's own checks
# The project's checks and the sign-off command both run, and either one's
# failure fails the target
signoff: final
	status=0; \
	$(MAKE) -k --no-print-directory check-layout checks || status=1; \
	signoff run $(CONFIG) -j 4 --out $(BUILD)/signoff/reasm || status=1; \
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
