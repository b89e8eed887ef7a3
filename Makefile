# ===========================================================================
# Makefile : build, test and sign-off of pns_segmenter
# ===========================================================================

DESIGN   := pns_segmenter
BUILD    := build
THREADS  ?= 8
PYTHON   ?= python3

.PHONY: all ci picture model-test cases bench-signoff early signoff clean

all: place

# Tool commands
-include tools/tools.mk

# Layout stages
-include flow/flow.mk

# Own checks: four-state reset and scan shift simulations
-include tests/checks.mk

$(BUILD):
	mkdir -p $(BUILD)

# Reference model
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) tests/gen_cases.py

# Sign-off runs, each with its own folder
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

early: $(BUILD)/pnr/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/4_place.def -j $(THREADS)

# Full sign-off from a clean checkout: layout to GDS, views, own checks
signoff: gds views checks check-floorplan check-route equivalence
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# Layout pictures for the README, coloured by unit, from the latest stage's
# DEF. A small copy is written beside PICTURE with _small in its name.
PICTURE_DEF ?= $(BUILD)/pnr/4_place.def
PICTURE     ?= runs/layout.png

picture:
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) \
	  openroad -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

# Continuous integration
ci: model-test bench-signoff xcheck xcheck-fault check-floorplan-cases place check-floorplan early scan-sim scan-sim-fault \
    eco check-route equivalence

clean:
	rm -rf $(BUILD)/*
