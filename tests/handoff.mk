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

.PHONY: loop-check loop-check-fault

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
