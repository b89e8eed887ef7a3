.. ===========================================================================
.. 03_first_route.rst : first clock trees, routes and GDS at full size
.. ===========================================================================

=============================
Run 03: First Route to GDS
=============================

1 Flow
======

The placed design of run 02 went through the new stages: clock trees
(``flow/cts.tcl``), global route with repair and antenna diodes
(``flow/global_route.tcl``), detailed route and fill (``flow/detail_route.tcl``),
the routed repair stage (``flow/eco.tcl``, which found nothing to repair) and
the GDS merge (``scripts/merge_gds.py``). Timing after the clock tree is at
both corners, slow (1.08 V, 125 C) and fast (1.32 V, -40 C), with 5% OCV and
the constraints read again once the trees stand. Routed figures use the
flow's own extraction at nominal capacitance.

2 Clock trees
=============

Both trees were built with leaf clusters of 8 sinks and a skew limit of
0.15 ns. The tree of ``clk`` reaches 10,574 register pins over 23 to 27
levels (4,623 buffers), because every gated branch is balanced against the
longest one across the die. ``axil_clk`` got a tree of 20 buffers in 5
levels under the slave.

The table below gives the clock arrival at the register pins after routing,
as the midpoint between early and late arrival.

.. table:: Clock arrival after routing, run 03

   ===========================  ======  =========  =========  =========  =========
   Clock                        Corner  Min (ns)   Max (ns)   Mean (ns)  Skew (ns)
   ===========================  ======  =========  =========  =========  =========
   ``clk``                      slow    2.656      2.900      2.774      0.244
   ``clk``                      fast    1.133      1.236      1.185      0.103
   ``axil_clk``                 slow    0.596      0.600      0.598      0.005
   ``axil_clk``                 fast    0.259      0.261      0.260      0.002
   ``clk`` fed from the slave   slow    2.734      2.872      2.814      0.137
   ===========================  ======  =========  =========  =========  =========

The slave tree was 2.2 ns earlier than ``clk`` at the 44 registers of
``clk`` that the slave feeds. Hold repair padded those paths, 1,781 hold
cells in all, which run 04 traces back to this gap.

3 Global route
==============

With the layer cuts that are usual for IHP at size (0.65 on Metal2, 0.50 on
Metal3, 0.15 above) the router ended early with 192 tracks of overflow, all
vertical and in the pin channel between the third and fourth SRAM columns::

   Metal2          172336         78613           45.62%             0 /  4 / 129
   Metal4          433718        171125           39.46%             0 /  2 / 63
   [INFO GRT-9011] Tightest area (489.6, 993.6) (518.4, 1022.4) um: 108% ...
   [INFO GRT-9010] 191 gcell edges exceed the adjusted capacity by 230 tracks; all have free tracks.

The overflow is counted against the cut capacity, and every edge had free
tracks. Detailed routing here takes about 15 s, so the cuts that save router
time at size buy nothing. Lighter cuts were tried on the same database.

.. table:: Global route overflow by layer cut

   =========================================  ===================
   Cuts on Metal2, Metal3, Metal4, Metal5     Overflow (tracks)
   =========================================  ===================
   0.65, 0.50, 0.15, 0.15                     230
   0.50, 0.40, 0.10, 0.10                     50
   0.30, 0.30, 0.05, 0.05                     10
   0.10, 0.10, 0.00, 0.00                     1
   =========================================  ===================

Each pin channel held 1,000 to 1,550 cells of the memory region. A
placement blockage of 25% density over the four channels was tried next. It
pushed those cells into the transform region and raised the overflow to 87
tracks around (720, 864), so it was taken out again.

4 Routed result
===============

Detailed routing ended with no violation. The router repaired 97 antenna
violations during the route with jumpers and diodes (19 diodes in the
netlist), and
``check_antennas`` then found none. The table below gives the routed figures.

.. table:: Routed figures, run 03

   ==============================  ==============
   Figure                          Value
   ==============================  ==============
   Setup WNS, slow / fast (ns)     +0.054 / +1.781
   Hold WNS, slow / fast (ns)      +0.168 / +0.070
   TNS setup and hold (ns)         0.00
   Router DRC violations           0
   Antenna violations              0
   Cell area (um2)                 1,855,629
   Utilization                     66%
   Loop slack, slow (ns)           +0.801
   ==============================  ==============

5 Sign-off of this layout
=========================

A full sign-off run of this layout failed two checks. One setup path missed
by 5 ps at the slow corner, from ``u_control_regs/cfg_wdata[24]`` back to
itself through four ``sg13g2_dlygate4sd3_1`` hold cells (2.6 ns) that hold
repair had put on the write data from the slave. One SRAM output
(``reference_line[3]`` ``A_DOUT[0]``) drove 65.14 fF against its 64 fF limit,
since sign-off extracts the slow corner with 12% more capacitance than the
flow's nominal rules. Run 04 mends both.

6 Not checked
=============

DRC and LVS on the merged GDS were left to the full sign-off run. The
overflow of 1 to 2 tracks at the channel mouth was not cleared.
