# ===========================================================================
# pns_segmenter_rev2_lp.toml : sign-off configuration of release 1.2
# ===========================================================================

# Release 1.2 is revision 2 after a power recovery ECO on its routed
# layout: the same patched sources in build/rev2/src, tree cells resized in
# place. The deck set is chosen by the decks variable: release leaves the
# kit's extra DRC rules out, extra runs them (-D decks=extra, once, with
# its own --out).
name    = "pns_segmenter-rev2-lp"
include = ["signoff/pns_segmenter.limits.toml", "signoff/decks_$decks.toml"]
design  = "designs/pns_segmenter_rev2.json"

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
files    = ["build/rev2/src/tb/unit/clock_gate_tb.sv"]
plusargs = ["+seed=1"]

# The layout to judge: the final stage, or an earlier one with -D stage=NAME,
# from the flow's folder or a copy of it with -D layout=FOLDER
[vars]
layout = "build/rev2_lp/pnr"
stage  = "final"
decks  = "release"

[files]
synth = "build/rev2/synth/pns_segmenter.synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------

# Release 1.2 starts from revision 2's routed layout. Cells may change
# size, and no cell of revision 2 moves or goes.
[frozen]
start  = "build/rev2/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
layers = ["TopMetal1"]

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# Power on the sustained workload, and of the tree cells and clock gates
[[goal]]
figure = "power_mw"
max    = 72.0

[[goal]]
figure = "clock_power_mw"
max    = 18.0

# No cell moves, and only the listed nets are routed again: the ECO's
# three rounds list 4,126 nets
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4126

# Skew within revision 2's bound, and the clk arrival at the registers
# within 50 ps of revision 2's at slow and 25 ps at fast
[[goal]]
figure = "clock_skew_ns"
max    = 0.158

[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min    = 1.601
max    = 1.701

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min    = 0.716
max    = 0.766

# Slack floor for the chip's fill (specification, section 9.2)
[[goal]]
figure = "setup_slack_ns"
min    = 0.320

[[goal]]
figure = "hold_slack_ns"
min    = 0.035

# Reported with the run
[[goal]]
figure = "cells_added_removed_resized"
value  = "cells_added + cells_removed + cells_resized"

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
