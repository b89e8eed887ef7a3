# ===========================================================================
# pns_segmenter_rev2.toml : sign-off configuration of revision 2
# ===========================================================================

# Revision 2 is an ECO on release 1.0's routed layout, built from the
# patched copy of the sources in build/rev2/src.
name    = "pns_segmenter-rev2"
include = "signoff/pns_segmenter.limits.toml"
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
layout = "build/rev2/pnr"
stage  = "final"

[files]
synth = "build/rev2/synth/pns_segmenter.synth.v"
def   = "$layout/$stage.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------

# Revision 2 starts from release 1.0's routed layout, which make rebuilds
# from the frozen files. The logic changes by design, so it is not kept.
# Except:
# - u_control_regs/_*_ as listed: the old fan-in cones of the response
#   register and of its own read word, swept once nothing reads them
# - u_defect_count/*: the new unit's flops and clock gates, which are new
#   sinks of the clock tree
# - rev2_clk_*: the new unit's gate buffers, middles, leaves and tap
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
reason = "swept cone cells, and the new unit's flops, gates and clock cells"
except = [
  "u_control_regs/_226_", "u_control_regs/_227_", "u_control_regs/_228_", "u_control_regs/_229_", "u_control_regs/_230_", "u_control_regs/_231_",
  "u_control_regs/_232_", "u_control_regs/_233_", "u_control_regs/_234_", "u_control_regs/_235_", "u_control_regs/_236_", "u_control_regs/_237_",
  "u_control_regs/_238_", "u_control_regs/_239_", "u_control_regs/_240_", "u_control_regs/_241_", "u_control_regs/_242_", "u_control_regs/_243_",
  "u_control_regs/_244_", "u_control_regs/_245_", "u_control_regs/_246_", "u_control_regs/_247_", "u_control_regs/_248_", "u_control_regs/_249_",
  "u_control_regs/_250_", "u_control_regs/_251_", "u_control_regs/_252_", "u_control_regs/_253_", "u_control_regs/_254_", "u_control_regs/_255_",
  "u_control_regs/_256_", "u_control_regs/_257_", "u_control_regs/_288_", "u_control_regs/_290_", "u_control_regs/_296_", "u_control_regs/_297_",
  "u_control_regs/_298_", "u_control_regs/_299_", "u_control_regs/_300_", "u_control_regs/_301_", "u_control_regs/_302_", "u_control_regs/_303_",
  "u_control_regs/_304_", "u_control_regs/_305_", "u_control_regs/_306_", "u_control_regs/_307_", "u_control_regs/_308_", "u_control_regs/_309_",
  "u_control_regs/_310_", "u_control_regs/_311_", "u_control_regs/_312_", "u_control_regs/_313_", "u_control_regs/_314_", "u_control_regs/_315_",
  "u_control_regs/_316_", "u_control_regs/_317_", "u_control_regs/_318_", "u_control_regs/_319_", "u_control_regs/_320_", "u_control_regs/_321_",
  "u_control_regs/_322_", "u_control_regs/_323_", "u_control_regs/_324_", "u_control_regs/_325_", "u_control_regs/_326_", "u_control_regs/_327_",
  "u_control_regs/_328_", "u_control_regs/_329_", "u_control_regs/_330_", "u_control_regs/_331_", "u_control_regs/_332_", "u_control_regs/_333_",
  "u_control_regs/_334_", "u_control_regs/_335_", "u_control_regs/_336_", "u_control_regs/_337_", "u_control_regs/_338_", "u_control_regs/_339_",
  "u_control_regs/_340_", "u_control_regs/_341_", "u_control_regs/_342_", "u_control_regs/_343_", "u_control_regs/_344_", "u_control_regs/_345_",
  "u_control_regs/_346_", "u_control_regs/_347_", "u_control_regs/_348_", "u_control_regs/_349_", "u_control_regs/_350_", "u_control_regs/_351_",
  "u_control_regs/_352_", "u_control_regs/_353_", "u_control_regs/_354_", "u_control_regs/_361_", "u_control_regs/_364_", "u_control_regs/_366_",
  "u_control_regs/_434_", "u_control_regs/_435_", "u_control_regs/_443_", "u_control_regs/_444_", "u_control_regs/load_slew41044", "u_control_regs/load_slew41045",
  "u_control_regs/rebuffer46288", "u_control_regs/rebuffer46289", "u_control_regs/rebuffer46290", "u_control_regs/rebuffer46342", "u_control_regs/rebuffer46343", "u_control_regs/rebuffer46344",
  "u_control_regs/rebuffer46345",
  "u_defect_count/*",
  "rev2_clk_*",
]

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# No cell of the release moves, only the nets whose pins changed are
# routed (the 785 nets that the ECO stage lists in changed_nets.txt), and
# the clk skew stays within release 1.0's.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 785

[[goal]]
figure = "clock_skew_ns"
max    = 0.158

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
