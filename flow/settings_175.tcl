# ===========================================================================
# settings_175.tcl : layout settings of the 175 MHz grade
# ===========================================================================

# Read after flow/settings.tcl, whose values stand unless set again here.

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------

set build_dir       build/g175/pnr
set netlist         build/g175/synth/pns_segmenter.synth.v
set sdc_func        constraints/pns_segmenter_175.func.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The grade keeps release 1.2's footprint: pins, SRAM places and the units'
# bands are read from its routed layout and release 1.0's floorplan. The
# grade's netlist is 1.3% larger, so the bands start up to 72.5% full.
set footprint_def       build/rev2_lp/pnr/final.def
set footprint_regions   build/pnr/1_floorplan.regions
set region_density      0.725
