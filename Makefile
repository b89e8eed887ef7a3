# ===========================================================================
# Makefile : build, test and sign-off of pns_segmenter
# ===========================================================================

DESIGN   := pns_segmenter
BUILD    := build
THREADS  ?= 8
PYTHON   ?= python3

.PHONY: all ci picture picture-rev2 picture-rev3 picture-rev4 table-rev2 model-test cases bench-signoff unit-benches early signoff signoff-rev2 signoff-lp rev2-scan-sim picture-lp clean

all: place

# Tool commands
-include tools/tools.mk

# Layout stages
-include flow/flow.mk

# Own checks: four-state reset and scan shift simulations
-include tests/checks.mk

# Own checks: hand-off views and the class-noise loop
-include tests/handoff.mk

# Revision 2: patched copy, its synthesis and the layout ECO
-include eco/eco.mk

# Release 1.2: power recovery on revision 2's layout
-include eco/power.mk

# Release 2.0: the 175 MHz grade of revision 2
-include flow/grade175.mk

# Revision 3: metal-only ECO on release 2.0
-include eco/rev3.mk

# Revision 4: metal-only ECO on release 2.1
-include eco/rev4.mk

# Continuous integration, in streams side by side
-include tests/ci.mk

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/bench

# Unit benches, each with the faults that it must catch
unit-benches:
	tb/unit/clock_gates.sh
	tb/unit/control.sh
	tb/unit/codebook_fault.sh

early: $(BUILD)/pnr/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/4_place.def -j $(THREADS)

# Full sign-off from a clean checkout: layouts to GDS, views, own checks
# and the sign-off runs of releases 1.0.1, 1.1, 1.2, 2.0, 2.1 and 2.2.
# After a change that moves the main figures: make signoff SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=

# Release 1.0's floorplan and revision 2's sources come first, because both
# streams read them. Then the releases' layouts and checks run beside the
# grade's, which the ECOs and checks of releases 2.1 and 2.2 follow. The
# sign-off runs come next in two streams: releases 1.0.1 to 1.2 one after
# another, and the grade followed by releases 2.1 and 2.2, whose clock
# arrivals are then compared with those of the release before each. Three
# sign-off runs side by side outgrow the memory of a 48 GB machine. Each
# stream is a serial make of its own.
RELEASE_CHECKS = gds views views-check views-check-fault checks check-floorplan check-route equivalence \
                 equivalence-copy-fault
REV2_CHECKS    = rev2-layout rev2-gds rev2-route-check rev2-route-check-fault rev2-views rev2-unit-benches \
                 rev2-xcheck rev2-scan-sim rev2-equivalence
LP_CHECKS      = lp-layout lp-gds lp-route-check lp-route-check-fault lp-views lp-scan-sim lp-equivalence

signoff:
	$(MAKE) -j1 $(PNR_DIR)/1_floorplan.odb $(REV2_DIR)/src.done
	$(MAKE) -j2 signoff-release-checks signoff-175-stream-checks
	$(MAKE) -j2 signoff-release-runs signoff-grade-runs
	$(MAKE) -j1 rev3-clock-compare rev3-clock-compare-fault rev4-clock-compare rev4-clock-compare-fault

.PHONY: signoff-release-checks signoff-release-runs signoff-175-stream-checks signoff-175-stream-run \
        signoff-rev3-checks signoff-rev3-stream-run signoff-rev4-checks signoff-rev4-stream-run signoff-grade-runs

signoff-release-checks:
	$(MAKE) -j1 $(RELEASE_CHECKS) $(REV2_CHECKS) $(LP_CHECKS)

signoff-release-runs:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) -j1 loop-check loop-check-fault
	$(MAKE) -j1 signoff-rev2
	$(MAKE) -j1 signoff-lp

signoff-175-stream-checks:
	$(MAKE) -j1 signoff-175-checks G175_SOURCES= G175_FOOTPRINT=
	$(MAKE) -j1 signoff-rev3-checks
	$(MAKE) -j1 signoff-rev4-checks

signoff-175-stream-run:
	$(MAKE) -j1 signoff-175-run G175_SOURCES= G175_FOOTPRINT=

signoff-grade-runs:
	$(MAKE) -j1 signoff-175-stream-run
	$(MAKE) -j1 signoff-rev3-stream-run
	$(MAKE) -j1 signoff-rev4-stream-run

# Revision 2, the ECO on release 1.0's routed layout, after the release
signoff-rev2: rev2-layout rev2-gds rev2-route-check rev2-route-check-fault rev2-views rev2-unit-benches rev2-xcheck \
              rev2-scan-sim rev2-equivalence
	signoff run $(REV2_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) rev2-loop-check

# Release 1.2, the power recovery ECO on revision 2's routed layout, after
# revision 2
signoff-lp: lp-layout lp-gds lp-route-check lp-route-check-fault lp-views lp-scan-sim lp-equivalence
	signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) lp-loop-check
	$(MAKE) fill-timing-rev2 lp-fill-timing

# Release 2.1, the metal ECO on release 2.0's routed layout, after the
# grade's layout and checks
REV3_CHECKS = rev3-map-fault rev3-layout rev3-gds rev3-route-check rev3-route-check-fault rev3-check-floorplan \
              rev3-check-floorplan-cases rev3-layer-check rev3-layer-check-fault rev3-equivalence rev3-scan-sim \
              rev3-scan-lengths-fault rev3-xcheck rev3-unit-benches rev3-views

signoff-rev3-checks: $(REV3_CHECKS)

signoff-rev3-stream-run:
	signoff run $(REV3_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) -j1 rev3-loop-check rev3-fill-timing

# Release 2.2, the metal ECO on release 2.1's routed layout, after release
# 2.1's layout and checks
REV4_CHECKS = rev4-map-fault rev4-layout rev4-gds rev4-route-check rev4-route-check-fault rev4-check-floorplan \
              rev4-check-floorplan-cases rev4-layer-check rev4-layer-check-fault rev4-equivalence rev4-scan-sim \
              rev4-scan-lengths-fault rev4-xcheck rev4-unit-benches rev4-bench-fault rev4-views

signoff-rev4-checks: $(REV4_CHECKS)

signoff-rev4-stream-run:
	signoff run $(REV4_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) -j1 rev4-loop-check rev4-fill-timing

# Scan shift through every chain of the ECO's layout
rev2-scan-sim: $(REV2_PNR_DIR)/final.def
	$(MAKE) scan-sim SCAN_DEF=$(REV2_PNR_DIR)/final.def SCAN_DIR=$(REV2_DIR)/scan

# Layout pictures for the README, coloured by unit, from the latest stage's
# DEF. A small copy is written beside PICTURE with _small in its name.
PICTURE_DEF ?= $(BUILD)/pnr/4_place.def
PICTURE     ?= runs/layout.png

picture:
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) \
	  openroad -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

# Revision 2 with the ECO's new cells marked, and a zoom of the output region
picture-rev2: $(REV2_PNR_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(REV2_PNR_DIR)/final.def ADDED=$(REV2_PNR_DIR)/added_cells.txt \
	  PATCH=$(REV2_PATCH) PICTURE=runs/layout_rev2.png \
	  openroad -exit scripts/eco_picture.tcl > $(BUILD)/picture_rev2.log 2>&1

# Release 2.1 with the used spares marked and only the ECO's nets drawn,
# and a zoom from the register decode to the delivery registers
picture-rev3: $(REV3_PNR_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(REV3_PNR_DIR)/final.def USED=$(REV3_PNR_DIR)/used_spares.txt \
	  CHANGED=$(REV3_PNR_DIR)/changed_nets.txt ZOOM_AREA="950 0 1950 740" PICTURE=runs/layout_rev3.png \
	  FLOW_SETTINGS=$(G175_SETTINGS) openroad -exit scripts/rev3_picture.tcl > $(REV3_DIR)/picture.log 2>&1 \
	  || { tail -20 $(REV3_DIR)/picture.log; exit 1; }

# Release 1.2 with the resized cells marked
picture-lp: $(LP_PNR_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(LP_PNR_DIR)/final.def ADDED=$(LP_PNR_DIR)/resized_total.txt PATCH=/dev/null \
	  MARKED_LABEL="cells resized by the ECO" KEPT_LABEL="revision 2 cells" ZOOM=0 PICTURE=runs/layout_lp.png \
	  openroad -exit scripts/eco_picture.tcl > $(BUILD)/picture_lp.log 2>&1

# Before-and-after table of revision 2 for its run record, from both
# sign-off reports, both loop checks and the ECO's chain report
REV2_TABLE ?= runs/09_release_1_1_table.rst

table-rev2:
	$(PYTHON) scripts/eco_compare.py --before $(BUILD)/signoff/$(DESIGN)/report.json \
	  --after $(BUILD)/signoff/$(REV2_CONFIG_NAME)/report.json \
	  --loop-before $(HANDOFF_DIR)/loop_check.rpt --loop-after $(REV2_HANDOFF_DIR)/loop_check.rpt \
	  --chains $(REV2_PNR_DIR)/reports/4_scan.chains.rpt --out $(REV2_TABLE)

clean:
	rm -rf $(BUILD)/*
