# ===========================================================================
# checks.mk : reset check in four states
# ===========================================================================

# Serves included by the top Makefile, or alone as make -f tests/checks.mk TARGET

DESIGN  ?= pns_segmenter
BUILD   ?= build
PYTHON  ?= python3

ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif

KIT_REF        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS    = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_RTL      = rtl/pns_pkg.sv $(filter-out rtl/pns_pkg.sv,$(sort $(wildcard rtl/*.sv)))

CHECKS_DIR     = $(BUILD)/checks

.PHONY: checks xcheck xcheck-fault

checks: xcheck xcheck-fault

# ---------------------------------------------------------------------------
# Reset check in four states
# ---------------------------------------------------------------------------

XCHECK_LOG     = $(CHECKS_DIR)/xcheck.log
XCHECK_SOURCES = -Irtl +define+FUNCTIONAL $(CHECK_RTL) tb/models/sg13g2_slgcp_1.sv $(SRAM_MODELS) \
                 tb/reset_xcheck_tb.sv

xcheck:
	@mkdir -p $(CHECKS_DIR)
	@$(SIM) $(XCHECK_SOURCES) $(SIM_TOP) reset_xcheck_tb > $(XCHECK_LOG) 2>&1; status=$$?; \
	  grep -E "^(xcheck:|XCHECK)" $(XCHECK_LOG); \
	  if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(XCHECK_LOG); then \
	    echo "xcheck: FAIL (simulator exit $$status, log in $(XCHECK_LOG))"; exit 1; \
	  fi

# The check must fail on a copy of the repository whose RTL lost a reset
XCHECK_FAULT_DIR   = $(CHECKS_DIR)/fault_no_reset
XCHECK_FAULT_PATCH = tests/faults/xcheck_no_reset.patch

xcheck-fault:
	@rm -rf $(XCHECK_FAULT_DIR)
	@mkdir -p $(XCHECK_FAULT_DIR)
	@git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(XCHECK_FAULT_DIR)
	@patch -s -p1 -d $(XCHECK_FAULT_DIR) < $(XCHECK_FAULT_PATCH)
	@if $(MAKE) -s -C $(XCHECK_FAULT_DIR) -f tests/checks.mk xcheck BUILD=build \
	    > $(XCHECK_FAULT_DIR)/xcheck.out 2>&1; then \
	  cat $(XCHECK_FAULT_DIR)/xcheck.out; \
	  echo "xcheck-fault: FAIL, xcheck passed with $(XCHECK_FAULT_PATCH) applied"; exit 1; \
	fi
	@grep "^XCHECK FAIL" $(XCHECK_FAULT_DIR)/xcheck.out | head -3
	@grep -q "^XCHECK FAIL: s_axis_tready unknown" $(XCHECK_FAULT_DIR)/xcheck.out \
	  || { echo "xcheck-fault: FAIL, xcheck failed for another reason"; exit 1; }
	@echo "xcheck-fault: PASS, xcheck fails with $(XCHECK_FAULT_PATCH) applied"
