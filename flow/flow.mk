# ===========================================================================
# flow.mk : synthesis and layout stages with content stamps
# ===========================================================================

export THREADS

RTL_FILES     = $(sort $(wildcard rtl/*.sv))
SDC_FUNC      = constraints/$(DESIGN).func.sdc
SDC_SHIFT     = constraints/$(DESIGN).shift.sdc
UNITS         = pixel_input line_buffers column_transform window row_transform band_energy \
                classifier noise_tracker defect_flag pixel_output axil_slave control_regs

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).synth.v
PNR_DIR       = $(BUILD)/pnr
SETTINGS      = flow/settings.tcl

.PHONY: synth floorplan scan-replace power-grid place cts global-route route eco gds views clock-report \
        check-floorplan check-floorplan-cases check-route FORCE

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the sha256 of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
# Settings count by section: the design and kit, and the stage's own.
# A section of two words is named with an underscore (Power_grid).
settings_section = awk '/^\# -+$$/ {rule = 1; next} rule && /^\# / {title = substr($$0, 3)} {rule = 0} \
                   title == "Design and kit" || title == "$(subst _, ,$(1))"' $(SETTINGS)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach part,$(2),$(call settings_section,$(part)) | sha256sum;) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

floorplan:    $(PNR_DIR)/1_floorplan.odb
scan-replace: $(PNR_DIR)/2_scan_replace.odb
power-grid:   $(PNR_DIR)/3_power_grid.odb
place:        $(PNR_DIR)/4_place.odb

$(PNR_DIR)/1_floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FUNC) flow/floorplan.tcl,Floorplan Scan)

$(PNR_DIR)/2_scan_replace.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(PNR_DIR)/1_floorplan.def flow/scan_replace.tcl,Scan)

$(PNR_DIR)/3_power_grid.sha: $(PNR_DIR)/2_scan_replace.odb FORCE
	$(call stamp,$(PNR_DIR)/2_scan_replace.def flow/power_grid.tcl,Power_grid)

$(PNR_DIR)/4_place.sha: $(PNR_DIR)/3_power_grid.odb FORCE
	$(call stamp,$(PNR_DIR)/3_power_grid.def $(SDC_FUNC) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl,Placement Scan)

cts:          $(PNR_DIR)/5_cts.odb
global-route: $(PNR_DIR)/6_global_route.odb
route:        $(PNR_DIR)/7_detail_route.odb
eco:          $(PNR_DIR)/8_eco.odb
gds:          $(PNR_DIR)/final.gds

# The ECO reads the parasitics of the last sign-off run where there are any.
ECO_PARASITICS = $(BUILD)/signoff/$(DESIGN)/parasitics/*.spef

$(PNR_DIR)/5_cts.sha: $(PNR_DIR)/4_place.odb FORCE
	$(call stamp,$(PNR_DIR)/4_place.def $(SDC_FUNC) flow/cts.tcl flow/clock_tree.tcl,Clock_tree)

$(PNR_DIR)/6_global_route.sha: $(PNR_DIR)/5_cts.odb FORCE
	$(call stamp,$(PNR_DIR)/5_cts.def $(SDC_FUNC) flow/global_route.tcl,Routing)

$(PNR_DIR)/7_detail_route.sha: $(PNR_DIR)/6_global_route.odb FORCE
	$(call stamp,$(PNR_DIR)/6_global_route.def $(SDC_FUNC) flow/detail_route.tcl,Routing Finishing)

$(PNR_DIR)/8_eco.sha: $(PNR_DIR)/7_detail_route.odb FORCE
	$(call stamp,$(PNR_DIR)/7_detail_route.def $(SDC_FUNC) flow/eco.tcl $(wildcard $(ECO_PARASITICS)),Routing Finishing)

# Stage N_name runs flow/name.tcl.
$(PNR_DIR)/%.odb: $(PNR_DIR)/%.sha
	$(PNR) flow/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).tcl > $(PNR_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$*.log; exit 1; }

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) \
	  --start $(PNR_DIR)/3_power_grid.def --placed $(PNR_DIR)/4_place.def \
	  --regions $(PNR_DIR)/1_floorplan.regions

# The check must fail on a pin placed on the wrong edge.
check-floorplan-cases:
	@mkdir -p $(BUILD)
	@! $(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --only outline pins \
	  --placed tests/cases/floorplan/pin_on_wrong_edge.def --start none --regions none \
	  > $(BUILD)/check_floorplan_case.log
	@grep -q "MISS pins .*wrong edge: s_axis_tvalid on top" $(BUILD)/check_floorplan_case.log
	@echo "check_floorplan fails on tests/cases/floorplan/pin_on_wrong_edge.def, as it must"

# ---------------------------------------------------------------------------
# GDS and hand-off views
# ---------------------------------------------------------------------------

PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER    = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))

$(PNR_DIR)/gds.sha: $(PNR_DIR)/8_eco.odb FORCE
	$(call stamp,$(PNR_DIR)/final.def scripts/merge_gds.py)

$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.sha
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(PNR_DIR)/final.def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds \
	  --out $(PNR_DIR)/final.partial.gds > $(PNR_DIR)/gds.log 2>&1 || { tail -5 $(PNR_DIR)/gds.log; exit 1; }
	@mv $(PNR_DIR)/final.partial.gds $@
	@tail -1 $(PNR_DIR)/gds.log

# Views of a copy of the layout: make views VIEW_LAYOUT=FOLDER VIEW_DIR=FOLDER
VIEW_LAYOUT = $(PNR_DIR)
VIEW_DIR    = $(PNR_DIR)/views
VIEW_WORK   = $(VIEW_DIR)/work
VIEW_BASE   = $(VIEW_DIR)/$(DESIGN)
VIEW_RUN    = VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_DIR=$(VIEW_DIR) $(PNR) flow/views.tcl

views: $(addprefix $(VIEW_BASE),.gds .lef .v _slow.lib _fast.lib _slow.spef _typ.spef _fast.spef _func.sdc _shift.sdc)

# The routed stage writes these beside its database.
$(PNR_DIR)/final.odb $(PNR_DIR)/final.v: $(PNR_DIR)/8_eco.odb ;

# Content stamps of the views: the layout's DEF, netlist and GDS, the
# constraints and the scripts, and VIEW_DATABASE_INPUTS, the script that
# writes a database read back from DEF with its resistances. A view is
# written again when they change.
VIEW_STAMP = $(VIEW_WORK)/views.sha

$(VIEW_STAMP): $(VIEW_LAYOUT)/final.odb $(VIEW_LAYOUT)/final.gds FORCE
	$(call stamp,$(VIEW_LAYOUT)/final.def $(VIEW_LAYOUT)/final.v $(VIEW_LAYOUT)/final.gds $(SDC_FUNC) $(SDC_SHIFT) \
	  flow/views.tcl flow/abstract.tcl $(VIEW_DATABASE_INPUTS))

$(VIEW_BASE).gds: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp $(VIEW_LAYOUT)/final.gds $@

$(VIEW_BASE).v: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp $(VIEW_LAYOUT)/final.v $@

$(VIEW_BASE)_typ.spef: $(VIEW_STAMP)
	@mkdir -p $(VIEW_WORK)
	VIEW_STEP=extract $(VIEW_RUN) > $(VIEW_WORK)/extract.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/extract.log; exit 1; }

# Abstract with the keep-out open below TopMetal1 and antenna figures
$(VIEW_BASE).lef: $(VIEW_STAMP)
	@mkdir -p $(VIEW_WORK)
	VIEW_STEP=abstract $(VIEW_RUN) > $(VIEW_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	@grep "^abstract:" $(VIEW_WORK)/abstract.log

# Slow and fast RC: the typical extraction with 12% more and 12% less
# capacitance, the spread that sign-off takes for the kit's nominal rules
CAP_SCALE_slow = 1.12
CAP_SCALE_fast = 0.88

$(VIEW_BASE)_slow.spef $(VIEW_BASE)_fast.spef: $(VIEW_BASE)_%.spef: $(VIEW_BASE)_typ.spef
	awk -v scale=$(CAP_SCALE_$*) '!done && /^\*C_UNIT / {$$2 *= scale; done = 1} {print}' $< > $@.partial
	@grep -q "^\*C_UNIT $(CAP_SCALE_$*) " $@.partial || { echo "views: no C_UNIT scaled in $@"; exit 1; }
	@mv $@.partial $@

# Liberty from the function constraints without set_driving_cell
$(VIEW_WORK)/model.sdc: $(VIEW_STAMP)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $(SDC_FUNC) > $@

$(VIEW_BASE)_%.lib: $(VIEW_STAMP) $(VIEW_BASE)_%.spef $(VIEW_WORK)/model.sdc
	VIEW_STEP=liberty VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/model.sdc $(VIEW_RUN) > $(VIEW_WORK)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/liberty_$*.log; exit 1; }

# Constraints by mode, from the build's own files
VIEW_SDC_func  = $(SDC_FUNC)
VIEW_SDC_shift = $(SDC_SHIFT)

$(VIEW_BASE)_%.sdc: $(VIEW_STAMP) $(addprefix $(VIEW_BASE),_slow.spef _typ.spef _fast.spef)
	VIEW_STEP=constraints VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_$*) $(VIEW_RUN) > $(VIEW_WORK)/constraints_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/constraints_$*.log; exit 1; }

# ---------------------------------------------------------------------------
# Clock reports of the routed design
# ---------------------------------------------------------------------------

# Hold cells by path class in both modes, and the clock trees' structure
clock-report: $(PNR_DIR)/8_eco.odb
	@mkdir -p $(PNR_DIR)/reports
	for mode in func shift; do \
	  HOLD_MODE=$$mode HOLD_DB=$(PNR_DIR)/final.odb HOLD_REPORT=$(PNR_DIR)/reports/final.hold_cells_$$mode.rpt \
	    $(PNR) scripts/hold_report.tcl > $(PNR_DIR)/reports/hold_cells_$$mode.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/reports/hold_cells_$$mode.log; exit 1; }; \
	done
	TREE_DB=$(PNR_DIR)/final.odb $(PNR) scripts/clock_tree_report.tcl > $(PNR_DIR)/reports/tree.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/reports/tree.log; exit 1; }
	@cat $(PNR_DIR)/reports/final.hold_cells_*.rpt

# ---------------------------------------------------------------------------
# Route check
# ---------------------------------------------------------------------------

# Fails on a fault of the routed design that tb/pending does not list.
check-route: $(PNR_DIR)/8_eco.odb
	$(PNR) scripts/route_checks.tcl > $(PNR_DIR)/route_checks.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/route_checks.log; exit 1; }
	$(PYTHON) scripts/check_route.py --report $(PNR_DIR)/reports/route_checks.txt \
	  --log $(PNR_DIR)/route_checks.log --pending tb/pending
