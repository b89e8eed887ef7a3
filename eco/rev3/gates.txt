# ===========================================================================
# gates.txt : revision 3 logic on release 2.0's spare cells
# ===========================================================================

# Existing nets of release 2.0's routed netlist that the change reads, by
# the name that synthesis gave them or by a pin on them. The map may take
# another net that carries the same signal through buffers, where one of
# its pins lies nearer to the spare that reads it.
tap  status_0_read  u_control_regs/_137_              # STATUS read and bit 0, into own_rdata[0]
# The ID read decode _145_ comes from a NOR2_1 whose only load is a buffer
# beside it, far from own_rdata; a tap there hung about 70 fF on it and
# cost every ID bit's read path 0.92 ns at slow. Its buffered copy beside
# the ID bits' registers is tapped instead.
tap  id_read        pin:u_control_regs/load_slew42598/X  # ID read, into the ID bits of own_rdata
tap  status_read    u_control_regs/_136_              # STATUS read
tap  status_write   u_control_regs/_148_              # STATUS write
tap  write_bit_5    pin:u_control_regs/cfg_wdata[5]$_DFFE_PP_/Q
tap  undelivered    u_defect_count/_008_              # NAND of delivery_valid and _ready
tap  defect         u_defect_count/delivery_defect    # defect flag of the delivery
tap  core_reset     pin:u_control_regs/status_sticky[4]$_DFF_PN0_/RESET_B

# New logic, each gate on a spare of its kind, which the gates and the flop
# take in the order below, the clear path first. The MUX2 spare serves as
# OR2 (S and A0 the inputs, A1 on the group's high net), as AND2 (S and A1
# the inputs, A0 on the group's low net) and as itself (S, A0, A1).
flop  defect_seen    defect_seen_d  core_reset  u_control_regs/status_sticky[5]$_DFF_PN0_
gate  defect_seen_d  mux2   clear_n        set            seen_or_set
gate  clear_n        nand2  status_write   write_bit_5
gate  seen_or_set    or2    defect_seen    set
gate  set            nor2   undelivered    defect_n
gate  defect_n       inv    defect
gate  read_bit_5     and2   status_read    defect_seen
# A STATUS read and an ID read never come together, so an XOR2 gives their
# OR; the map's simulation of the cone confirms it for every input.
gate  id_bit_0       xor2   status_0_read  id_read

# DEFECT_SEEN is on a spare scan flop above, whose data input and reset
# are rewired while its clock and scan connections stay. A clear
# (clear_n low) keeps only a defect delivered in its own cycle.

# Data inputs of existing registers moved to the new logic
sink  u_control_regs/own_rdata[0]$_DFF_PN0_  D  id_bit_0
sink  u_control_regs/own_rdata[5]$_DFF_PN0_  D  read_bit_5
