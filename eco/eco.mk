# ===========================================================================
# eco.mk : revision 2 sources, synthesis and equivalence
# ===========================================================================

REV2_DIR           = $(BUILD)/rev2
REV2_SRC           = $(REV2_DIR)/src
REV2_SYNTH_DIR     = $(REV2_DIR)/synth
REV2_SYNTH_NETLIST = $(REV2_SYNTH_DIR)/$(DESIGN).synth.v
REV2_UNITS         = $(UNITS) defect_count

.PHONY: rev2-src rev2-synth rev2-equivalence rev2-xcheck

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# The RTL patch goes first and the bench patch, where there is one, after
# it. Any other patch follows in name order.
REV2_ALL_PATCHES = $(sort $(wildcard eco/rev2/*.patch))
REV2_PATCHES     = $(filter eco/rev2/rtl.patch,$(REV2_ALL_PATCHES)) \
                   $(filter eco/rev2/bench.patch,$(REV2_ALL_PATCHES)) \
                   $(filter-out eco/rev2/rtl.patch eco/rev2/bench.patch,$(REV2_ALL_PATCHES))

# Files that the patches add under rtl/, so that the list is known before
# the copy exists
REV2_ADDED_RTL = $(patsubst b/%,%,$(filter b/rtl/%.sv,$(if $(REV2_PATCHES),$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(REV2_PATCHES)))))
REV2_RTL_FILES = $(addprefix $(REV2_SRC)/,$(sort $(RTL_FILES) $(REV2_ADDED_RTL)))

REV2_INPUTS = $(RTL_FILES) $(shell find tb tests -type f | sort) $(REV2_PATCHES) eco/eco.mk

rev2-src: $(REV2_DIR)/src.done

$(REV2_DIR)/src.sha: FORCE
	$(call stamp,$(REV2_INPUTS))

# A patch that does not apply exactly stops the build. Its input comes from
# -i, because patch skips a missing file without an error when it reads the
# patch from standard input and can't ask.
$(REV2_DIR)/src.done: $(REV2_DIR)/src.sha
	rm -rf $(REV2_SRC) $@
	mkdir -p $(REV2_SRC)
	cp -r rtl tb tests $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV2_SRC) -i $(CURDIR)/$$patch < /dev/null || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The release's script, constraints and thread count, with defect_count
# kept as a module like the other units
rev2-synth: $(REV2_SYNTH_NETLIST)

$(REV2_SYNTH_DIR)/synth.sha: $(REV2_DIR)/src.done FORCE
	$(call stamp,$(REV2_RTL_FILES) $(SDC_FUNC) tools/synth.tcl)

$(REV2_SYNTH_NETLIST): COPY_UNITS = $(REV2_UNITS)
$(REV2_SYNTH_NETLIST): COPY_RTL_FILES = $(REV2_RTL_FILES)

# ---------------------------------------------------------------------------
# Function checks of the patched copy
# ---------------------------------------------------------------------------

# The sign-off command's checks that need only the sources, as CI runs them
# for the release
REV2_CONFIG = signoff/$(DESIGN)_rev2.toml

.PHONY: rev2-bench-signoff rev2-unit-benches rev2-bench-faults

rev2-bench-signoff: $(REV2_DIR)/src.done
	signoff run $(REV2_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/rev2_bench

# Unit benches of the copy, each with the faults that it must catch
rev2-unit-benches: $(REV2_DIR)/src.done
	$(REV2_SRC)/tb/unit/defect_count.sh
	$(REV2_SRC)/tb/unit/clock_gates.sh
	$(REV2_SRC)/tb/unit/control.sh

# Top-level runs on faulty copies of the patched RTL, one for each new
# check of the testbench. They take up to 45 minutes, so they run alone,
# after a change of the testbench patch.
rev2-bench-faults: $(REV2_DIR)/src.done
	SIM="$(SIM)" $(REV2_SRC)/tb/unit/defect_faults.sh

# ---------------------------------------------------------------------------
# Equivalence of the routed netlist with the patched RTL
# ---------------------------------------------------------------------------

# The netlist is that of the ECO's routed layout, or another stage's with
# REV2_LAYOUT and REV2_NETLIST.
REV2_LAYOUT  = $(REV2_DIR)/pnr/final.odb
REV2_NETLIST = $(REV2_DIR)/pnr/final.v

rev2-equivalence: $(REV2_SYNTH_NETLIST)
	$(MAKE) equivalence EQ_LAYOUT=$(REV2_LAYOUT) EQ_NETLIST=$(REV2_NETLIST) \
	  EQ_RTL_FILES="$(REV2_RTL_FILES)" EQ_SYNTH_DIR=$(REV2_SYNTH_DIR) \
	  EQ_DIR=$(shell realpath -m $(REV2_DIR))/equivalence

# ---------------------------------------------------------------------------
# Four-state reset check on the patched copy
# ---------------------------------------------------------------------------

# The release's check, run inside the copy so that it reads the patched RTL
# and testbench
rev2-xcheck: $(REV2_DIR)/src.done
	$(MAKE) -C $(REV2_SRC) -f $(CURDIR)/tests/checks.mk xcheck BUILD=$(abspath $(REV2_DIR)) \
	  SIM="$(SIM)" SIM_TOP="$(SIM_TOP)"

# ===========================================================================
# Layout ECO
# ===========================================================================

# The ECO starts from the release's routed database and writes every step's
# database beside the next. Each step has a content stamp, as the release's
# stages have: it reruns when the DEF of the step before, the ECO's patch
# or a script that it reads changes, and never on a new date alone.
REV2_PNR_DIR  = $(REV2_DIR)/pnr
REV2_PATCH    = $(REV2_PNR_DIR)/patch.tcl
REV2_ECO_RUN  = ECO_START=$(PNR_DIR) ECO_DIR=$(REV2_PNR_DIR) ECO_PATCH=$(REV2_PATCH) $(PNR) flow/eco_rev2.tcl
REV2_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REV2_SCRIPTS  = flow/eco_rev2.tcl $(SETTINGS) $(SDC_FUNC) scripts/clock_arrivals.tcl scripts/clock_report.tcl \
                scripts/timing_report.tcl scripts/clock_tree_report.tcl

.PHONY: rev2-layout rev2-gds rev2-route-check rev2-route-check-fault

rev2-layout: $(REV2_PNR_DIR)/final.odb

# Changed registers and their cones, from the release's and the patched
# copy's synthesized netlists
$(REV2_PNR_DIR)/patch.sha: $(SYNTH_NETLIST) $(REV2_SYNTH_NETLIST) $(PNR_DIR)/final.v FORCE
	$(call stamp,$(SYNTH_NETLIST) $(REV2_SYNTH_NETLIST) $(PNR_DIR)/final.v scripts/eco_cone.py)

$(REV2_PATCH): $(REV2_PNR_DIR)/patch.sha
	$(PYTHON) scripts/eco_cone.py --old $(SYNTH_NETLIST) --new $(REV2_SYNTH_NETLIST) --layout $(PNR_DIR)/final.v --top $(DESIGN) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef --liberty $(REV2_CELL_LIB) \
	  --patch $@ --report $(REV2_PNR_DIR)/cone.rpt

# Steps in order, each from the database of the one before; the stamp reads
# that database's DEF
$(REV2_PNR_DIR)/1_patch.sha: $(PNR_DIR)/final.odb $(REV2_PATCH) FORCE
	$(call stamp,$(PNR_DIR)/final.def $(REV2_PATCH) $(REV2_SCRIPTS))
$(REV2_PNR_DIR)/2_place.sha: $(REV2_PNR_DIR)/1_patch.odb FORCE
	$(call stamp,$(REV2_PNR_DIR)/1_patch.def $(REV2_SCRIPTS))
$(REV2_PNR_DIR)/3_clock.sha: $(REV2_PNR_DIR)/2_place.odb FORCE
	$(call stamp,$(REV2_PNR_DIR)/2_place.def $(REV2_SCRIPTS))
$(REV2_PNR_DIR)/4_scan.sha: $(REV2_PNR_DIR)/3_clock.odb FORCE
	$(call stamp,$(REV2_PNR_DIR)/3_clock.def $(REV2_SCRIPTS))
$(REV2_PNR_DIR)/5_route_input.sha: $(REV2_PNR_DIR)/4_scan.odb FORCE
	$(call stamp,$(REV2_PNR_DIR)/4_scan.def $(REV2_SCRIPTS))

REV2_STEP_1_patch       = patch
REV2_STEP_2_place       = place
REV2_STEP_3_clock       = clock
REV2_STEP_4_scan        = scan
REV2_STEP_5_route_input = route

$(REV2_PNR_DIR)/%.odb: $(REV2_PNR_DIR)/%.sha
	ECO_STEP=$(REV2_STEP_$*) $(REV2_ECO_RUN) > $(REV2_PNR_DIR)/$*.log 2>&1 \
	  || { tail -20 $(REV2_PNR_DIR)/$*.log; exit 1; }

# The changed nets are routed in a scratch session in which every other net
# is held as special wiring, and their wiring goes back into the patched DEF
# with the places of the new cells that the session moved for pin access.
$(REV2_PNR_DIR)/6_scratch.sha: $(REV2_PNR_DIR)/5_route_input.odb FORCE
	$(call stamp,$(REV2_PNR_DIR)/5_route_input.def $(REV2_SCRIPTS))

$(REV2_PNR_DIR)/6_scratch.def: $(REV2_PNR_DIR)/6_scratch.sha
	ECO_STEP=scratch $(REV2_ECO_RUN) > $(REV2_PNR_DIR)/6_scratch.log 2>&1 \
	  || { tail -20 $(REV2_PNR_DIR)/6_scratch.log; exit 1; }

$(REV2_PNR_DIR)/7_spliced.sha: $(REV2_PNR_DIR)/6_scratch.def FORCE
	$(call stamp,$(REV2_PNR_DIR)/5_route_input.def $< $(REV2_PNR_DIR)/changed_nets.txt \
	  $(REV2_PNR_DIR)/moved_cells.txt scripts/splice_routes.py)

$(REV2_PNR_DIR)/7_spliced.def: $(REV2_PNR_DIR)/7_spliced.sha
	$(PYTHON) scripts/splice_routes.py --patched $(REV2_PNR_DIR)/5_route_input.def --routed $(REV2_PNR_DIR)/6_scratch.def \
	  --changed $(REV2_PNR_DIR)/changed_nets.txt --moved $(REV2_PNR_DIR)/moved_cells.txt --out $@

$(REV2_PNR_DIR)/8_finish.sha: $(REV2_PNR_DIR)/7_spliced.def FORCE
	$(call stamp,$< $(REV2_SCRIPTS))

$(REV2_PNR_DIR)/final.odb $(REV2_PNR_DIR)/final.def $(REV2_PNR_DIR)/final.v &: $(REV2_PNR_DIR)/8_finish.sha
	ECO_STEP=finish $(REV2_ECO_RUN) > $(REV2_PNR_DIR)/8_finish.log 2>&1 \
	  || { tail -20 $(REV2_PNR_DIR)/8_finish.log; exit 1; }

rev2-gds: $(REV2_PNR_DIR)/final.gds

$(REV2_PNR_DIR)/gds.sha: $(REV2_PNR_DIR)/final.def FORCE
	$(call stamp,$(REV2_PNR_DIR)/final.def scripts/merge_gds.py)

$(REV2_PNR_DIR)/final.gds: $(REV2_PNR_DIR)/gds.sha
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(REV2_PNR_DIR)/final.def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds \
	  --out $(REV2_PNR_DIR)/final.partial.gds > $(REV2_PNR_DIR)/gds.log 2>&1 || { tail -5 $(REV2_PNR_DIR)/gds.log; exit 1; }
	@mv $(REV2_PNR_DIR)/final.partial.gds $@
	@tail -1 $(REV2_PNR_DIR)/gds.log

# ---------------------------------------------------------------------------
# Route check of the ECO
# ---------------------------------------------------------------------------

# Nets whose wiring differs between the release and the ECO must be exactly
# the nets that the ECO stage listed as changed.
rev2-route-check: $(REV2_PNR_DIR)/final.def
	$(PYTHON) scripts/check_eco_routes.py --release $(PNR_DIR)/final.def --eco $< \
	  --changed $(REV2_PNR_DIR)/changed_nets.txt

# The check must fail on a DEF in which one held net's first wire point is
# moved by one track.
REV2_FAULT_DIR = $(REV2_DIR)/route_check_fault

rev2-route-check-fault: $(REV2_PNR_DIR)/final.def
	@mkdir -p $(REV2_FAULT_DIR)
	awk 'FNR == NR {if ($$0 !~ /^#/) changed[$$1] = 1; next} \
	     /^NETS / {inside = 1} /^END NETS/ {inside = 0} \
	     inside && /^    - / {name = $$2} \
	     inside && !done && !(name in changed) && /\+ ROUTED Metal[0-9] \( [0-9]+ / \
	       {match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	        $$0 = substr($$0, 1, RSTART + 1) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1; print "held net " name " moved" > "/dev/stderr"} \
	     {print}' $(REV2_PNR_DIR)/changed_nets.txt $< > $(REV2_FAULT_DIR)/final.def
	@! cmp -s $< $(REV2_FAULT_DIR)/final.def || { echo "rev2-route-check-fault: no held net to move"; exit 1; }
	@! $(PYTHON) scripts/check_eco_routes.py --release $(PNR_DIR)/final.def --eco $(REV2_FAULT_DIR)/final.def \
	  --changed $(REV2_PNR_DIR)/changed_nets.txt > $(REV2_FAULT_DIR)/check.log 2>&1
	@grep -q "rerouted but not listed" $(REV2_FAULT_DIR)/check.log \
	  || { cat $(REV2_FAULT_DIR)/check.log; echo "rev2-route-check-fault: failed for another reason"; exit 1; }
	@echo "rev2-route-check-fault: the check fails on a moved held net, as it must"

# ---------------------------------------------------------------------------
# Hand-off views and loop check of revision 2
# ---------------------------------------------------------------------------

# The release's rules, pointed at the ECO's layout
REV2_VIEW_DIR    = $(REV2_PNR_DIR)/views
REV2_HANDOFF_DIR = $(REV2_DIR)/handoff
REV2_CONFIG_NAME = $(DESIGN)-rev2
REV2_LOOP_SPEF  ?= $(BUILD)/signoff/$(REV2_CONFIG_NAME)/parasitics/slow_1p08V_125C.spef

.PHONY: rev2-views rev2-loop-check

rev2-views: $(REV2_PNR_DIR)/final.gds
	$(MAKE) views views-check views-check-fault VIEW_LAYOUT=$(REV2_PNR_DIR) VIEW_DIR=$(REV2_VIEW_DIR) \
	  HANDOFF_DIR=$(REV2_HANDOFF_DIR)

rev2-loop-check: $(REV2_PNR_DIR)/final.odb
	$(MAKE) loop-check loop-check-fault LOOP_LAYOUT=$(REV2_PNR_DIR) LOOP_SPEF=$(REV2_LOOP_SPEF) \
	  HANDOFF_DIR=$(REV2_HANDOFF_DIR)
