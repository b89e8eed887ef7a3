# ===========================================================================
# checks.mk : reset check in four states and scan shift run
# ===========================================================================

# Included by the top Makefile, or run alone: make -f tests/checks.mk TARGET

DESIGN  ?= pns_segmenter
BUILD   ?= build
PYTHON  ?= python3

ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif

KIT_REF        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS    = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS    = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_RTL      = rtl/pns_pkg.sv $(filter-out rtl/pns_pkg.sv,$(sort $(wildcard rtl/*.sv)))

CHECKS_DIR     = $(BUILD)/checks
SCAN_DIR       = $(BUILD)/scan

.PHONY: checks xcheck xcheck-fault scan-sim scan-sim-fault

checks: xcheck xcheck-fault scan-sim scan-sim-fault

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

# ---------------------------------------------------------------------------
# Scan shift run
# ---------------------------------------------------------------------------

# The latest layout after scan stitching, written out as a netlist
SCAN_DEF       ?= $(lastword $(BUILD)/pnr/4_place.def $(sort $(wildcard $(BUILD)/pnr/[4-9]_*.def)))
SCAN_NETLIST   ?= $(SCAN_DIR)/stitched.v
SCAN_SOURCES    = +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) tests/scan/scan_shift_tb.sv
SCAN_CUT_CHAIN  = 5

$(SCAN_DIR)/stitched.v: $(SCAN_DEF)
	@mkdir -p $(@D)
	@SCAN_DEF=$< SCAN_NETLIST=$@ $(PNR) tests/scan/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }

# Trace the chains, shift through all of them at once, then judge each
define scan_shift
	@mkdir -p $(2)
	@$(PYTHON) tests/scan/scan_chains.py trace $(1) --out $(2)
	@-$(SIM) $(SIM_NO_TIMING) $(SCAN_SOURCES) $(1) $(SIM_TOP) scan_shift_tb -f $(2)/chains.f \
	  > $(2)/shift.log 2>&1
	@$(PYTHON) tests/scan/scan_chains.py report --out $(2) > $(2)/report.txt; status=$$?; \
	  cat $(2)/report.txt; exit $$status
endef

scan-sim: $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))

# The run must fail on a copy of the netlist with one chain cut
scan-sim-fault: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/fault
	@$(PYTHON) tests/scan/scan_chains.py cut $(SCAN_NETLIST) --chain $(SCAN_CUT_CHAIN) \
	  --out $(SCAN_DIR)/fault/cut_chain.v
	@if $(MAKE) -s -f tests/checks.mk scan-sim SCAN_NETLIST=$(SCAN_DIR)/fault/cut_chain.v \
	    SCAN_DIR=$(SCAN_DIR)/fault > $(SCAN_DIR)/fault/scan-sim.out 2>&1; then \
	  cat $(SCAN_DIR)/fault/scan-sim.out; \
	  echo "scan-sim-fault: FAIL, the run passed with chain $(SCAN_CUT_CHAIN) cut"; exit 1; \
	fi
	@grep "^SHIFT chain $(SCAN_CUT_CHAIN) " $(SCAN_DIR)/fault/shift.log
	@grep -q "^SHIFT chain $(SCAN_CUT_CHAIN) FAIL" $(SCAN_DIR)/fault/shift.log \
	  || { echo "scan-sim-fault: FAIL, the simulation did not fail on chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@echo "scan-sim-fault: PASS, the shift run fails with chain $(SCAN_CUT_CHAIN) cut"
