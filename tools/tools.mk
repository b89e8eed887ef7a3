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

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
