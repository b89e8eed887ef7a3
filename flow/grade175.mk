# ===========================================================================
# grade175.mk : the 175 MHz grade of revision 2
# ===========================================================================

# The grade is revision 2's patched copy built by the release's stages in a
# folder of its own, with its own constraints and with its settings read
# after the release's. Each target runs the release's rule of that name
# there.
G175_DIR       = $(BUILD)/g175
G175_PNR_DIR   = $(G175_DIR)/pnr
G175_SDC_FUNC  = constraints/$(DESIGN)_175.func.sdc
G175_SETTINGS  = flow/settings_175.tcl
G175_CONFIG    = signoff/$(DESIGN)_175.toml
G175_NAME      = $(DESIGN)-175

G175_MAKE = $(MAKE) BUILD=$(G175_DIR) SDC_FUNC=$(G175_SDC_FUNC) SETTINGS="$(SETTINGS) $(G175_SETTINGS)" \
            FLOW_SETTINGS=$(G175_SETTINGS) RTL_FILES="$(REV2_RTL_FILES)" UNITS="$(REV2_UNITS)" \
            SIGNOFF_CONFIG=$(G175_CONFIG)

.PHONY: g175-synth g175-place g175-cts g175-route g175-gds g175-check-floorplan g175-early

g175-synth: $(REV2_DIR)/src.done
	$(G175_MAKE) synth

g175-place g175-cts g175-route g175-gds: g175-%: g175-synth
	$(G175_MAKE) $*

g175-check-floorplan g175-early: g175-%: g175-synth
	$(G175_MAKE) $*
