# ===========================================================================
# rev4.mk : revision 4 sources, synthesis and metal-only ECO
# ===========================================================================

REV4_DIR           = $(BUILD)/rev4
REV4_SRC           = $(REV4_DIR)/src
REV4_SYNTH_DIR     = $(REV4_DIR)/synth
REV4_SYNTH_NETLIST = $(REV4_SYNTH_DIR)/$(DESIGN).synth.v
REV4_CONFIG        = signoff/$(DESIGN)_rev4.toml
REV4_NAME          = $(DESIGN)-rev4

.PHONY: rev4-src rev4-synth rev4-bench-signoff rev4-unit-benches rev4-xcheck

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# Release 2.1's source set is revision 3's patched copy. The RTL patch goes
# on it first and the bench patch after it.
REV4_PATCHES   = $(filter eco/rev4/rtl.patch,$(wildcard eco/rev4/*.patch)) \
                 $(filter eco/rev4/bench.patch,$(wildcard eco/rev4/*.patch))
REV4_RTL_FILES = $(REV3_RTL_FILES:$(REV3_SRC)/%=$(REV4_SRC)/%)

rev4-src: $(REV4_DIR)/src.done

$(REV4_DIR)/src.sha: $(REV3_DIR)/src.done FORCE
	$(call stamp,$(shell find $(REV3_SRC) -type f | sort) $(REV4_PATCHES) eco/rev4.mk)

$(REV4_DIR)/src.done: $(REV4_DIR)/src.sha
	rm -rf $(REV4_SRC) $@
	mkdir -p $(REV4_SRC)
	cp -r $(REV3_SRC)/rtl $(REV3_SRC)/tb $(REV3_SRC)/tests $(REV4_SRC)/
	for patch in $(REV4_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV4_SRC) -i $(CURDIR)/$$patch < /dev/null || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The grade's constraints and the release's script, so that the netlist
# differs from revision 3's only where the RTL does
rev4-synth: $(REV4_SYNTH_NETLIST)

$(REV4_SYNTH_DIR)/synth.sha: $(REV4_DIR)/src.done FORCE
	$(call stamp,$(REV4_RTL_FILES) $(G175_SDC_FUNC) tools/synth.tcl)

$(REV4_SYNTH_NETLIST): COPY_UNITS = $(REV2_UNITS)
$(REV4_SYNTH_NETLIST): COPY_RTL_FILES = $(REV4_RTL_FILES)
$(REV4_SYNTH_NETLIST): SDC_FUNC = $(G175_SDC_FUNC)

# ---------------------------------------------------------------------------
# Function checks of the patched copy
# ---------------------------------------------------------------------------

rev4-bench-signoff: $(REV4_DIR)/src.done
	signoff run $(REV4_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/rev4_bench

rev4-xcheck: $(REV4_DIR)/src.done
	$(MAKE) -C $(REV4_SRC) -f $(CURDIR)/tests/checks.mk xcheck BUILD=$(abspath $(REV4_DIR)) \
	  SIM="$(SIM)" SIM_TOP="$(SIM_TOP)"

REV4_VERIF = $(abspath $(BUILD))/verif

rev4-unit-benches: $(REV4_DIR)/src.done
	BUILD=$(REV4_VERIF)/rev4_defect_seen $(REV4_SRC)/tb/unit/defect_seen.sh
	BUILD=$(REV4_VERIF)/rev4_defect_count $(REV4_SRC)/tb/unit/defect_count.sh
	BUILD=$(REV4_VERIF)/rev4_control $(REV4_SRC)/tb/unit/control.sh
	BUILD=$(REV4_VERIF)/rev4_clock_gates $(REV4_SRC)/tb/unit/clock_gates.sh

# ===========================================================================
# Layout ECO in metal
# ===========================================================================

# The ECO starts from release 2.1's routed database, made by revision 3's
# rules, and never rebuilds it from here. The spares that revision 3 took
# are kept out of the map. The steps run at revision 3's fixed thread
# count.
REV4_PNR_DIR  = $(REV4_DIR)/pnr
REV4_GATES    = eco/rev4/gates.txt
REV4_ECO_RUN  = THREADS=$(REV3_THREADS) FLOW_SETTINGS=$(G175_SETTINGS) FILL_FRACTION=$(FILL_FRACTION) \
                ECO_START=$(REV3_PNR_DIR) ECO_DIR=$(REV4_PNR_DIR) $(PNR) flow/eco_rev4.tcl
REV4_SCRIPTS  = flow/eco_rev4.tcl $(SETTINGS) $(G175_SETTINGS) $(G175_SDC_FUNC) scripts/clock_arrivals.tcl \
                scripts/clock_report.tcl scripts/timing_report.tcl

.PHONY: rev4-map rev4-layout rev4-gds rev4-estimate rev4-route-check rev4-route-check-fault rev4-map-fault

rev4-layout: $(REV4_PNR_DIR)/final.odb

REV4_MAP = $(PYTHON) scripts/eco_spares.py --old $(REV3_SYNTH_NETLIST) --new $(REV4_SYNTH_NETLIST) \
           --layout $(REV3_PNR_DIR)/final.v --def $(REV3_PNR_DIR)/final.def --top $(DESIGN) \
           --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef --liberty $(REV2_CELL_LIB) \
           --prefix rev4 --taken $(REV3_PNR_DIR)/used_spares.txt
REV4_MAP_OUT = --patch $(REV4_PNR_DIR)/patch.tcl --used $(REV4_PNR_DIR)/used_spares.txt \
               --wires $(REV4_PNR_DIR)/wire_estimate.txt --report $(REV4_PNR_DIR)/spares.rpt

rev4-map: $(REV3_PNR_DIR)/final.def $(REV4_SYNTH_NETLIST)
	@mkdir -p $(REV4_PNR_DIR)
	$(REV4_MAP) --gates $(REV4_GATES) $(REV4_MAP_OUT)

# The map's simulation must fail on a gate list in which the ready flags'
# clear is a NOR where it must be a NAND.
REV4_MAP_FAULT = $(REV4_DIR)/map_fault

rev4-map-fault: $(REV3_PNR_DIR)/final.def $(REV4_SYNTH_NETLIST)
	@mkdir -p $(REV4_MAP_FAULT)
	sed 's/^gate  flag_clear     nand2 /gate  flag_clear     nor2  /' $(REV4_GATES) > $(REV4_MAP_FAULT)/gates.txt
	@! cmp -s $(REV4_GATES) $(REV4_MAP_FAULT)/gates.txt || { echo "rev4-map-fault: no gate to change"; exit 1; }
	@! $(REV4_MAP) --gates $(REV4_MAP_FAULT)/gates.txt --patch $(REV4_MAP_FAULT)/patch.tcl \
	  --used $(REV4_MAP_FAULT)/used_spares.txt --wires $(REV4_MAP_FAULT)/wire_estimate.txt \
	  --report $(REV4_MAP_FAULT)/spares.rpt > $(REV4_MAP_FAULT)/map.log 2>&1
	@grep -q "^MISS .*write_ready.* D differs" $(REV4_MAP_FAULT)/map.log \
	  || { tail -20 $(REV4_MAP_FAULT)/map.log; echo "rev4-map-fault: failed for another reason"; exit 1; }
	@echo "rev4-map-fault: the map fails on a NOR in place of the ready flags' clear NAND, as it must"

# Map, spare connections and the scratch route, in rounds as revision 3's
REV4_ROUNDS = 8

$(REV4_PNR_DIR)/2_scratch.sha: $(REV3_PNR_DIR)/final.def $(REV4_SYNTH_NETLIST) FORCE
	$(call stamp,$(REV3_SYNTH_NETLIST) $(REV4_SYNTH_NETLIST) $(REV3_PNR_DIR)/final.v $(REV3_PNR_DIR)/final.def \
	  $(REV3_PNR_DIR)/used_spares.txt $(REV4_GATES) scripts/eco_spares.py scripts/eco_cone.py $(REV4_SCRIPTS))

$(REV4_PNR_DIR)/2_scratch.def: $(REV4_PNR_DIR)/2_scratch.sha
	@rm -f $@ $(REV4_PNR_DIR)/shut_spares.txt
	@echo "# generated by make: spares whose pins the router found shut in" > $(REV4_PNR_DIR)/left_out_spares.txt
	@for round in $$(seq $(REV4_ROUNDS)); do \
	  $(REV4_MAP) --gates $(REV4_GATES) $(REV4_MAP_OUT) --exclude $(REV4_PNR_DIR)/left_out_spares.txt \
	    > $(REV4_PNR_DIR)/map.log 2>&1 || { tail -20 $(REV4_PNR_DIR)/map.log; exit 1; }; \
	  tail -1 $(REV4_PNR_DIR)/map.log; \
	  ECO_STEP=patch $(REV4_ECO_RUN) > $(REV4_PNR_DIR)/1_patch.log 2>&1 || { tail -20 $(REV4_PNR_DIR)/1_patch.log; exit 1; }; \
	  grep "^eco:" $(REV4_PNR_DIR)/1_patch.log; \
	  rm -f $(REV4_PNR_DIR)/shut_spares.txt; \
	  if ECO_STEP=scratch $(REV4_ECO_RUN) > $(REV4_PNR_DIR)/2_scratch.log 2>&1; then \
	    echo "round $$round: the changed nets routed"; exit 0; \
	  fi; \
	  test -s $(REV4_PNR_DIR)/shut_spares.txt || { tail -20 $(REV4_PNR_DIR)/2_scratch.log; exit 1; }; \
	  echo "round $$round: left out $$(tr '\n' ' ' < $(REV4_PNR_DIR)/shut_spares.txt)"; \
	  cat $(REV4_PNR_DIR)/shut_spares.txt >> $(REV4_PNR_DIR)/left_out_spares.txt; \
	done; echo "no route after $(REV4_ROUNDS) rounds"; exit 1

$(REV4_PNR_DIR)/3_spliced.sha: $(REV4_PNR_DIR)/2_scratch.def FORCE
	$(call stamp,$(REV4_PNR_DIR)/1_patch.def $< $(REV4_PNR_DIR)/changed_nets.txt scripts/splice_routes.py)

$(REV4_PNR_DIR)/3_spliced.def: $(REV4_PNR_DIR)/3_spliced.sha
	$(PYTHON) scripts/splice_routes.py --patched $(REV4_PNR_DIR)/1_patch.def --routed $(REV4_PNR_DIR)/2_scratch.def \
	  --changed $(REV4_PNR_DIR)/changed_nets.txt --out $@

$(REV4_PNR_DIR)/4_finish.sha: $(REV4_PNR_DIR)/3_spliced.def FORCE
	$(call stamp,$< $(REV4_SCRIPTS))

$(REV4_PNR_DIR)/final.odb $(REV4_PNR_DIR)/final.def $(REV4_PNR_DIR)/final.v &: $(REV4_PNR_DIR)/4_finish.sha
	ECO_STEP=finish $(REV4_ECO_RUN) > $(REV4_PNR_DIR)/4_finish.log 2>&1 \
	  || { tail -20 $(REV4_PNR_DIR)/4_finish.log; exit 1; }
	@grep "^eco:" $(REV4_PNR_DIR)/4_finish.log

# Timing of the new paths before routing, on release 2.1's sign-off
# parasitics without the changed nets, plain and with the fill
REV4_ESTIMATE_DIR = $(REV4_PNR_DIR)/estimate

rev4-estimate: $(REV4_PNR_DIR)/2_scratch.def
	@mkdir -p $(REV4_ESTIMATE_DIR)
	$(PYTHON) scripts/spef_drop_nets.py --nets $(REV4_PNR_DIR)/changed_nets.txt \
	  $(REV3_SPEF_DIR)/slow_1p08V_125C.spef $(REV4_ESTIMATE_DIR)/plain.spef
	$(PYTHON) scripts/fill_spef.py --fraction $(FILL_FRACTION) $(REV4_ESTIMATE_DIR)/plain.spef \
	  $(REV4_ESTIMATE_DIR)/fill.spef > $(REV4_ESTIMATE_DIR)/fill_spef.log 2>&1 || { cat $(REV4_ESTIMATE_DIR)/fill_spef.log; exit 1; }
	for variant in plain fill; do \
	  ECO_STEP=estimate ECO_VARIANT=$$variant ECO_SPEF=$(REV4_ESTIMATE_DIR)/$$variant.spef $(REV4_ECO_RUN) \
	    > $(REV4_ESTIMATE_DIR)/$$variant.log 2>&1 || { tail -20 $(REV4_ESTIMATE_DIR)/$$variant.log; exit 1; }; \
	done
	@rm -f $(REV4_ESTIMATE_DIR)/plain.spef $(REV4_ESTIMATE_DIR)/fill.spef
	@cat $(REV4_PNR_DIR)/reports/estimate_plain.rpt $(REV4_PNR_DIR)/reports/estimate_fill.rpt

rev4-gds: $(REV4_PNR_DIR)/final.gds

$(REV4_PNR_DIR)/gds.sha: $(REV4_PNR_DIR)/final.def FORCE
	$(call stamp,$(REV4_PNR_DIR)/final.def scripts/merge_gds.py)

$(REV4_PNR_DIR)/final.gds: $(REV4_PNR_DIR)/gds.sha
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(REV4_PNR_DIR)/final.def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds \
	  --out $(REV4_PNR_DIR)/final.partial.gds > $(REV4_PNR_DIR)/gds.log 2>&1 || { tail -5 $(REV4_PNR_DIR)/gds.log; exit 1; }
	@mv $(REV4_PNR_DIR)/final.partial.gds $@
	@tail -1 $(REV4_PNR_DIR)/gds.log

# ---------------------------------------------------------------------------
# Route check
# ---------------------------------------------------------------------------

# Nets whose wiring differs between release 2.1 and 2.2 must be exactly the
# ECO's list.
rev4-route-check: $(REV4_PNR_DIR)/final.def
	$(PYTHON) scripts/check_eco_routes.py --release $(REV3_PNR_DIR)/final.def --eco $< \
	  --changed $(REV4_PNR_DIR)/changed_nets.txt

# The check must fail on a DEF in which one held net's first wire point is
# moved by one track.
REV4_FAULT_DIR = $(REV4_DIR)/route_check_fault

rev4-route-check-fault: $(REV4_PNR_DIR)/final.def
	@mkdir -p $(REV4_FAULT_DIR)
	awk 'FNR == NR {if ($$0 !~ /^#/) changed[$$1] = 1; next} \
	     /^NETS / {inside = 1} /^END NETS/ {inside = 0} \
	     inside && /^    - / {name = $$2} \
	     inside && !done && !(name in changed) && /\+ ROUTED Metal[0-9] \( [0-9]+ / \
	       {match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	        $$0 = substr($$0, 1, RSTART + 1) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1; print "held net " name " moved" > "/dev/stderr"} \
	     {print}' $(REV4_PNR_DIR)/changed_nets.txt $< > $(REV4_FAULT_DIR)/final.def
	@! cmp -s $< $(REV4_FAULT_DIR)/final.def || { echo "rev4-route-check-fault: no held net to move"; exit 1; }
	@! $(PYTHON) scripts/check_eco_routes.py --release $(REV3_PNR_DIR)/final.def --eco $(REV4_FAULT_DIR)/final.def \
	  --changed $(REV4_PNR_DIR)/changed_nets.txt > $(REV4_FAULT_DIR)/check.log 2>&1
	@grep -q "rerouted but not listed" $(REV4_FAULT_DIR)/check.log \
	  || { cat $(REV4_FAULT_DIR)/check.log; echo "rev4-route-check-fault: failed for another reason"; exit 1; }
	@rm -f $(REV4_FAULT_DIR)/final.def
	@echo "rev4-route-check-fault: the check fails on a moved held net, as it must"

# ---------------------------------------------------------------------------
# Spares, layers, function and scan
# ---------------------------------------------------------------------------

# Spares of both ECOs count as used against the grade's spare list. The
# spare rules of revision 3 run on revision 4's files, named by their own
# variables, since a changed REV3_PNR_DIR would redirect revision 3's
# layout rules.
REV4_USED_ALL = $(REV4_PNR_DIR)/used_spares_all.txt
REV4_SPARE_RUN = REV3_SPARE_DEF=$(REV4_PNR_DIR)/final.def REV3_USED_SPARES=$(REV4_USED_ALL) \
                 REV3_SPARE_CASE=$(REV4_DIR)/checks/spares_case

.PHONY: rev4-check-floorplan rev4-check-floorplan-cases rev4-layer-check rev4-layer-check-fault \
        rev4-equivalence rev4-scan-sim rev4-scan-lengths-fault

$(REV4_USED_ALL): $(REV4_PNR_DIR)/final.def
	cat $(REV3_PNR_DIR)/used_spares.txt > $@
	grep -v '^#' $(REV4_PNR_DIR)/used_spares.txt >> $@

rev4-check-floorplan: $(REV4_USED_ALL)
	$(MAKE) rev3-check-floorplan $(REV4_SPARE_RUN)

rev4-check-floorplan-cases: $(REV4_USED_ALL)
	$(MAKE) rev3-check-floorplan-cases $(REV4_SPARE_RUN)

# Only the wiring layers may differ from release 2.1's
REV4_LAYER_RUN = REV3_LAYER_GDS=$(REV4_PNR_DIR)/final.gds REV3_LAYER_REFERENCE=$(REV3_PNR_DIR)/final.gds \
                 REV3_LAYER_DIR=$(REV4_DIR)/layer_check

rev4-layer-check:
	$(MAKE) rev3-layer-check $(REV4_LAYER_RUN)

rev4-layer-check-fault:
	$(MAKE) rev3-layer-check-fault $(REV4_LAYER_RUN)

rev4-equivalence: $(REV4_SYNTH_NETLIST) $(REV4_PNR_DIR)/final.odb
	$(MAKE) equivalence EQ_LAYOUT=$(REV4_PNR_DIR)/final.odb EQ_NETLIST=$(REV4_PNR_DIR)/final.v \
	  EQ_RTL_FILES="$(REV4_RTL_FILES)" EQ_SYNTH_DIR=$(REV4_SYNTH_DIR) EQ_DIR=$(shell realpath -m $(REV4_DIR))/equivalence

# Every chain shifts, and each keeps release 2.1's length.
REV4_SCAN_DIR = $(REV4_DIR)/scan

rev4-scan-sim: $(REV4_PNR_DIR)/final.def
	$(MAKE) scan-sim SCAN_DEF=$(REV4_PNR_DIR)/final.def SCAN_DIR=$(REV4_SCAN_DIR)
	@test -s $(REV3_SCAN_DIR)/chains.tsv || { echo "rev4-scan-sim: no chains of release 2.1 (make rev3-scan-sim)"; exit 1; }
	@$(call chain_lengths,$(REV3_SCAN_DIR)/chains.tsv) > $(REV4_SCAN_DIR)/lengths_release.txt
	@$(call chain_lengths,$(REV4_SCAN_DIR)/chains.tsv) > $(REV4_SCAN_DIR)/lengths.txt
	@test $$(wc -l < $(REV4_SCAN_DIR)/lengths.txt) = 16 || { echo "rev4-scan-sim: not 16 chains"; exit 1; }
	@diff $(REV4_SCAN_DIR)/lengths_release.txt $(REV4_SCAN_DIR)/lengths.txt \
	  || { echo "rev4-scan-sim: chain lengths differ from release 2.1's"; exit 1; }
	@echo "rev4-scan-sim: 16 chains with release 2.1's lengths: $$(cut -d' ' -f2 $(REV4_SCAN_DIR)/lengths.txt | tr '\n' ' ')"

rev4-scan-lengths-fault: rev4-scan-sim
	@awk 'NR == 3 {$$2 += 1} {print}' $(REV4_SCAN_DIR)/lengths.txt > $(REV4_SCAN_DIR)/lengths_fault.txt
	@! diff -q $(REV4_SCAN_DIR)/lengths_release.txt $(REV4_SCAN_DIR)/lengths_fault.txt > /dev/null \
	  || { echo "rev4-scan-lengths-fault: FAIL, a longer chain passed"; exit 1; }
	@echo "rev4-scan-lengths-fault: the comparison fails on a chain one flop longer, as it must"

# ---------------------------------------------------------------------------
# Views, loop, fill and clock arrivals
# ---------------------------------------------------------------------------

REV4_VIEW_DIR    = $(REV4_PNR_DIR)/views
REV4_HANDOFF_DIR = $(REV4_DIR)/handoff
REV4_SPEF_DIR    = $(BUILD)/signoff/$(REV4_NAME)/parasitics
REV4_LEF         = $(REV4_VIEW_DIR)/$(DESIGN).lef
REV4_LEF_FAULT   = $(REV4_HANDOFF_DIR)/footprint_fault

.PHONY: rev4-views rev4-footprint rev4-footprint-fault rev4-loop-check rev4-fill-timing rev4-clock-compare \
        rev4-clock-compare-fault

rev4-views: $(REV4_PNR_DIR)/final.gds
	$(G175_MAKE) views views-check views-check-fault VIEW_LAYOUT=$(REV4_PNR_DIR) VIEW_DIR=$(REV4_VIEW_DIR) \
	  HANDOFF_DIR=$(REV4_HANDOFF_DIR) VIEW_DATABASE_INPUTS=flow/eco_rev4.tcl
	$(MAKE) rev4-footprint rev4-footprint-fault

# The abstract must have release 2.1's pins, outline and keep-out opening.
rev4-footprint: $(REV4_LEF) $(REV3_LEF)
	$(PYTHON) scripts/lef_footprint.py --reference $(REV3_LEF) --lef $(REV4_LEF)

rev4-footprint-fault: $(REV4_LEF) $(REV3_LEF)
	@mkdir -p $(REV4_LEF_FAULT)
	awk '/PIN clk$$/ {pin = 1} pin && /^ *RECT/ && !done {$$2 += 0.48; $$4 += 0.48; done = 1} {print}' \
	  $(REV4_LEF) > $(REV4_LEF_FAULT)/$(DESIGN).lef
	@! $(PYTHON) scripts/lef_footprint.py --reference $(REV3_LEF) --lef $(REV4_LEF_FAULT)/$(DESIGN).lef \
	  > $(REV4_LEF_FAULT)/check.log
	@grep -q "^MISS pin clk shapes differ" $(REV4_LEF_FAULT)/check.log \
	  || { cat $(REV4_LEF_FAULT)/check.log; echo "rev4-footprint-fault: failed for another reason"; exit 1; }
	@echo "rev4-footprint-fault: the footprint check fails on a moved clk pin, as it must"

# On sign-off's parasitics, after the sign-off run
rev4-loop-check: $(REV4_PNR_DIR)/final.odb
	$(G175_MAKE) loop-check loop-check-fault LOOP_LAYOUT=$(REV4_PNR_DIR) LOOP_SPEF=$(REV4_SPEF_DIR)/slow_1p08V_125C.spef \
	  HANDOFF_DIR=$(REV4_HANDOFF_DIR)

rev4-fill-timing: export FILL_FUNC_SDC = $(G175_SDC_FUNC)
rev4-fill-timing: SDC_FUNC = $(G175_SDC_FUNC)
rev4-fill-timing: export FLOW_SETTINGS = $(G175_SETTINGS)
rev4-fill-timing: $(REV4_PNR_DIR)/final.odb
	$(call fill_timing,$(REV4_PNR_DIR),$(REV4_SPEF_DIR),$(REV4_DIR)/fill)

# Clock insertion and mean register arrival of both clocks at slow and
# fast, within 5 ps of release 2.1's, from the plain sessions of both
# fill-aware timing runs
rev4-clock-compare:
	$(PYTHON) scripts/clock_compare.py --reference $(REV3_DIR)/fill/plain --layout $(REV4_DIR)/fill/plain \
	  --tolerance $(REV3_CLOCK_TOLERANCE) --out $(REV4_DIR)/fill/clock_compare.rpt

rev4-clock-compare-fault:
	@mkdir -p $(REV4_DIR)/fill/clock_fault
	@cp $(REV4_DIR)/fill/plain/*.figures $(REV4_DIR)/fill/clock_fault/
	@awk '$$1 == "clk_insertion" {$$2 += 0.006} {print}' $(REV4_DIR)/fill/plain/func_fast.figures \
	  > $(REV4_DIR)/fill/clock_fault/func_fast.figures
	@! $(PYTHON) scripts/clock_compare.py --reference $(REV3_DIR)/fill/plain --layout $(REV4_DIR)/fill/clock_fault \
	  --tolerance $(REV3_CLOCK_TOLERANCE) --out $(REV4_DIR)/fill/clock_fault/clock_compare.rpt > /dev/null
	@grep -q "^MISS clk mean arrival func fast" $(REV4_DIR)/fill/clock_fault/clock_compare.rpt \
	  || { cat $(REV4_DIR)/fill/clock_fault/clock_compare.rpt; echo "rev4-clock-compare-fault: failed for another reason"; exit 1; }
	@echo "rev4-clock-compare-fault: the comparison fails on a mean arrival 6 ps late, as it must"

# Release 2.2 with the used spares marked and only the ECO's nets drawn,
# and a zoom from the AXI4-Lite slave to the spares
REV4_ZOOM_AREA = 1100 0 1500 200

picture-rev4: $(REV4_PNR_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(REV4_PNR_DIR)/final.def USED=$(REV4_PNR_DIR)/used_spares.txt \
	  CHANGED=$(REV4_PNR_DIR)/changed_nets.txt ZOOM_AREA="$(REV4_ZOOM_AREA)" PICTURE=runs/layout_rev4.png \
	  TAKEN=$(REV3_PNR_DIR)/used_spares.txt ECO_NAME="revision 4" BASE_NAME="release 2.1" \
	  FLOW_SETTINGS=$(G175_SETTINGS) openroad -exit scripts/rev3_picture.tcl > $(REV4_DIR)/picture.log 2>&1 \
	  || { tail -20 $(REV4_DIR)/picture.log; exit 1; }

# Bench rules of revision 4
-include eco/rev4/bench.mk
