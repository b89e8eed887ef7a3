# ===========================================================================
# grade175.mk : the 175 MHz grade of revision 2
# ===========================================================================

# The grade is revision 2's patched copy built by the release's stages in a
# folder of its own, with its own constraints and with its settings read
# after the release's. Each target runs the release's rule of that name
# there.
G175_DIR       = $(BUILD)/g175
G175_PNR_DIR   = $(G175_DIR)/pnr
G175_SYNTH_DIR = $(G175_DIR)/synth
G175_SDC_FUNC  = constraints/$(DESIGN)_175.func.sdc
G175_SETTINGS  = flow/settings_175.tcl
G175_CONFIG    = signoff/$(DESIGN)_175.toml
G175_NAME      = $(DESIGN)-175
G175_SPEF_DIR  = $(BUILD)/signoff/$(G175_NAME)/parasitics
G175_HANDOFF   = $(G175_DIR)/handoff

# Sign-off's extraction of the detailed route, which the routed database's
# repair reads with the fill's capacitance added at the slow corner
G175_ROUTE_SPEF_RUN = $(BUILD)/signoff/g175_route
G175_ROUTE_SPEF_DIR = $(G175_ROUTE_SPEF_RUN)/parasitics
G175_ECO_SPEF_DIR   = $(G175_DIR)/eco_parasitics

G175_MAKE = $(MAKE) BUILD=$(G175_DIR) SDC_FUNC=$(G175_SDC_FUNC) SETTINGS="$(SETTINGS) $(G175_SETTINGS)" \
            FLOW_SETTINGS=$(G175_SETTINGS) RTL_FILES="$(REV2_RTL_FILES)" UNITS="$(REV2_UNITS)" \
            SIGNOFF_CONFIG=$(G175_CONFIG) LOOP_FUNC_SDC=$(G175_SDC_FUNC) HANDOFF_DIR=$(G175_HANDOFF) \
            ECO_PARASITICS="$(G175_ECO_SPEF_DIR)/*.spef"

.PHONY: g175-synth g175-place g175-cts g175-route g175-eco g175-gds g175-check-floorplan g175-early \
        g175-check-route g175-equivalence g175-views g175-scan-sim g175-xcheck g175-loop-check g175-fill-timing

# ---------------------------------------------------------------------------
# Synthesis and layout
# ---------------------------------------------------------------------------

# The footprint is read from release 1.0's floorplan, and the early run's
# frozen check compares the placed grade with release 1.2's routed layout.
# A parallel run builds the patched sources and the floorplan first and
# then leaves them out here.
G175_SOURCES   ?= $(REV2_DIR)/src.done
G175_FOOTPRINT ?= $(PNR_DIR)/1_floorplan.odb

g175-synth: $(G175_SOURCES)
	$(G175_MAKE) synth

g175-place g175-cts g175-route g175-check-floorplan: g175-%: g175-synth $(G175_FOOTPRINT)
	$(G175_MAKE) $*

g175-eco g175-gds g175-check-route: g175-%: g175-route
	$(MAKE) $(G175_ROUTE_SPEF_DIR)/slow_1p08V_125C.spef
	$(G175_MAKE) $*

$(G175_ROUTE_SPEF_RUN).sha: FORCE
	$(call stamp,$(G175_PNR_DIR)/7_detail_route.def $(G175_CONFIG))

$(G175_ROUTE_SPEF_DIR)/slow_1p08V_125C.spef: $(G175_ROUTE_SPEF_RUN).sha
	signoff run $(G175_CONFIG) --only parasitics -D stage=7_detail_route -j $(THREADS) --out $(G175_ROUTE_SPEF_RUN) \
	  > $(G175_ROUTE_SPEF_RUN).log 2>&1 || { tail -20 $(G175_ROUTE_SPEF_RUN).log; exit 1; }
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  test -s $(G175_ROUTE_SPEF_DIR)/$$corner.spef || { echo "no parasitics for $$corner in $(G175_ROUTE_SPEF_DIR)"; exit 1; }; \
	done
	@mkdir -p $(G175_ECO_SPEF_DIR)
	$(PYTHON) scripts/fill_spef.py --fraction $(FILL_FRACTION) $(G175_ROUTE_SPEF_DIR)/slow_1p08V_125C.spef \
	  $(G175_ECO_SPEF_DIR)/slow_1p08V_125C.spef > $(G175_ECO_SPEF_DIR)/fill_spef.log 2>&1 \
	  || { cat $(G175_ECO_SPEF_DIR)/fill_spef.log; exit 1; }
	cp $(G175_ROUTE_SPEF_DIR)/fast_1p32V_m40C.spef $(G175_ECO_SPEF_DIR)/
	@touch $@

g175-early: g175-synth $(G175_FOOTPRINT) $(LP_PNR_DIR)/final.odb
	$(G175_MAKE) early

# ---------------------------------------------------------------------------
# Function of the routed netlist
# ---------------------------------------------------------------------------

g175-equivalence: g175-eco
	$(MAKE) equivalence EQ_LAYOUT=$(G175_PNR_DIR)/final.odb EQ_NETLIST=$(G175_PNR_DIR)/final.v \
	  EQ_RTL_FILES="$(REV2_RTL_FILES)" EQ_SYNTH_DIR=$(G175_SYNTH_DIR) EQ_DIR=$(shell realpath -m $(G175_DIR))/equivalence

g175-scan-sim: g175-eco
	$(MAKE) scan-sim SCAN_DEF=$(G175_PNR_DIR)/final.def SCAN_DIR=$(G175_DIR)/scan

# The grade's sources are revision 2's.
g175-xcheck: rev2-xcheck

# ---------------------------------------------------------------------------
# Views, loop and fill
# ---------------------------------------------------------------------------

g175-views: g175-gds
	$(G175_MAKE) views views-check views-check-fault
	$(MAKE) g175-footprint g175-footprint-fault

# The grade's abstract must have release 1.2's pins, outline and keep-out
# opening. Antenna figures are the grade's own.
G175_LEF       = $(G175_PNR_DIR)/views/$(DESIGN).lef
G175_LEF_START = $(LP_PNR_DIR)/views/$(DESIGN).lef
G175_LEF_FAULT = $(G175_HANDOFF)/footprint_fault

.PHONY: g175-footprint g175-footprint-fault

g175-footprint: $(G175_LEF) $(G175_LEF_START)
	$(PYTHON) scripts/lef_footprint.py --reference $(G175_LEF_START) --lef $(G175_LEF)

# The check must fail on a copy of the abstract with the clk pin one track
# to the east.
g175-footprint-fault: $(G175_LEF) $(G175_LEF_START)
	@mkdir -p $(G175_LEF_FAULT)
	awk '/PIN clk$$/ {pin = 1} pin && /^ *RECT/ && !done {$$2 += 0.48; $$4 += 0.48; done = 1} {print}' \
	  $(G175_LEF) > $(G175_LEF_FAULT)/$(DESIGN).lef
	@! $(PYTHON) scripts/lef_footprint.py --reference $(G175_LEF_START) --lef $(G175_LEF_FAULT)/$(DESIGN).lef \
	  > $(G175_LEF_FAULT)/check.log
	@grep -q "^MISS pin clk shapes differ" $(G175_LEF_FAULT)/check.log \
	  || { cat $(G175_LEF_FAULT)/check.log; echo "g175-footprint-fault: failed for another reason"; exit 1; }
	@echo "g175-footprint-fault: the footprint check fails on a moved clk pin, as it must"

# The loop on sign-off's parasitics; the fill-aware timing runs it with fill
g175-loop-check: g175-eco
	$(G175_MAKE) loop-check loop-check-fault LOOP_SPEF=$(G175_SPEF_DIR)/slow_1p08V_125C.spef

g175-fill-timing: export FILL_FUNC_SDC = $(G175_SDC_FUNC)
g175-fill-timing: SDC_FUNC = $(G175_SDC_FUNC)
g175-fill-timing: export FLOW_SETTINGS = $(G175_SETTINGS)
g175-fill-timing: g175-eco
	$(call fill_timing,$(G175_PNR_DIR),$(G175_SPEF_DIR),$(G175_DIR)/fill)
# ---------------------------------------------------------------------------
# 175 MHz grade: release 1.2 against the grade's constraints
# ---------------------------------------------------------------------------

# Release 1.2's routed layout and sign-off parasitics timed against the
# grade's constraints by path class, plain and with the fill's capacitance,
# in both modes at both corners, with the loop check and the fill-aware
# timing on both. Another layout is timed with G175_LAYOUT=FOLDER
# G175_PARASITICS=FOLDER.
G175_SDC_SHIFT       = $(SDC_SHIFT)
G175_LAYOUT         ?= $(LP_PNR_DIR)
G175_PARASITICS     ?= $(BUILD)/signoff/$(LP_CONFIG_NAME)/parasitics
G175_ANALYSIS_DIR   ?= $(BUILD)/grade_175/analysis
G175_ANALYSIS_SUBJECT ?= release 1.2's
G175_ANALYSIS_TARGET  ?= grade-analysis
G175_ANALYSIS_TABLE ?= runs/12_grade_175_analysis.rst

# Class sessions and fill-aware timing of layout $(1), parasitics $(2) and
# their fill copy $(3), mode $(4) and corner $(5), into folder $(6)
define grade_session
	GRADE_MODE=$(4) GRADE_CORNER=$(5) GRADE_SDC=$$sdc GRADE_LAYOUT=$(1)/final.def GRADE_PARASITICS=$(2) \
	  GRADE_OUT=$(6)/plain THREADS=4 $(PNR) scripts/grade_analysis.tcl > $(6)/logs/plain_$(4)_$(5).log 2>&1 & \
	GRADE_MODE=$(4) GRADE_CORNER=$(5) GRADE_SDC=$$sdc GRADE_LAYOUT=$(1)/final.def GRADE_PARASITICS=$(3) \
	  GRADE_OUT=$(6)/filled THREADS=4 $(PNR) scripts/grade_analysis.tcl > $(6)/logs/filled_$(4)_$(5).log 2>&1; \
	status=$$?; wait $$! || { tail -5 $(6)/logs/plain_$(4)_$(5).log; exit 1; }; \
	[ $$status = 0 ] || { tail -5 $(6)/logs/filled_$(4)_$(5).log; exit 1; }; \
	FILL_STEP=session THREADS=4 FILL_MODE=$(4) FILL_CORNER=$(5) FILL_LAYOUT=$(1)/final.def FILL_PARASITICS=$(2) \
	  FILL_FUNC_SDC=$(G175_SDC_FUNC) FILL_SHIFT_SDC=$(G175_SDC_SHIFT) FILL_OUT=$(6)/fill/plain \
	  openroad -no_splash -exit scripts/fill_timing.tcl > $(6)/logs/fill_plain_$(4)_$(5).log 2>&1 & \
	FILL_STEP=session THREADS=4 FILL_MODE=$(4) FILL_CORNER=$(5) FILL_LAYOUT=$(1)/final.def FILL_PARASITICS=$(3) \
	  FILL_FUNC_SDC=$(G175_SDC_FUNC) FILL_SHIFT_SDC=$(G175_SDC_SHIFT) FILL_OUT=$(6)/fill/filled \
	  openroad -no_splash -exit scripts/fill_timing.tcl > $(6)/logs/fill_filled_$(4)_$(5).log 2>&1; \
	status=$$?; wait $$! || { tail -5 $(6)/logs/fill_plain_$(4)_$(5).log; exit 1; }; \
	[ $$status = 0 ] || { tail -5 $(6)/logs/fill_filled_$(4)_$(5).log; exit 1; }
endef

# Layout $(1), parasitics $(2), folder $(3)
define grade_analysis
	@rm -rf $(3)/plain $(3)/filled $(3)/fill $(3)/loop
	@mkdir -p $(3)/spef $(3)/logs $(3)/plain $(3)/filled $(3)/fill/plain $(3)/fill/filled $(3)/loop/plain $(3)/loop/filled
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(PYTHON) scripts/fill_spef.py --fraction $(FILL_FRACTION) $(2)/$$corner.spef $(3)/spef/$$corner.spef \
	    > $(3)/logs/fill_spef_$$corner.log 2>&1 || { cat $(3)/logs/fill_spef_$$corner.log; exit 1; }; \
	done
	sdc=$(G175_SDC_FUNC); $(call grade_session,$(1),$(2),$(3)/spef,func,slow,$(3))
	sdc=$(G175_SDC_FUNC); $(call grade_session,$(1),$(2),$(3)/spef,func,fast,$(3))
	sdc=$(G175_SDC_SHIFT); $(call grade_session,$(1),$(2),$(3)/spef,shift,slow,$(3))
	sdc=$(G175_SDC_SHIFT); $(call grade_session,$(1),$(2),$(3)/spef,shift,fast,$(3))
	for variant in plain filled; do \
	  spef=$$([ $$variant = plain ] && echo $(2) || echo $(3)/spef); \
	  THREADS=4 LOOP_LAYOUT=$(1) LOOP_SPEF=$$spef/slow_1p08V_125C.spef LOOP_FUNC_SDC=$(G175_SDC_FUNC) \
	    LOOP_SHIFT_SDC=$(G175_SDC_SHIFT) LOOP_REPORT=$(3)/loop/$$variant/loop_check.rpt \
	    LOOP_DETAIL=$(3)/loop/$$variant/loop_check.detail.rpt \
	    $(PNR) scripts/loop_check.tcl > $(3)/loop/$$variant/loop_check.log 2>&1 || true; \
	done
	FILL_STEP=compare FILL_PLAIN=$(3)/fill/plain FILL_FILLED=$(3)/fill/filled \
	  FILL_LOOP_PLAIN=$(3)/loop/plain/loop_check.rpt FILL_LOOP_FILLED=$(3)/loop/filled/loop_check.rpt \
	  FILL_REPORT=$(3)/fill/fill_timing.rpt openroad -no_splash -exit scripts/fill_timing.tcl \
	  > $(3)/logs/fill_compare.log 2>&1 || { tail -20 $(3)/logs/fill_compare.log; exit 1; }
	$(PYTHON) scripts/grade_table.py --plain $(3)/plain --filled $(3)/filled \
	  --loop-plain $(3)/loop/plain/loop_check.rpt --loop-filled $(3)/loop/filled/loop_check.rpt \
	  --fill-plain $(3)/fill/plain --fill-filled $(3)/fill/filled --fill-report $(3)/fill/fill_timing.rpt \
	  --func-sdc $(G175_SDC_FUNC) --shift-sdc $(G175_SDC_SHIFT) --out $(G175_ANALYSIS_TABLE) \
	  --subject "$(G175_ANALYSIS_SUBJECT)" --target $(G175_ANALYSIS_TARGET)
	@grep -h "^CLASSES" $(3)/plain/*.rpt $(3)/filled/*.rpt | sort | uniq -c
	@grep -h "^FILL TIMING" $(3)/fill/fill_timing.rpt
endef

.PHONY: grade-analysis grade-analysis-fault g175-classes

# The same tables for the grade's own routed layout, on its sign-off
# parasitics, after the sign-off run
g175-classes:
	$(MAKE) grade-analysis G175_LAYOUT=$(G175_PNR_DIR) G175_PARASITICS=$(BUILD)/signoff/pns_segmenter-175/parasitics \
	  G175_ANALYSIS_DIR=$(G175_DIR)/classes G175_ANALYSIS_TABLE=runs/13_grade_175_classes.rst \
	  G175_ANALYSIS_SUBJECT="release 2.0's" G175_ANALYSIS_TARGET=g175-classes

grade-analysis: $(G175_LAYOUT)/final.def
	$(call grade_analysis,$(G175_LAYOUT),$(G175_PARASITICS),$(G175_ANALYSIS_DIR))

# The class accounting must fail on a class table without the clk to clk
# class, whose endpoints, failing ones among them, then fall in no class:
# in the session, and in the table's generator once the session's verdict
# is forged to pass.
G175_FAULT_DIR     = $(G175_ANALYSIS_DIR)/fault
G175_FAULT_CLASSES = tests/cases/grade/dropped_class.tcl

grade-analysis-fault: $(G175_LAYOUT)/final.def
	@rm -rf $(G175_FAULT_DIR)
	@mkdir -p $(G175_FAULT_DIR)/session $(G175_FAULT_DIR)/forged
	@! GRADE_MODE=func GRADE_CORNER=slow GRADE_SDC=$(G175_SDC_FUNC) GRADE_LAYOUT=$(G175_LAYOUT)/final.def \
	  GRADE_PARASITICS=$(G175_PARASITICS) GRADE_OUT=$(G175_FAULT_DIR)/session GRADE_CLASSES=$(G175_FAULT_CLASSES) \
	  THREADS=4 $(PNR) scripts/grade_analysis.tcl > $(G175_FAULT_DIR)/session.log 2>&1 \
	  || { echo "grade-analysis-fault: FAIL, the session passed with $(G175_FAULT_CLASSES)"; exit 1; }
	@grep "^MISS" $(G175_FAULT_DIR)/session/func_slow.rpt || { tail -20 $(G175_FAULT_DIR)/session.log; \
	  echo "grade-analysis-fault: FAIL, the session ended without a miss"; exit 1; }
	@grep -q "^MISS setup: [0-9]* endpoints in no class" $(G175_FAULT_DIR)/session/func_slow.rpt \
	  && grep -q "^MISS setup: classes hold [0-9]* failing endpoints, the timer counts [0-9]*" $(G175_FAULT_DIR)/session/func_slow.rpt \
	  || { echo "grade-analysis-fault: FAIL, the session failed for another reason"; exit 1; }
	@sed 's/^verdict\t.*/verdict\tCLASSES PASS/' $(G175_FAULT_DIR)/session/func_slow.classes > $(G175_FAULT_DIR)/forged/func_slow.classes
	@! $(PYTHON) scripts/grade_table.py --plain $(G175_FAULT_DIR)/forged --filled $(G175_FAULT_DIR)/forged \
	  --loop-plain /dev/null --loop-filled /dev/null --fill-plain $(G175_FAULT_DIR) --fill-filled $(G175_FAULT_DIR) \
	  --fill-report /dev/null --func-sdc $(G175_SDC_FUNC) --shift-sdc $(G175_SDC_SHIFT) \
	  --out $(G175_FAULT_DIR)/table.rst > $(G175_FAULT_DIR)/table.log 2>&1 \
	  || { echo "grade-analysis-fault: FAIL, the table was written from $(G175_FAULT_DIR)/forged"; exit 1; }
	@cat $(G175_FAULT_DIR)/table.log
	@grep -q "setup classes hold [0-9]* endpoints with [0-9]* failing, the total is" $(G175_FAULT_DIR)/table.log \
	  || { echo "grade-analysis-fault: FAIL, the table's generator failed for another reason"; exit 1; }
	@echo "grade-analysis-fault: PASS, the session and the table fail without the clk to clk class"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

G175_SPARE_LIST = doc/spares_175.rst
G175_SPARE_CASE = $(G175_DIR)/checks/spares_case

.PHONY: g175-spare-list g175-check-floorplan-cases

# The list of spare cells in the grade's final layout
g175-spare-list: g175-synth
	$(G175_MAKE) eco
	$(PYTHON) scripts/spare_list.py --def $(G175_PNR_DIR)/final.def --settings $(SETTINGS) $(G175_SETTINGS) \
	  --target $@ --out $(G175_SPARE_LIST)
	$(PYTHON) -m docutils $(G175_SPARE_LIST) /dev/null

# The spare check must fail on a copy of the placed layout that lost one
# logic spare and has another driving its group's tie net. The layout
# itself must pass, so that the faults are what fails.
g175-check-floorplan-cases: g175-place
	@mkdir -p $(G175_SPARE_CASE)
	@$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) $(G175_SETTINGS) --only spares \
	  --placed $(G175_PNR_DIR)/4_place.def --start none --regions none > $(G175_SPARE_CASE)/placed.log \
	  || { cat $(G175_SPARE_CASE)/placed.log; exit 1; }
	awk '/^NETS / {nets = 1} !nets && /^ *- spare_0_0_inv / {next} \
	  {gsub(/ \( spare_0_0_inv A \)/, ""); sub(/- spare_0_1_low /, "- spare_0_1_low ( spare_0_1_nand2 Y ) "); print}' \
	  $(G175_PNR_DIR)/4_place.def > $(G175_SPARE_CASE)/4_place.def
	@! $(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) $(G175_SETTINGS) --only spares \
	  --placed $(G175_SPARE_CASE)/4_place.def --start none --regions none > $(G175_SPARE_CASE)/case.log
	@grep -q "MISS spares .*missing: spare_0_0_inv" $(G175_SPARE_CASE)/case.log
	@grep -q "MISS spares .*spare_0_1_nand2 Y drives" $(G175_SPARE_CASE)/case.log
	@echo "check_floorplan fails on a missing spare and a driving spare output, as it must"

# ---------------------------------------------------------------------------
# Sign-off of the grade
# ---------------------------------------------------------------------------

# Layout, views and own checks, then the sign-off command's run and the
# checks that read its parasitics. The grade's sources are revision 2's,
# whose reset check runs with revision 2.
G175_CHECKS = g175-gds g175-check-floorplan g175-check-floorplan-cases g175-check-route g175-equivalence \
              g175-scan-sim

.PHONY: signoff-175-checks signoff-175-run signoff-175

signoff-175-checks: $(G175_CHECKS)
	$(G175_MAKE) views views-check views-check-fault

signoff-175-run:
	$(MAKE) g175-footprint g175-footprint-fault
	signoff run $(G175_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) g175-loop-check g175-fill-timing

signoff-175: signoff-175-checks
	$(MAKE) signoff-175-run

# ---------------------------------------------------------------------------
# Layout picture of the grade, spares and loop registers marked
# ---------------------------------------------------------------------------

.PHONY: picture-175

picture-175: $(G175_PNR_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(G175_PNR_DIR)/final.def FLOW_SETTINGS=$(G175_SETTINGS) \
	  PICTURE=runs/layout_175.png openroad -exit scripts/grade_picture.tcl > $(G175_DIR)/picture.log 2>&1 \
	  || { tail -20 $(G175_DIR)/picture.log; exit 1; }
