# ===========================================================================
# gates.txt : revision 4 logic on release 2.1's spare cells
# ===========================================================================

# Existing nets of release 2.1's routed netlist that the change reads, by
# the name that synthesis gave them or by a pin on them
tap  write_ready    u_axil_slave/write_ready
tap  read_ready     u_axil_slave/read_ready
tap  axil_reset     u_axil_slave/_209_                  # AXI4-Lite reset view, low from axil_rst_n's assertion
tap  core_view      u_axil_slave/_210_                  # core reset view, low from rst_n's assertion
tap  clear_n        pin:u_axil_slave/rebuffer44914/Y    # synchronous clear of the request flops, low to clear
# Tie cells beside the ready flags, whose flops have no reset
tap  tie_west       pin:u_axil_slave/u_core_running.stage1_n$_DFF_P_/RESET_B
tap  tie_east       pin:u_axil_slave/request_write$_DFFE_PP_/RESET_B

# New logic, each gate on a spare of its kind, in the order below: the
# port paths first, because they carry the AXI4-Lite output budget
gate  write_port     and2   write_ready    axil_reset
gate  read_port_n    nand2  read_ready     axil_reset
gate  read_port      inv    read_port_n
gate  flag_clear     nand2  clear_n        core_view

# AWREADY, WREADY and ARREADY move from the port flops to the ready flags.
# The port flops keep their clock, data and scan connections and drive the
# scan chain alone.
sink  output37457                                A        write_port
sink  _3129_                                     A        write_port
sink  output37456                                A        read_port

# The ready flags' clear also holds them low while the core reset's view
# is low, so no ready rises once rst_n is asserted.
sink  u_axil_slave/_556_                         A        flag_clear
sink  u_axil_slave/_576_                         A        flag_clear

# The flags and request_valid lose the core reset's asynchronous clear
sink  u_axil_slave/write_ready$_DFF_PP0_         RESET_B  tie_west
sink  u_axil_slave/read_ready$_DFF_PP0_          RESET_B  tie_west
sink  u_axil_slave/request_valid$_DFFE_PP0P_     RESET_B  tie_east
