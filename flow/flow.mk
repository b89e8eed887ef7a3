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

.PHONY: synth floorplan scan-replace power-grid place cts global-route route eco gds views \
        check-floorplan check-floorplan-cases check-route FORCE

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the sha256 of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
# Settings count by section: the design and kit, and the stage's own.
settings_section = awk '/^\# -+$$/ {rule = 1; next} rule && /^\# / {title = substr($$0, 3)} {rule = 0} \
                   title == "Design and kit" || title == "$(1)"' $(SETTINGS)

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
	$(call stamp,$(PNR_DIR)/2_scan_replace.def flow/power_grid.tcl,Power grid)

$(PNR_DIR)/4_place.sha: $(PNR_DIR)/3_power_grid.odb FORCE
	$(call stamp,$(PNR_DIR)/3_power_grid.def $(SDC_FUNC) flow/place.tcl flow/scan_stitch.tcl,Placement Scan)

cts:          $(PNR_DIR)/5_cts.odb
global-route: $(PNR_DIR)/6_global_route.odb
route:        $(PNR_DIR)/7_detail_route.odb
eco:          $(PNR_DIR)/8_eco.odb
gds:          $(PNR_DIR)/final.gds

# The ECO reads the parasitics of the last sign-off run where there are any.
ECO_PARASITICS = $(BUILD)/signoff/$(DESIGN)/parasitics/*.spef

$(PNR_DIR)/5_cts.sha: $(PNR_DIR)/4_place.odb FORCE
	$(call stamp,$(PNR_DIR)/4_place.def $(SDC_FUNC) flow/cts.tcl,Clock tree)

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

$(PNR_DIR)/final.gds: $(PNR_DIR)/8_eco.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(PNR_DIR)/final.def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds \
	  --out $(PNR_DIR)/final.partial.gds > $(PNR_DIR)/gds.log 2>&1 || { tail -5 $(PNR_DIR)/gds.log; exit 1; }
	@mv $(PNR_DIR)/final.partial.gds $@
	@tail -1 $(PNR_DIR)/gds.log

# ---------------------------------------------------------------------------
# Route check
# ---------------------------------------------------------------------------

# Fails on a fault of the routed design that signoff/pending does not list.
check-route: $(PNR_DIR)/8_eco.odb
	$(PNR) scripts/route_checks.tcl > $(PNR_DIR)/route_checks.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/route_checks.log; exit 1; }
	$(PYTHON) scripts/check_route.py --report $(PNR_DIR)/reports/route_checks.txt \
	  --log $(PNR_DIR)/route_checks.log --pending signoff/pending

VIEW_DIR = $(PNR_DIR)/views

views: $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_fast.lib

$(VIEW_DIR)/$(DESIGN).views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(VIEW_DIR)/$(DESIGN)_%.lib: $(PNR_DIR)/8_eco.odb $(VIEW_DIR)/$(DESIGN).views.sdc flow/views.tcl
	VIEW_CORNER=$* $(PNR) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }
