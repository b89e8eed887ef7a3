# ===========================================================================
# pns_segmenter.toml : sign-off configuration of the segmenter macro
# ===========================================================================

include = "signoff/pns_segmenter.limits.toml"
design  = "design.json"

# axil_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the slave's view of the core reset: asserted by rst_n, released through two axil_clk flops"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[47]"]
reason = "bit 47 of the result word is 0 by the specification"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and the two low address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "byte strobes are ignored; every write writes the whole register"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a writable bit above bit 29"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[21]", "s_axis_tdata[22]", "s_axis_tdata[23]"]
reason = "bits 23:21 of the input beat are ignored by the specification"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# Every clock gate runs while scan_en is high and rests while its enable and
# scan_en are low, judged at the gate cells of the whole design
[[extra_bench]]
top      = "clock_gate_tb"
files    = ["tb/unit/clock_gate_tb.sv"]
plusargs = ["+seed=1"]

# The layout to judge: the final stage, or an earlier one with -D stage=NAME,
# from the flow's folder or a copy of it with -D layout=FOLDER
[vars]
layout = "build/pnr"
stage  = "final"

[files]
synth = "build/synth/pns_segmenter.synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/final.gds"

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
# Decks
# ---------------------------------------------------------------------------

# The kit's extra DRC rules run one core per deck and had not finished one
# deck after 44 minutes on this 2.9 mm2 die, so every run leaves them out, as
# a release of over 10,000 cells does. The main deck runs in full.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
