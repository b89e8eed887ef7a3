# ===========================================================================
# handoff.mk : loop check and check of the hand-off views
# ===========================================================================

# Included by the top Makefile after flow/flow.mk, or run alone:
# make -f tests/handoff.mk TARGET

DESIGN  ?= pns_segmenter
BUILD   ?= build
PYTHON  ?= python3

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

HANDOFF_DIR = $(BUILD)/handoff

.PHONY: loop-check loop-check-fault views-check views-check-fault views-trial views-trial-fault

# ---------------------------------------------------------------------------
# Loop check
# ---------------------------------------------------------------------------

# The signed-off layout and sign-off's parasitics. A copy is judged with
# LOOP_LAYOUT=FOLDER LOOP_PARASITICS=FOLDER.
LOOP_LAYOUT     = $(BUILD)/pnr
LOOP_PARASITICS = $(BUILD)/signoff/$(DESIGN)/parasitics
LOOP_SPEF       = $(LOOP_PARASITICS)/slow_1p08V_125C.spef
LOOP_FUNC_SDC   = constraints/$(DESIGN).func.sdc
LOOP_SHIFT_SDC  = constraints/$(DESIGN).shift.sdc
LOOP_FAULT_SDC  = tests/cases/loop/loop_multicycle.sdc
LOOP_FAULT_DIR  = $(HANDOFF_DIR)/loop_fault

# Runs the check with function constraints $(1) into folder $(2)
define loop_run
	@mkdir -p $(2)
	@rm -f $(2)/loop_check.rpt $(2)/loop_check.status
	@LOOP_LAYOUT=$(LOOP_LAYOUT) LOOP_SPEF=$(LOOP_SPEF) LOOP_FUNC_SDC=$(1) LOOP_SHIFT_SDC=$(LOOP_SHIFT_SDC) \
	  LOOP_REPORT=$(2)/loop_check.rpt LOOP_DETAIL=$(2)/loop_check.detail.rpt \
	  $(PNR) scripts/loop_check.tcl > $(2)/loop_check.log 2>&1; echo $$? > $(2)/loop_check.status
endef

loop-check: $(LOOP_LAYOUT)/final.odb $(LOOP_SPEF)
	$(call loop_run,$(LOOP_FUNC_SDC),$(HANDOFF_DIR))
	@cat $(HANDOFF_DIR)/loop_check.rpt 2>/dev/null || tail -20 $(HANDOFF_DIR)/loop_check.log
	@if [ "$$(cat $(HANDOFF_DIR)/loop_check.status)" != 0 ] || ! grep -q "^LOOP PASS" $(HANDOFF_DIR)/loop_check.rpt; then \
	  echo "loop-check: FAIL (log in $(HANDOFF_DIR)/loop_check.log)"; exit 1; \
	fi

# The check must fail on the function constraints with a multicycle on the
# loop, and for that reason alone.
loop-check-fault: $(LOOP_LAYOUT)/final.odb $(LOOP_SPEF)
	$(call loop_run,$(LOOP_FAULT_SDC),$(LOOP_FAULT_DIR))
	@if [ "$$(cat $(LOOP_FAULT_DIR)/loop_check.status)" = 0 ]; then \
	  echo "loop-check-fault: FAIL, the check passed with $(LOOP_FAULT_SDC)"; exit 1; \
	fi
	@grep "^MISS" $(LOOP_FAULT_DIR)/loop_check.rpt || { tail -20 $(LOOP_FAULT_DIR)/loop_check.log; \
	  echo "loop-check-fault: FAIL, the check ended without a miss"; exit 1; }
	@if grep "^MISS" $(LOOP_FAULT_DIR)/loop_check.rpt | grep -qv "^MISS exception at $(LOOP_FAULT_SDC):[0-9]* (func) covers [0-9]* loop endpoints"; then \
	  echo "loop-check-fault: FAIL, the check failed for another reason"; exit 1; \
	fi
	@echo "loop-check-fault: PASS, the loop check fails on $(LOOP_FAULT_SDC)"

# ---------------------------------------------------------------------------
# Views check
# ---------------------------------------------------------------------------

VIEW_DIR        ?= $(BUILD)/pnr/views
SIGNOFF_CONFIG  ?= signoff/$(DESIGN).toml
VIEWS_BASE       = $(VIEW_DIR)/$(DESIGN)
VIEWS_FILES      = $(addprefix $(VIEWS_BASE),.lef .v _slow.lib _fast.lib _func.sdc _shift.sdc)
SDC_FUNC        ?= constraints/$(DESIGN).func.sdc
SDC_SHIFT       ?= constraints/$(DESIGN).shift.sdc
VIEWS_FAULT_DIR  = $(HANDOFF_DIR)/views_fault
VIEWS_FAULT_PIN  = s_axis_tvalid

# Ports that sign-off's configuration lists as unread inputs or constant
# outputs have no arc in the models.
allowed = $(shell $(PYTHON) -c 'import sys, tomllib; \
  print(" ".join(name for entry in tomllib.load(open(sys.argv[1], "rb")).get("allow", []) \
                 if entry["what"] == sys.argv[2] for name in entry["names"]))' $(SIGNOFF_CONFIG) $(1))

# Runs the check at both corners, with slow Liberty $(1), into folder $(2)
define views_run
	@mkdir -p $(2)
	@rm -f $(2)/views_check_*.rpt $(2)/views_check_*.status
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then lib=$(1); else lib=$(VIEWS_BASE)_fast.lib; fi; \
	  VIEWS_OUT=$(2) VIEWS_CORNER=$$corner VIEWS_LIB=$$lib VIEWS_LEF=$(VIEWS_BASE).lef \
	    VIEWS_NETLIST=$(VIEWS_BASE).v VIEWS_SDC=$(VIEWS_BASE)_func.sdc \
	    VIEWS_UNREAD="$(call allowed,unread_input)" VIEWS_CONSTANT="$(call allowed,constant_output)" \
	    $(PNR) scripts/views_check.tcl > $(2)/views_check_$$corner.log 2>&1; \
	  echo $$? > $(2)/views_check_$$corner.status; \
	done
endef

# Passes where both corners pass
views_passed = [ "$$(cat $(1)/views_check_slow.status)" = 0 ] && [ "$$(cat $(1)/views_check_fast.status)" = 0 ] \
  && grep -q "^VIEWS PASS slow" $(1)/views_check_slow.rpt && grep -q "^VIEWS PASS fast" $(1)/views_check_fast.rpt

views-check: $(VIEWS_FILES) views-trial
	$(PYTHON) scripts/sdc_clocks.py --source $(SDC_FUNC) --written $(VIEWS_BASE)_func.sdc
	$(PYTHON) scripts/sdc_clocks.py --source $(SDC_SHIFT) --written $(VIEWS_BASE)_shift.sdc
	$(call views_run,$(VIEWS_BASE)_slow.lib,$(HANDOFF_DIR))
	@for corner in slow fast; do \
	  cat $(HANDOFF_DIR)/views_check_$$corner.rpt 2>/dev/null || tail -20 $(HANDOFF_DIR)/views_check_$$corner.log; \
	done
	@$(call views_passed,$(HANDOFF_DIR)) || { echo "views-check: FAIL (logs in $(HANDOFF_DIR))"; exit 1; }

# The check must fail on a copy of the slow model whose setup arc of one
# input is removed, and for that reason alone. The clock comparison must
# fail on a copy of the function constraints with the clk period 1 ns
# longer.
views-check-fault: $(VIEWS_FILES) views-trial-fault
	@mkdir -p $(VIEWS_FAULT_DIR)
	awk '/^create_clock -name clk / && !done {for (i = 1; i < NF; i++) if ($$i == "-period") $$(i + 1) += 1.0; done = 1} {print}' \
	  $(SDC_FUNC) > $(VIEWS_FAULT_DIR)/clock_fault.sdc
	@! $(PYTHON) scripts/sdc_clocks.py --source $(VIEWS_FAULT_DIR)/clock_fault.sdc --written $(VIEWS_BASE)_func.sdc \
	  > $(VIEWS_FAULT_DIR)/clock_fault.log || { cat $(VIEWS_FAULT_DIR)/clock_fault.log; \
	  echo "views-check-fault: FAIL, the clock comparison passed with clk 1 ns longer"; exit 1; }
	@grep -q "^MISS sdc_clocks: clock clk: period" $(VIEWS_FAULT_DIR)/clock_fault.log \
	  || { cat $(VIEWS_FAULT_DIR)/clock_fault.log; echo "views-check-fault: FAIL, the clock comparison failed for another reason"; exit 1; }
	@if grep "^MISS" $(VIEWS_FAULT_DIR)/clock_fault.log | grep -qv "clock clk: period"; then \
	  echo "views-check-fault: FAIL, the clock comparison failed for another reason"; exit 1; \
	fi
	@echo "views-check-fault: the clock comparison fails with clk 1 ns longer, as it must"
	awk -v pin=$(VIEWS_FAULT_PIN) -v type=setup_rising -f tests/views/drop_arc.awk $(VIEWS_BASE)_slow.lib \
	  > $(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib
	@! cmp -s $(VIEWS_BASE)_slow.lib $(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib \
	  || { echo "views-check-fault: FAIL, no arc of $(VIEWS_FAULT_PIN) was removed"; exit 1; }
	$(call views_run,$(VIEWS_FAULT_DIR)/$(DESIGN)_slow.lib,$(VIEWS_FAULT_DIR))
	@if $(call views_passed,$(VIEWS_FAULT_DIR)); then \
	  echo "views-check-fault: FAIL, the check passed without the setup arc of $(VIEWS_FAULT_PIN)"; exit 1; \
	fi
	@grep "^MISS" $(VIEWS_FAULT_DIR)/views_check_*.rpt || { tail -20 $(VIEWS_FAULT_DIR)/views_check_*.log; \
	  echo "views-check-fault: FAIL, the check ended without a miss"; exit 1; }
	@if cat $(VIEWS_FAULT_DIR)/views_check_*.rpt | grep "^MISS" | grep -qvx "MISS corner slow: $(VIEWS_FAULT_PIN) has no setup arc (late)"; then \
	  echo "views-check-fault: FAIL, the check failed for another reason"; exit 1; \
	fi
	@echo "views-check-fault: PASS, the views check fails without the setup arc of $(VIEWS_FAULT_PIN)"

# ---------------------------------------------------------------------------
# Chip-level trial of the abstract
# ---------------------------------------------------------------------------

# A small top holds the macro and a monitor stand-in in the keep-out square,
# placed and routed with the abstract.
VIEW_LAYOUT     ?= $(BUILD)/pnr
TRIAL_DIR        = $(HANDOFF_DIR)/chip_trial
TRIAL_FAULT_DIR  = $(HANDOFF_DIR)/chip_trial_fault

# Runs the trial with abstract $(1) into folder $(2)
define trial_run
	@mkdir -p $(2)
	@rm -f $(2)/trial.rpt $(2)/trial.status
	@TRIAL_LEF=$(1) TRIAL_OUT=$(2) TRIAL_REPORT=$(2)/trial.rpt \
	  $(PNR) scripts/chip_trial.tcl > $(2)/trial.log 2>&1; echo $$? > $(2)/trial.status
endef

trial_passed = [ "$$(cat $(1)/trial.status)" = 0 ] && grep -q "^TRIAL PASS" $(1)/trial.rpt

views-trial: $(VIEWS_BASE).lef tests/cases/views/chip_trial.v scripts/chip_trial.tcl
	$(call trial_run,$(VIEWS_BASE).lef,$(TRIAL_DIR))
	@cat $(TRIAL_DIR)/trial.rpt 2>/dev/null || tail -20 $(TRIAL_DIR)/trial.log
	@$(call trial_passed,$(TRIAL_DIR)) || { echo "views-trial: FAIL (log in $(TRIAL_DIR))"; exit 1; }

# The trial must fail on release 1.0's abstract, obstructed over the whole
# outline, because the monitor overlaps the footprint; and on the abstract
# without its antenna figures, for that reason alone.
views-trial-fault: $(VIEWS_BASE).lef $(VIEW_LAYOUT)/final.odb tests/views/full_abstract.tcl
	@mkdir -p $(TRIAL_FAULT_DIR)/full $(TRIAL_FAULT_DIR)/bare
	VIEW_LAYOUT=$(VIEW_LAYOUT) ABSTRACT_LEF=$(TRIAL_FAULT_DIR)/full/$(DESIGN).lef \
	  $(PNR) tests/views/full_abstract.tcl > $(TRIAL_FAULT_DIR)/full/abstract.log 2>&1 \
	  || { tail -20 $(TRIAL_FAULT_DIR)/full/abstract.log; exit 1; }
	$(call trial_run,$(TRIAL_FAULT_DIR)/full/$(DESIGN).lef,$(TRIAL_FAULT_DIR)/full)
	@if $(call trial_passed,$(TRIAL_FAULT_DIR)/full); then \
	  echo "views-trial-fault: FAIL, the trial passed on the fully obstructed abstract"; exit 1; \
	fi
	@grep -q "^MISS placement: .* overlaps the macro's footprint" $(TRIAL_FAULT_DIR)/full/trial.rpt \
	  || { cat $(TRIAL_FAULT_DIR)/full/trial.rpt; echo "views-trial-fault: FAIL, no footprint overlap on the fully obstructed abstract"; exit 1; }
	grep -v "ANTENNA" $(VIEWS_BASE).lef > $(TRIAL_FAULT_DIR)/bare/$(DESIGN).lef
	@! cmp -s $(VIEWS_BASE).lef $(TRIAL_FAULT_DIR)/bare/$(DESIGN).lef \
	  || { echo "views-trial-fault: FAIL, the abstract has no antenna figure to remove"; exit 1; }
	$(call trial_run,$(TRIAL_FAULT_DIR)/bare/$(DESIGN).lef,$(TRIAL_FAULT_DIR)/bare)
	@if $(call trial_passed,$(TRIAL_FAULT_DIR)/bare); then \
	  echo "views-trial-fault: FAIL, the trial passed on the abstract without antenna figures"; exit 1; \
	fi
	@grep -q "^MISS" $(TRIAL_FAULT_DIR)/bare/trial.rpt \
	  || { tail -20 $(TRIAL_FAULT_DIR)/bare/trial.log; echo "views-trial-fault: FAIL, the trial ended without a miss"; exit 1; }
	@if grep "^MISS" $(TRIAL_FAULT_DIR)/bare/trial.rpt | grep -qv "^MISS pin .*: \(input\|output\) without ANTENNA\(GATE\|DIFF\)AREA"; then \
	  echo "views-trial-fault: FAIL, the trial failed for another reason on the abstract without antenna figures"; exit 1; \
	fi
	@echo "views-trial-fault: PASS, the trial fails on the fully obstructed abstract ($$(grep -c '^MISS' $(TRIAL_FAULT_DIR)/full/trial.rpt) misses)" \
	  "and on the abstract without antenna figures ($$(grep -c '^MISS' $(TRIAL_FAULT_DIR)/bare/trial.rpt) misses)"
