# ===========================================================================
# pns_segmenter_rev4.toml : sign-off configuration of release 2.2
# ===========================================================================

# Release 2.2 is revision 4 made on release 2.1's routed layout in metal
# alone, from the patched sources in build/rev4/src. The deck set is chosen
# by the decks variable, as for the grade.
name    = "pns_segmenter-rev4"
include = ["signoff/pns_segmenter_175.limits.toml", "signoff/decks_$decks.toml"]
design  = "designs/pns_segmenter_rev4.json"

# axil_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the slave's view of the core reset: asserted by rst_n, released through two axil_clk flops; it also holds the two ready flags' next state low, so a flag is the one register that can sample its assertion and has the rest of the axil_clk period to settle before the port gate or the slave reads it"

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
files    = ["build/rev4/src/tb/unit/clock_gate_tb.sv"]
plusargs = ["+seed=1"]

# The layout to judge: the final stage, or an earlier one with -D stage=NAME,
# from the flow's folder or a copy of it with -D layout=FOLDER
[vars]
layout = "build/rev4/pnr"
stage  = "final"
decks  = "release"

[files]
synth = "build/rev4/synth/pns_segmenter.synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------

# Release 2.2 starts from release 2.1's routed layout, which make rebuilds
# from the frozen files. Only the wiring layers change: every cell, fill
# and tie cell included, stays as placed and sized.
[frozen]
start  = "build/rev3/pnr/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# No cell added, removed, resized or moved, and exactly the nets that the
# ECO stage lists in changed_nets.txt rerouted
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 17
max    = 17

# Power on the sustained workload, and of the tree cells and clock gates
[[goal]]
figure = "power_mw"
max    = 80.0

[[goal]]
figure = "clock_power_mw"
max    = 18.5

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pns_segmenter_175.func.sdc"]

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
