# ===========================================================================
# write_netlist.tcl : Verilog netlist of a stitched layout
# ===========================================================================

# Called with SCAN_DEF and SCAN_NETLIST in the environment

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(SCAN_DEF)

write_verilog $::env(SCAN_NETLIST)
