# ===========================================================================
# tools.mk : commands of the team's synthesis and layout tools
# ===========================================================================

SYNTH   = gatesyn tools/synth.tcl
PNR     = laypnr -exit
SIM     = poppy sim
EQCHECK = eqcheck --config

# Simulator options: the top module, and cell models run without their
# timing (paths and checks)
SIM_TOP       = --top
SIM_NO_TIMING = -nospecify

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Arguments of tools/synth.tcl: output folder, threads, constraints, units
# kept as modules, then the RTL files.
$(BUILD)/synth/$(DESIGN).synth.v: $(BUILD)/synth/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_DIR) $(THREADS) $(SDC_FUNC) "$(UNITS)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------------------
# Synthesis of a patched copy
# ---------------------------------------------------------------------------

# The same script and arguments in another folder, for a copy of the
# sources. The make file that asks for FOLDER/$(DESIGN).synth.v sets
# COPY_UNITS and COPY_RTL_FILES on that netlist and gives FOLDER/synth.sha
# a rule.
%/$(DESIGN).synth.v: %/synth.sha
	@test -n "$(COPY_RTL_FILES)" || { echo "synthesis of $*: no COPY_RTL_FILES for $@"; exit 1; }
	@mkdir -p $*
	$(SYNTH) $* $(THREADS) $(SDC_FUNC) "$(COPY_UNITS)" $(COPY_RTL_FILES) > $*/synth.log 2>&1 \
	  || { tail -20 $*/synth.log; exit 1; }
	@grep -h "FLOW-040" $*/synth.log

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

# ---------------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ---------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/. Scan
# is held off, and the scan outputs leave both the reference and a copy of
# the netlist.
EQ_DIR     = $(shell realpath -m $(BUILD))/eqcheck
EQ_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQ_NETLIST = $(BUILD)/pnr/final.v
EQ_WALL   ?= 3600

# A copy of the design (an ECO) sets these to its own layout, sources and
# synthesis folder.
EQ_LAYOUT    = $(BUILD)/pnr/8_eco.odb
EQ_RTL_FILES = $(RTL_FILES)
EQ_SYNTH_DIR = $(SYNTH_DIR)

.PHONY: equivalence equivalence-copy-fault
equivalence: $(EQ_LAYOUT)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(EQ_SYNTH_DIR)/stages $(EQ_SYNTH_DIR)/hints $(EQ_DIR)/in/
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cd $(EQ_DIR) && $(PYTHON) $(CURDIR)/tools/eqcheck_job.py --netlist $(abspath $(EQ_NETLIST)) --copy in/net.v \
	  --reference in/ref.v --top $(DESIGN) --lib $(EQ_LIBS) --clock clk axil_clk --constant scan_en=0 \
	  --remove-port scan_out --hints in/stages in/hints --wall $(EQ_WALL) --threads $(THREADS) --job job.yaml \
	  --gate-cell sg13g2_slgcp_1
	cd $(EQ_DIR) && $(EQCHECK) job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  echo "eqcheck exit $$status on $(EQ_NETLIST)"; exit $$status

# The job must refuse a copy of a clock gate whose enable reaches another
# net than its original's.
EQ_FAULT_DIR = $(BUILD)/eqcheck_fault

equivalence-copy-fault: $(BUILD)/pnr/8_eco.odb
	@mkdir -p $(EQ_FAULT_DIR)
	perl -0pe 's/(sg13g2_slgcp_1 \S+_region\d+\s+\(\.GATE\()[^)]*\)/$${1}rst_n)/' $(EQ_NETLIST) > $(EQ_FAULT_DIR)/net.v
	@! cmp -s $(EQ_NETLIST) $(EQ_FAULT_DIR)/net.v || { echo "equivalence-copy-fault: no copy of a clock gate to damage"; exit 1; }
	@! $(PYTHON) tools/eqcheck_job.py --netlist $(EQ_FAULT_DIR)/net.v --copy $(EQ_FAULT_DIR)/net.copy.v \
	  --reference ref.v --top $(DESIGN) --lib $(EQ_LIBS) --clock clk axil_clk --remove-port scan_out \
	  --gate-cell sg13g2_slgcp_1 --job $(EQ_FAULT_DIR)/job.yaml > $(EQ_FAULT_DIR)/job.log 2>&1
	@grep -q "pin GATE reaches rst_n" $(EQ_FAULT_DIR)/job.log \
	  || { cat $(EQ_FAULT_DIR)/job.log; echo "equivalence-copy-fault: refused for another reason"; exit 1; }
	@echo "equivalence-copy-fault: the job refuses a clock gate copy with another enable, as it must"
