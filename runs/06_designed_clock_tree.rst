.. ===========================================================================
.. 06_designed_clock_tree.rst : designed clk tree, channel mouth, sign-off
.. ===========================================================================

=================================
Run 06: Designed Clock Tree
=================================

1 Diagnosis of the stock tree
=============================

The tree of run 04 (signed off as run 05) was read with the tree's own
report, ``scripts/clock_tree_report.tcl`` on the routed database, which
walks ``clk`` from its pin through buffers, inverters and gates. It holds
4,623 cells for 10,574 clock pins (10,564 registers and the ten SRAMs),
every pin 23 to 27 cells below the port::

   sinks by depth:      23: 2619   24: 4839   25: 2599   26: 403   27: 114
   tree cells by depth:  1..9: 1 1 1 1 2 2 2 3 4   ...  22: 441  23: 1176  24: 1553
   tree cells driving a single load: 805

Three causes show in the report.

* The first ten levels hold one to six cells each. The tree builder's
  shortest distance between buffers is 40 rows (151 um), and its trunk
  branches in two, so reaching the far corners of a 2.1 mm die from the
  south-centre pin takes ten cells before the tree widens.
* The gates group registers across whole regions. The coefficient gate of
  the row transform reaches 1,084 registers over 740 um, and the two window
  gates 901 and 777 registers over 750 um, so each builds a subtree of its
  own below the gate: 12 levels for 1,084 registers, 4 for a FIFO entry's
  49.
* Equal arrival is then bought with depth above the gates. A FIFO entry's
  gate stands 20 cells below the port and the coefficient gate 13, and the
  805 cells that drive a single load are the chains that make up the
  difference. Insertion came to 2.86 ns at slow.

2 Design
========

``flow/clock_tree.tcl`` now builds both trees in place of the stock
command. Its structure and sizes are given in section 6.4 of the
specification: root, trunk, branch and tap cells of ``sg13g2_buf_16``, the
head (a clock gate, or a stand-in cell for ungated registers), a gate
buffer as the gate's only load, middles and leaves, so that every ``clk``
pin is eight cells below the port and three below its gate. Gates whose
registers span more than 300 um are cloned by region (221 gates become
451). The trunk nets carry double spacing on Metal4 and Metal5. The tree is
built with the widest cell of each choice, legalized and fixed, and each
region's sizes are then chosen from measured arrivals at the slow corner so
that every group meets one aim, with at most 0.2 ns of slew at a register.

Equivalence needed one step more. The checker took each copy's latch for a
register without a partner and gave no answer (mode replace, and also
settled, strict, ``cloned_gates: allow`` and ``clock_gates: as_enables``).
The equivalence job now checks that each copy's enable, test enable and
clock reach the original's nets through buffers and pairs of inverters,
replaces the copy by a buffer from the original's output, and refuses any
other copy (``make equivalence-copy-fault``). With that the routed netlist
is proved equal to the RTL.

3 Channel mouth
===============

The last global-route overflow sat at (475.2, 799.2) to (482.4, 806.4),
the router cell beside the pin edge of the third SRAM column, whose edge at
477.78 um left 2.6 um of SRAM in the 7.2 um cell: capacity 11 tracks,
usage 12. A wider channel (48 um in place of 40) left it in place. Each
column's pin edge now stands 0.7 um past a router cell boundary, and global
routing ends with no overflow.

4 Result
========

Sign-off figures are from the whole run on this layout (``signoff run
--record``), with three corners and both modes; flow figures are from the
routed design with the flow's extraction. Hold cells are counted by
``make clock-report``, each in the class of the worst early path through
it.

.. table:: Stock tree (runs 04 and 05) against the designed tree (run 06)

   ===========================================  =====================  ================
   Figure                                       Runs 04 and 05         Run 06
   ===========================================  =====================  ================
   Levels, port to register                     23 to 27               8
   Clock tree cells, ``clk``                    4,623                  2,627
   Clock gates                                  221                    451
   Insertion, slow / fast (ns), sign-off        2.855 / 1.193          1.648 / 0.740
   Skew, worst corner (ns), sign-off            0.273                  0.158
   Register arrival spread, slow / fast (ns)    0.253 / 0.104          0.146 / 0.064
   Port skew (ns), sign-off                     0.123                  0.081
   Clock slew at registers (ps), sign-off       61                     118
   Clock power (mW), sign-off                   17.7                   20.5
   Total power (mW), sign-off                   72.4                   75.2
   Hold cells, func: scan, SRAM, clocks, other  1,143 / 0 / 131 / 406  94 / 0 / 30 / 59
   Hold cells, shift: same classes              1,143 / 0 / 131 / 406  94 / 0 / 30 / 59
   Setup WNS / TNS (ns), sign-off               +0.238 / 0.00          +0.428 / 0.00
   Hold WNS (ns), sign-off, both modes          +0.104                 +0.092
   Loop slack (ns), sign-off parasitics         +0.410                 +0.689
   Global-route overflow (tracks)               2                      0
   Router DRC violations                        0                      0
   ===========================================  =====================  ================

The hold cells are the same set in both modes, since every one of them
sits on a path that both modes time; sign-off passes hold at the fast
corner in both. The loop figure of runs 04 and 05 is the loop check's on
the layout of run 05; the figure of +1.025 ns that run 04 gave covered only
``loop_variance`` to itself. The sign-off run passed all 29 checks.

5 Missed aims and not checked
=============================

Insertion at slow is 1.648 ns against the aim of 1.5 ns. The latest group
at its fastest cells sets the common arrival, and eight cells of at least
0.13 ns each at slow, with a 1.4 mm trunk net, leave no room below it.
Skew is 0.158 ns against the aim of 0.15 ns. Clock power rose by 2.8 mW,
since the tree is built of strong cells and 368 delay cells pad small
groups to the common arrival; no cell was traded back for power. The
checker's ``clock_gates`` and ``cloned_gates`` keys did not prove the
copies on their own, so the copies' equality rests on the job's own check of
their inputs.
