# ===========================================================================
# rev3.mk : revision 3 sources, synthesis and metal-only ECO
# ===========================================================================

REV3_DIR           = $(BUILD)/rev3
REV3_SRC           = $(REV3_DIR)/src
REV3_SYNTH_DIR     = $(REV3_DIR)/synth
REV3_SYNTH_NETLIST = $(REV3_SYNTH_DIR)/$(DESIGN).synth.v
REV3_CONFIG        = signoff/$(DESIGN)_rev3.toml
REV3_NAME          = $(DESIGN)-rev3

.PHONY: rev3-src rev3-synth rev3-bench-signoff rev3-unit-benches rev3-bench-faults rev3-xcheck

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# Release 2.0's own source set is revision 2's patched copy. The RTL patch
# goes on it first and the bench patch after it.
REV3_PATCHES   = $(filter eco/rev3/rtl.patch,$(wildcard eco/rev3/*.patch)) \
                 $(filter eco/rev3/bench.patch,$(wildcard eco/rev3/*.patch))
REV3_ADDED_RTL = $(patsubst b/%,%,$(filter b/rtl/%.sv,$(if $(REV3_PATCHES),$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(REV3_PATCHES)))))
REV3_RTL_FILES = $(addprefix $(REV3_SRC)/,$(sort $(RTL_FILES) $(REV2_ADDED_RTL) $(REV3_ADDED_RTL)))

rev3-src: $(REV3_DIR)/src.done

$(REV3_DIR)/src.sha: $(REV2_DIR)/src.done FORCE
	$(call stamp,$(shell find $(REV2_SRC) -type f | sort) $(REV3_PATCHES) eco/rev3.mk)

$(REV3_DIR)/src.done: $(REV3_DIR)/src.sha
	rm -rf $(REV3_SRC) $@
	mkdir -p $(REV3_SRC)
	cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tb $(REV2_SRC)/tests $(REV3_SRC)/
	for patch in $(REV3_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV3_SRC) -i $(CURDIR)/$$patch < /dev/null || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The grade's constraints and the release's script, so that the netlist
# differs from release 2.0's only where the RTL does
rev3-synth: $(REV3_SYNTH_NETLIST)

$(REV3_SYNTH_DIR)/synth.sha: $(REV3_DIR)/src.done FORCE
	$(call stamp,$(REV3_RTL_FILES) $(G175_SDC_FUNC) tools/synth.tcl)

$(REV3_SYNTH_NETLIST): COPY_UNITS = $(REV2_UNITS)
$(REV3_SYNTH_NETLIST): COPY_RTL_FILES = $(REV3_RTL_FILES)
$(REV3_SYNTH_NETLIST): SDC_FUNC = $(G175_SDC_FUNC)

# ---------------------------------------------------------------------------
# Function checks of the patched copy
# ---------------------------------------------------------------------------

rev3-bench-signoff: $(REV3_DIR)/src.done
	signoff run $(REV3_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/rev3_bench

rev3-xcheck: $(REV3_DIR)/src.done
	$(MAKE) -C $(REV3_SRC) -f $(CURDIR)/tests/checks.mk xcheck BUILD=$(abspath $(REV3_DIR)) \
	  SIM="$(SIM)" SIM_TOP="$(SIM_TOP)"

# ===========================================================================
# Layout ECO in metal
# ===========================================================================

# The ECO starts from release 2.0's routed database and writes every step's
# output beside the next, each with a content stamp. The spare map is made
# from both synthesized netlists, the routed netlist and the gate list.
# Release 2.0 is built by its own targets first, and is never rebuilt from
# here. The steps run at a fixed thread count, so that they repeat exactly
# whatever THREADS the build takes.
REV3_PNR_DIR  = $(REV3_DIR)/pnr
REV3_GATES    = eco/rev3/gates.txt
REV3_THREADS  = 4
REV3_ECO_RUN  = THREADS=$(REV3_THREADS) FLOW_SETTINGS=$(G175_SETTINGS) FILL_FRACTION=$(FILL_FRACTION) \
                ECO_START=$(G175_PNR_DIR) ECO_DIR=$(REV3_PNR_DIR) $(PNR) flow/eco_rev3.tcl
REV3_SCRIPTS  = flow/eco_rev3.tcl $(SETTINGS) $(G175_SETTINGS) $(G175_SDC_FUNC) scripts/clock_arrivals.tcl \
                scripts/clock_report.tcl scripts/timing_report.tcl

.PHONY: rev3-map rev3-layout rev3-gds rev3-estimate rev3-route-check rev3-route-check-fault rev3-map-fault

rev3-layout: $(REV3_PNR_DIR)/final.odb

REV3_MAP = $(PYTHON) scripts/eco_spares.py --old $(G175_SYNTH_DIR)/$(DESIGN).synth.v --new $(REV3_SYNTH_NETLIST) \
           --layout $(G175_PNR_DIR)/final.v --def $(G175_PNR_DIR)/final.def --top $(DESIGN) \
           --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef --liberty $(REV2_CELL_LIB)
REV3_MAP_OUT = --patch $(REV3_PNR_DIR)/patch.tcl --used $(REV3_PNR_DIR)/used_spares.txt \
               --wires $(REV3_PNR_DIR)/wire_estimate.txt --report $(REV3_PNR_DIR)/spares.rpt

# The map alone, for a look before the layout steps
rev3-map: $(G175_PNR_DIR)/final.def $(REV3_SYNTH_NETLIST)
	@mkdir -p $(REV3_PNR_DIR)
	$(REV3_MAP) --gates $(REV3_GATES) $(REV3_MAP_OUT)

# The map's simulation must fail on a gate list in which DEFECT_SEEN's read
# gate is an OR where it must be an AND.
REV3_MAP_FAULT = $(REV3_DIR)/map_fault

rev3-map-fault: $(G175_PNR_DIR)/final.def $(REV3_SYNTH_NETLIST)
	@mkdir -p $(REV3_MAP_FAULT)
	sed 's/^gate  read_bit_5     and2 /gate  read_bit_5     or2  /' $(REV3_GATES) > $(REV3_MAP_FAULT)/gates.txt
	@! cmp -s $(REV3_GATES) $(REV3_MAP_FAULT)/gates.txt || { echo "rev3-map-fault: no gate to change"; exit 1; }
	@! $(REV3_MAP) --gates $(REV3_MAP_FAULT)/gates.txt --patch $(REV3_MAP_FAULT)/patch.tcl \
	  --used $(REV3_MAP_FAULT)/used_spares.txt --wires $(REV3_MAP_FAULT)/wire_estimate.txt \
	  --report $(REV3_MAP_FAULT)/spares.rpt > $(REV3_MAP_FAULT)/map.log 2>&1
	@grep -q "^MISS .*own_rdata\[5\].* D differs" $(REV3_MAP_FAULT)/map.log \
	  || { tail -20 $(REV3_MAP_FAULT)/map.log; echo "rev3-map-fault: failed for another reason"; exit 1; }
	@echo "rev3-map-fault: the map fails on an OR in place of DEFECT_SEEN's read AND, as it must"

# Map, spare connections and the scratch route, in rounds: a spare pin
# that the held wiring shuts in leaves that spare out of the next map. Each
# round writes patch.tcl, 1_patch.odb and, once the route passes,
# 2_scratch.def.
REV3_ROUNDS = 8

$(REV3_PNR_DIR)/2_scratch.sha: $(G175_PNR_DIR)/final.def $(REV3_SYNTH_NETLIST) FORCE
	$(call stamp,$(G175_SYNTH_DIR)/$(DESIGN).synth.v $(REV3_SYNTH_NETLIST) $(G175_PNR_DIR)/final.v \
	  $(G175_PNR_DIR)/final.def $(REV3_GATES) scripts/eco_spares.py scripts/eco_cone.py $(REV3_SCRIPTS))

$(REV3_PNR_DIR)/2_scratch.def: $(REV3_PNR_DIR)/2_scratch.sha
	@rm -f $@ $(REV3_PNR_DIR)/shut_spares.txt
	@echo "# generated by make: spares whose pins the router found shut in" > $(REV3_PNR_DIR)/left_out_spares.txt
	@for round in $$(seq $(REV3_ROUNDS)); do \
	  $(REV3_MAP) --gates $(REV3_GATES) $(REV3_MAP_OUT) --exclude $(REV3_PNR_DIR)/left_out_spares.txt \
	    > $(REV3_PNR_DIR)/map.log 2>&1 || { tail -20 $(REV3_PNR_DIR)/map.log; exit 1; }; \
	  tail -1 $(REV3_PNR_DIR)/map.log; \
	  ECO_STEP=patch $(REV3_ECO_RUN) > $(REV3_PNR_DIR)/1_patch.log 2>&1 || { tail -20 $(REV3_PNR_DIR)/1_patch.log; exit 1; }; \
	  grep "^eco:" $(REV3_PNR_DIR)/1_patch.log; \
	  rm -f $(REV3_PNR_DIR)/shut_spares.txt; \
	  if ECO_STEP=scratch $(REV3_ECO_RUN) > $(REV3_PNR_DIR)/2_scratch.log 2>&1; then \
	    echo "round $$round: the changed nets routed"; exit 0; \
	  fi; \
	  test -s $(REV3_PNR_DIR)/shut_spares.txt || { tail -20 $(REV3_PNR_DIR)/2_scratch.log; exit 1; }; \
	  echo "round $$round: left out $$(tr '\n' ' ' < $(REV3_PNR_DIR)/shut_spares.txt)"; \
	  cat $(REV3_PNR_DIR)/shut_spares.txt >> $(REV3_PNR_DIR)/left_out_spares.txt; \
	done; echo "no route after $(REV3_ROUNDS) rounds"; exit 1

$(REV3_PNR_DIR)/3_spliced.sha: $(REV3_PNR_DIR)/2_scratch.def FORCE
	$(call stamp,$(REV3_PNR_DIR)/1_patch.def $< $(REV3_PNR_DIR)/changed_nets.txt scripts/splice_routes.py)

$(REV3_PNR_DIR)/3_spliced.def: $(REV3_PNR_DIR)/3_spliced.sha
	$(PYTHON) scripts/splice_routes.py --patched $(REV3_PNR_DIR)/1_patch.def --routed $(REV3_PNR_DIR)/2_scratch.def \
	  --changed $(REV3_PNR_DIR)/changed_nets.txt --out $@

$(REV3_PNR_DIR)/4_finish.sha: $(REV3_PNR_DIR)/3_spliced.def FORCE
	$(call stamp,$< $(REV3_SCRIPTS))

$(REV3_PNR_DIR)/final.odb $(REV3_PNR_DIR)/final.def $(REV3_PNR_DIR)/final.v &: $(REV3_PNR_DIR)/4_finish.sha
	ECO_STEP=finish $(REV3_ECO_RUN) > $(REV3_PNR_DIR)/4_finish.log 2>&1 \
	  || { tail -20 $(REV3_PNR_DIR)/4_finish.log; exit 1; }
	@grep "^eco:" $(REV3_PNR_DIR)/4_finish.log

# Timing of the new paths before routing, on release 2.0's sign-off
# parasitics without the changed nets, plain and with the fill
REV3_ESTIMATE_DIR = $(REV3_PNR_DIR)/estimate

rev3-estimate: $(REV3_PNR_DIR)/2_scratch.def
	@mkdir -p $(REV3_ESTIMATE_DIR)
	$(PYTHON) scripts/spef_drop_nets.py --nets $(REV3_PNR_DIR)/changed_nets.txt \
	  $(G175_SPEF_DIR)/slow_1p08V_125C.spef $(REV3_ESTIMATE_DIR)/plain.spef
	$(PYTHON) scripts/fill_spef.py --fraction $(FILL_FRACTION) $(REV3_ESTIMATE_DIR)/plain.spef \
	  $(REV3_ESTIMATE_DIR)/fill.spef > $(REV3_ESTIMATE_DIR)/fill_spef.log 2>&1 || { cat $(REV3_ESTIMATE_DIR)/fill_spef.log; exit 1; }
	for variant in plain fill; do \
	  ECO_STEP=estimate ECO_VARIANT=$$variant ECO_SPEF=$(REV3_ESTIMATE_DIR)/$$variant.spef $(REV3_ECO_RUN) \
	    > $(REV3_ESTIMATE_DIR)/$$variant.log 2>&1 || { tail -20 $(REV3_ESTIMATE_DIR)/$$variant.log; exit 1; }; \
	done
	@rm -f $(REV3_ESTIMATE_DIR)/plain.spef $(REV3_ESTIMATE_DIR)/fill.spef
	@cat $(REV3_PNR_DIR)/reports/estimate_plain.rpt $(REV3_PNR_DIR)/reports/estimate_fill.rpt

rev3-gds: $(REV3_PNR_DIR)/final.gds

$(REV3_PNR_DIR)/gds.sha: $(REV3_PNR_DIR)/final.def FORCE
	$(call stamp,$(REV3_PNR_DIR)/final.def scripts/merge_gds.py)

$(REV3_PNR_DIR)/final.gds: $(REV3_PNR_DIR)/gds.sha
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(REV3_PNR_DIR)/final.def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds \
	  --out $(REV3_PNR_DIR)/final.partial.gds > $(REV3_PNR_DIR)/gds.log 2>&1 || { tail -5 $(REV3_PNR_DIR)/gds.log; exit 1; }
	@mv $(REV3_PNR_DIR)/final.partial.gds $@
	@tail -1 $(REV3_PNR_DIR)/gds.log

# ---------------------------------------------------------------------------
# Route check
# ---------------------------------------------------------------------------

# Nets whose wiring differs between release 2.0 and 2.1 must be exactly the
# ECO's list.
rev3-route-check: $(REV3_PNR_DIR)/final.def
	$(PYTHON) scripts/check_eco_routes.py --release $(G175_PNR_DIR)/final.def --eco $< \
	  --changed $(REV3_PNR_DIR)/changed_nets.txt

# The check must fail on a DEF in which one held net's first wire point is
# moved by one track.
REV3_FAULT_DIR = $(REV3_DIR)/route_check_fault

rev3-route-check-fault: $(REV3_PNR_DIR)/final.def
	@mkdir -p $(REV3_FAULT_DIR)
	awk 'FNR == NR {if ($$0 !~ /^#/) changed[$$1] = 1; next} \
	     /^NETS / {inside = 1} /^END NETS/ {inside = 0} \
	     inside && /^    - / {name = $$2} \
	     inside && !done && !(name in changed) && /\+ ROUTED Metal[0-9] \( [0-9]+ / \
	       {match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	        $$0 = substr($$0, 1, RSTART + 1) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1; print "held net " name " moved" > "/dev/stderr"} \
	     {print}' $(REV3_PNR_DIR)/changed_nets.txt $< > $(REV3_FAULT_DIR)/final.def
	@! cmp -s $< $(REV3_FAULT_DIR)/final.def || { echo "rev3-route-check-fault: no held net to move"; exit 1; }
	@! $(PYTHON) scripts/check_eco_routes.py --release $(G175_PNR_DIR)/final.def --eco $(REV3_FAULT_DIR)/final.def \
	  --changed $(REV3_PNR_DIR)/changed_nets.txt > $(REV3_FAULT_DIR)/check.log 2>&1
	@grep -q "rerouted but not listed" $(REV3_FAULT_DIR)/check.log \
	  || { cat $(REV3_FAULT_DIR)/check.log; echo "rev3-route-check-fault: failed for another reason"; exit 1; }
	@rm -f $(REV3_FAULT_DIR)/final.def
	@echo "rev3-route-check-fault: the check fails on a moved held net, as it must"

# ---------------------------------------------------------------------------
# Function of the routed netlist and scan
# ---------------------------------------------------------------------------

.PHONY: rev3-equivalence rev3-scan-sim rev3-scan-lengths-fault

rev3-equivalence: $(REV3_SYNTH_NETLIST) $(REV3_PNR_DIR)/final.odb
	$(MAKE) equivalence EQ_LAYOUT=$(REV3_PNR_DIR)/final.odb EQ_NETLIST=$(REV3_PNR_DIR)/final.v \
	  EQ_RTL_FILES="$(REV3_RTL_FILES)" EQ_SYNTH_DIR=$(REV3_SYNTH_DIR) EQ_DIR=$(shell realpath -m $(REV3_DIR))/equivalence

# Every chain shifts, and each keeps release 2.0's length.
REV3_SCAN_DIR = $(REV3_DIR)/scan
G175_SCAN_DIR = $(G175_DIR)/scan

chain_lengths = awk -F '\t' 'NR > 1 {print $$1, $$3}' $(1)

rev3-scan-sim: $(REV3_PNR_DIR)/final.def
	$(MAKE) scan-sim SCAN_DEF=$(REV3_PNR_DIR)/final.def SCAN_DIR=$(REV3_SCAN_DIR)
	@test -s $(G175_SCAN_DIR)/chains.tsv || { echo "rev3-scan-sim: no chains of release 2.0 (make g175-scan-sim)"; exit 1; }
	@$(call chain_lengths,$(G175_SCAN_DIR)/chains.tsv) > $(REV3_SCAN_DIR)/lengths_release.txt
	@$(call chain_lengths,$(REV3_SCAN_DIR)/chains.tsv) > $(REV3_SCAN_DIR)/lengths.txt
	@test $$(wc -l < $(REV3_SCAN_DIR)/lengths.txt) = 16 || { echo "rev3-scan-sim: not 16 chains"; exit 1; }
	@diff $(REV3_SCAN_DIR)/lengths_release.txt $(REV3_SCAN_DIR)/lengths.txt \
	  || { echo "rev3-scan-sim: chain lengths differ from release 2.0's"; exit 1; }
	@echo "rev3-scan-sim: 16 chains with release 2.0's lengths: $$(cut -d' ' -f2 $(REV3_SCAN_DIR)/lengths.txt | tr '\n' ' ')"

# The length comparison must fail where one chain is a flop longer.
rev3-scan-lengths-fault: rev3-scan-sim
	@awk 'NR == 3 {$$2 += 1} {print}' $(REV3_SCAN_DIR)/lengths.txt > $(REV3_SCAN_DIR)/lengths_fault.txt
	@! diff -q $(REV3_SCAN_DIR)/lengths_release.txt $(REV3_SCAN_DIR)/lengths_fault.txt > /dev/null \
	  || { echo "rev3-scan-lengths-fault: FAIL, a longer chain passed"; exit 1; }
	@echo "rev3-scan-lengths-fault: the comparison fails on a chain one flop longer, as it must"

# ---------------------------------------------------------------------------
# Views, loop, fill and clock arrivals
# ---------------------------------------------------------------------------

REV3_VIEW_DIR    = $(REV3_PNR_DIR)/views
REV3_HANDOFF_DIR = $(REV3_DIR)/handoff
REV3_SPEF_DIR    = $(BUILD)/signoff/$(REV3_NAME)/parasitics
REV3_LEF         = $(REV3_VIEW_DIR)/$(DESIGN).lef
REV3_LEF_FAULT   = $(REV3_HANDOFF_DIR)/footprint_fault

.PHONY: rev3-views rev3-footprint rev3-footprint-fault rev3-loop-check rev3-fill-timing rev3-clock-compare \
        rev3-clock-compare-fault

rev3-views: $(REV3_PNR_DIR)/final.gds
	$(G175_MAKE) views views-check views-check-fault VIEW_LAYOUT=$(REV3_PNR_DIR) VIEW_DIR=$(REV3_VIEW_DIR) \
	  HANDOFF_DIR=$(REV3_HANDOFF_DIR) VIEW_DATABASE_INPUTS=flow/eco_rev3.tcl
	$(MAKE) rev3-footprint rev3-footprint-fault

# The abstract must have release 2.0's pins, outline and keep-out opening.
rev3-footprint: $(REV3_LEF) $(G175_LEF)
	$(PYTHON) scripts/lef_footprint.py --reference $(G175_LEF) --lef $(REV3_LEF)

rev3-footprint-fault: $(REV3_LEF) $(G175_LEF)
	@mkdir -p $(REV3_LEF_FAULT)
	awk '/PIN clk$$/ {pin = 1} pin && /^ *RECT/ && !done {$$2 += 0.48; $$4 += 0.48; done = 1} {print}' \
	  $(REV3_LEF) > $(REV3_LEF_FAULT)/$(DESIGN).lef
	@! $(PYTHON) scripts/lef_footprint.py --reference $(G175_LEF) --lef $(REV3_LEF_FAULT)/$(DESIGN).lef \
	  > $(REV3_LEF_FAULT)/check.log
	@grep -q "^MISS pin clk shapes differ" $(REV3_LEF_FAULT)/check.log \
	  || { cat $(REV3_LEF_FAULT)/check.log; echo "rev3-footprint-fault: failed for another reason"; exit 1; }
	@echo "rev3-footprint-fault: the footprint check fails on a moved clk pin, as it must"

# On sign-off's parasitics, after the sign-off run
rev3-loop-check: $(REV3_PNR_DIR)/final.odb
	$(G175_MAKE) loop-check loop-check-fault LOOP_LAYOUT=$(REV3_PNR_DIR) LOOP_SPEF=$(REV3_SPEF_DIR)/slow_1p08V_125C.spef \
	  HANDOFF_DIR=$(REV3_HANDOFF_DIR)

rev3-fill-timing: export FILL_FUNC_SDC = $(G175_SDC_FUNC)
rev3-fill-timing: SDC_FUNC = $(G175_SDC_FUNC)
rev3-fill-timing: export FLOW_SETTINGS = $(G175_SETTINGS)
rev3-fill-timing: $(REV3_PNR_DIR)/final.odb
	$(call fill_timing,$(REV3_PNR_DIR),$(REV3_SPEF_DIR),$(REV3_DIR)/fill)

# Clock insertion (latest register arrival) and mean register arrival of
# both clocks at slow and fast, within 5 ps of release 2.0's, from the
# plain sessions of both fill-aware timing runs
REV3_CLOCK_TOLERANCE = 0.005

rev3-clock-compare:
	$(PYTHON) scripts/clock_compare.py --reference $(G175_DIR)/fill/plain --layout $(REV3_DIR)/fill/plain \
	  --tolerance $(REV3_CLOCK_TOLERANCE) --out $(REV3_DIR)/fill/clock_compare.rpt

rev3-clock-compare-fault:
	@mkdir -p $(REV3_DIR)/fill/clock_fault
	@cp $(REV3_DIR)/fill/plain/*.figures $(REV3_DIR)/fill/clock_fault/
	@awk '$$1 == "clk_insertion" {$$2 += 0.006} {print}' $(REV3_DIR)/fill/plain/func_fast.figures \
	  > $(REV3_DIR)/fill/clock_fault/func_fast.figures
	@! $(PYTHON) scripts/clock_compare.py --reference $(G175_DIR)/fill/plain --layout $(REV3_DIR)/fill/clock_fault \
	  --tolerance $(REV3_CLOCK_TOLERANCE) --out $(REV3_DIR)/fill/clock_fault/clock_compare.rpt > /dev/null
	@grep -q "^MISS clk mean arrival func fast" $(REV3_DIR)/fill/clock_fault/clock_compare.rpt \
	  || { cat $(REV3_DIR)/fill/clock_fault/clock_compare.rpt; echo "rev3-clock-compare-fault: failed for another reason"; exit 1; }
	@echo "rev3-clock-compare-fault: the comparison fails on a mean arrival 6 ps late, as it must"

# Bench, spare, layer and Liberty rules of revision 3
-include eco/rev3/bench.mk
-include eco/rev3/spares.mk
-include eco/rev3/layers.mk
-include eco/rev3/kit_timing.mk
