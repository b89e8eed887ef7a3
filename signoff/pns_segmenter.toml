# ===========================================================================
# pns_segmenter.toml : sign-off configuration of the segmenter macro
# ===========================================================================

include = "signoff/pns_segmenter.limits.toml"
design  = "design.json"

# axil_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/pns_segmenter.synth.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pns_segmenter.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pns_segmenter.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
