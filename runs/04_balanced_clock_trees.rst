.. ===========================================================================
.. 04_balanced_clock_trees.rst : slave tree balanced, margins for sign-off
.. ===========================================================================

======================================
Run 04: Balanced Trees, Load Margins
======================================

1 Causes
========

Run 03 left three faults. The ``axil_clk`` tree arrived 2.2 ns before
``clk`` at the registers between the two domains, so hold repair padded the
slave's data into ``clk`` registers with delay cells, and one of those
chains made a setup path miss by 5 ps at sign-off. The tree builder
balances each tree alone, and its option to let one tree wait for another
changed nothing here. An SRAM output missed its load limit at sign-off by
1.1 fF, because sign-off extracts the slow corner with 12% more
capacitance than the flow's nominal rules. The global router ended early
with overflow against its cut capacity.

2 Fixes
=======

The clock tree stage now adds cells at the root of the ``axil_clk`` tree,
delay cells while they fit and then buffers, until the mean arrival at the
slave's registers meets the mean of ``clk`` at the slow corner. Eight cells
were added::

   balance: clk 2.821 ns, axil_clk 0.611 ns before balancing
   balance: axil_clk 2.860 ns after balancing

Load and slew repair on global routes keeps 15% of each limit in hand. The
global router gets 100 congestion rounds, which also stops it from ending
early, and light layer cuts (0.10 on Metal2 and Metal3, none above).

3 Result
========

Timing is from the flow's extraction at nominal capacitance, 5% OCV, both
corners. The table below compares the routed design with run 03.

.. table:: Routed figures before and after

   ====================================  ===============  ===============
   Figure                                Run 03           Run 04
   ====================================  ===============  ===============
   Setup WNS, slow / fast (ns)           +0.054 / +1.781  +0.111 / +1.825
   Hold WNS, slow / fast (ns)            +0.168 / +0.070  +0.268 / +0.085
   TNS setup and hold (ns)               0.00             0.00
   Hold cells                            1,781            1,680
   ``axil_clk`` mean, slow / fast (ns)   0.598 / 0.260    2.890 / 1.246
   ``clk`` at slave data, slow / fast    2.814 / 1.194    2.799 / 1.189
   ``clk`` skew, slow / fast (ns)        0.244 / 0.103    0.253 / 0.104
   Clock slew at registers (ns)          0.097            0.098
   Global route overflow (tracks)        186              2
   Router DRC violations                 0                0
   Antenna violations                    0                0
   Cell area (um2)                       1,855,629        1,860,147
   Utilization                           66%              66%
   Loop slack, slow (ns)                 +0.801           +1.025
   ====================================  ===============  ===============

Skew is the spread of the midpoint between early and late arrival over all
register pins of the clock, SRAMs and clock gates left out. The slave tree
now lies 0.09 ns after ``clk`` at the slow corner and 0.06 ns at the fast
one. The loop runs from ``u_noise_tracker/loop_variance[3]`` to
``loop_variance[22]``.

``make check-route`` passes all eight checks, and ``make equivalence`` proves
the routed netlist equal to the RTL with ``scan_en`` held at 0.

Sign-off's own extraction and timing (``--only slack,electrical``) passed
both groups on this layout. The table below gives its worst slacks in the
function mode.

.. table:: Sign-off slack, function mode, run 04

   ==================  ==========  =========
   Corner              Setup (ns)  Hold (ns)
   ==================  ==========  =========
   slow (1.08 V)       +0.239      +0.317
   typical (1.20 V)    +1.430      +0.191
   fast (1.32 V)       +1.956      +0.104
   ==================  ==========  =========

The SRAM output that failed in run 03 now drives 60.2 fF of its 64 fF.

The ECO stage read sign-off's parasitics of both corners, found nothing
missing (setup +0.046 ns by the flow's timer) and left the database as it
was. Its repair path was run once on a copy, with the trigger raised to
0.3 ns of setup: it repaired 40 ends, rerouted the touched nets in 28 s with
no router violation and no antenna fault, and ended at +0.299 ns of setup.

4 Not checked
=============

The two tracks of overflow sit at the mouth of the channel between the
third and fourth SRAM columns near (504, 994). Both edges have free tracks
and detailed routing is clean there, but the router's estimate is not
zero. A placement blockage of 40% density beside the top SRAM of that
column moved the crowding 150 um south (5 tracks), and that layout routed
with -0.816 ns of setup in the line buffers, so it was not kept. DRC and LVS of this layout were
left to the full sign-off run.
