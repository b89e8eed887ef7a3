.. ===========================================================================
.. 13_grade_175.rst : the 175 MHz grade, from synthesis to sign-off
.. ===========================================================================

=====================================
Run 13: The 175 MHz Grade (Build)
=====================================

1 Change
========

Run 12 timed release 1.2's routed layout against the grade's constraints
and found setup short by 0.180 ns plain and 0.463 ns with fill, with the
defect count increment, ``m_axis_tready`` to the output FIFO's clock-gate
enables and the configuration read into ``cfg_rdata`` the worst classes,
and the class-noise loop positive from any start (+0.251 and +0.156 ns on
sign-off's Liberty). The grade is therefore revision 2's patched copy
synthesized again at 5.714 ns and laid out by release 1.0's stages with
the grade's settings (``flow/settings_175.tcl``, specification, section
10), in release 1.2's footprint and with spare cells. This record keeps
the runs that decided the loop region, the tree and the routed
database's repair, failed ones included, in the order they ran. All of
them ran in a development build; every figure names the folder or
sign-off output that gave it. Slacks are at slow with 5% OCV unless
named; the flow's figures use its own extraction, sign-off's its own.

2 Attempt (a): the loop region
==============================

The first attempt of the loop plan is synthesis at the new period with
the loop register, its pre-read stage and the variance file placed as one
region. Commit 1579180 gave the floorplan the option: a square at (1800,
420) holding the cells of ``u_noise_tracker/*variance*`` and
``u_noise_tracker/pre_*`` (758 registers, 4,249 cells) at a density of
65%. Two layouts ran side by side from the same netlist and settings, one
with the region (A) and one without (B), with the tree stage of that time:

.. table:: Loop region, loop check of each stage (flow's reports, ns)

   ================  =============  ================  ====================
   Stage             A, region 65%  B, no region      Setup, A and B
   ================  =============  ================  ====================
   Placement         +0.234         +0.599            \-
   Clock tree        +0.328         +0.457            +0.182, +0.193
   Global route      +0.343         +0.598            +0.178, +0.172
   Detailed route    +0.284         +0.491            +0.071, -0.384
   ================  =============  ================  ====================

The region keeps the loop's cells together, but the placer does that
unaided, since the loop's nets pull them into one cluster
(``runs/layout_175.png`` shows the registers), and a fixed square costs
the paths into and out of it: the loop lost 0.21 ns at detailed route and
0.37 ns at placement. A square at 40% lost 0.31 ns at placement
(+0.289 ns). B's setup miss at detailed route lay outside the loop and was
repaired on the routed database (section 4). Commit 91a5433 dropped the
region. The
loop closed at attempt (a) without it, plain and with fill (section 5),
so attempts (b) and (c) were not run.

3 The clock tree
================

Release 1.0's tree on the grade gave 24.3 mW of tree and gate power at
sign-off (``build/signoff/g175_full1``, a whole run of the first complete
layout: 29 checks passed, the power goals and the record failed) and
84.8 mW in all, against goals of 18.5 and 80.0 mW. The grade's tree
(specification, section 10.3) ran in development states of the tree stage
before commit ba40c1e, on the grade's placed design, each to detailed
route; the runs below differ only in the settings named. The skew is the
spread of the ``clk`` registers' arrivals at slow in the flow's
extraction, and with fill on a copy with 10% more capacitance; power is
the tree cells' and gates' at typical on the flow's extraction.

.. table:: Tree runs (flow's reports and the tree's own analysis)

   ====  ================================  =============  =============  =========  =======  ========  ========
   Run   Settings                          Skew, tree,    Skew, route,   Insertion  Slew     Setup,    Power
                                           plain / fill   plain / fill   (ns)       (ns)     route     (mW)
   ====  ================================  =============  =============  =========  =======  ========  ========
   r1    fill balance, first state         0.178 / \-     0.263 / \-     1.602      0.185    +0.090    \-
   r3a   later state, leaves by load       0.164 / 0.165  0.260 / 0.275  1.499      0.172    -0.087    17.97
   r3b   r3a, 64 registers a gate copy     0.127 / 0.133  0.187 / 0.196  1.469      0.173    -0.291    18.52
   r4a   r3b, balanced on routed nets      0.161 / 0.160  0.183 / 0.198  1.479      0.175    +0.099    18.82
   r4b   r3a, 96 a copy, 15 ps tolerance   0.179 / 0.187  0.169 / 0.169  1.501      0.173    +0.055    16.99
   r5a   r4b, balanced on routed nets      0.182 / 0.193  0.215 / 0.228  1.501      0.187    +0.074    17.10
   ====  ================================  =============  =============  =========  =======  ========  ========

Every run has eight levels from the pin to the registers. Smaller gate
copies (r3b) narrowed the tree's spread but cost power and setup; the
balance on routed nets (r4a, r5a) moved little. r4b kept the lowest power
and the narrowest routed spread and became the grade's settings in commit
ba40c1e. No run reached the skew aim of 0.145 ns at detailed route, and
every run's insertion stayed above 1.5 ns: the spread comes from groups
whose leaves share a middle and from the wire added in routing, which
the tree, built on estimates, cannot see.

4 Repair of the routed database
===============================

The ECO stage (``flow/eco.tcl``) repairs the routed database on sign-off's
extraction of the detailed route. Two runs with the committed tree
(``tryC`` and ``tryD`` of the development build, the fill-aware timing
of ``make g175-fill-timing`` on each):

.. table:: Routed database repair (sign-off parasitics, partial sign-off runs)

   ==============================  =================  ====================
   Figure                          tryC, timing only  tryD, skew band
   ==============================  =================  ====================
   Setup, sign-off (ns)            +0.134             +0.145
   Hold, fast, sign-off (ns)       +0.115             +0.126
   Power, sign-off (mW)            78.69              78.80
   ``clk`` skew, plain / fill      0.243 / 0.262      0.142 / 0.149
   ``clk`` insertion, slow (ns)    1.608              1.605
   Clock slew, fill (ns)           0.181              0.184
   Setup with fill (ns)            +0.017             +0.039
   ==============================  =================  ====================

tryC repaired timing alone, which left the ``clk`` arrivals spread over
0.262 ns with fill. tryD first brought the groups into a band: middles
and then leaves whose registers' mean arrival lay over 60 ps from the
median were resized, the smallest cell within 30 ps being kept and none
taking a clock pin over 0.2 ns of slew, in two rounds, before the timing
repair; 76 cells changed. It became commit 2ddf356.

5 Sign-off in the development build
===================================

With the committed files of commit 98af1c4, ``make signoff-175 THREADS=8
SIGNOFF_ARGS=--record`` rebuilt the grade's tree stage, whose DEF came out
as before, repaired the routed database again and ran the layout's checks,
the views, the sign-off command, the loop check and the timing with fill,
in 59 minutes. The routed DEF's sha256 is ``8677ec0b...5775ef3``. The
floorplan check read::

   ok   chains       16 chains, 10818 of 10818 scan flops on them
   ok   chains       clk      15 chains of 714 to 715 flops
   ok   chains       axil_clk  1 chains of 95 to 95 flops
   ok   spares       59 of 59 groups complete on the 10 x 6 grid, 59 tielo, 59 tiehi, 59 nand2, ...
   ok   spares       354 logic spares with every input tied and every output open
   ok   spares       59 spare flops with D tied, clocked from clk, on 9 chains, 5 to 12 a chain
   FLOORPLAN PASS (0 missed)

Equivalence of the routed netlist with revision 2's patched RTL exited 0
(``EQUIVALENT``, 352 clock-gate copies stood in by buffers from their
originals), all 16 chains shifted, the views check and its chip-level
trial passed, the abstract's pins, outline and keep-out opening equalled
release 1.2's (``FOOTPRINT PASS``), and the sign-off command gave::

   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=78.786 period_ns=5.714 setup_slack_ns=0.14453 hold_slack_ns=0.11543 ...
   SIGNOFF PASS pns_segmenter-175: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Release 2.0 in the development build (sign-off and own checks)

   ==========================================  ================  =====================
   Figure                                      Target            Result
   ==========================================  ================  =====================
   Power, sustained workload (mW)              at most 80.0      78.79
   Tree cells and clock gates (mW)             at most 18.5      18.48
   Setup, worst, slow (ns)                     at least 0        +0.145
   Hold, worst, fast (ns)                      at least 0        +0.115
   Static drop, VDD and VSS                    at most 3%        0.131%, 0.076%
   ``clk`` mean arrival, slow / fast (ns)      aim 1.5 at slow   1.605 / 0.728
   ``axil_clk`` mean arrival, slow / fast      \-                1.498 / 0.641
   ``clk`` spread, plain / fill (ns)           0.145 / 0.158     0.142 / 0.149
   Clock slew at slow, plain / fill (ns)       0.2 with fill     0.178 / 0.184
   Setup with fill, slow (ns)                  at least 0        +0.018
   Hold with fill, fast (ns)                   at least 0        +0.118
   Loop proper, plain / fill (ns)              positive          +0.347 / +0.239
   Loop, any start, plain / fill (ns)          positive          +0.250 / +0.136
   ==========================================  ================  =====================

The worst setup path at sign-off runs from ``m_axis_tready`` to the
enable of an output FIFO gate copy (``fifo_entry[29]``). The largest loss
of an endpoint to fill is 0.304 ns, at ``u_line_buffers/line_rows[54]``.

6 Path classes of the grade
===========================

``make g175-classes`` times release 2.0's routed layout by the classes of
run 12, on its sign-off parasitics, plain and with fill
(``runs/13_grade_175_classes.rst``, generated). No endpoint fails in any
class, plain or with fill. The classes that run 12 found failing now read:

.. table:: Classes that failed in release 1.2 at 175 MHz (slow, ns)

   ==================================  ================  ================
   Class                               Run 12, plain     Run 13, plain
                                       / fill            / fill
   ==================================  ================  ================
   m_axis_tready to FIFO gate enables  -0.097 / -0.158   +0.143 / +0.057
   Pixel ports, other                  -0.035 / -0.071   +0.182 / +0.125
   Defect count increment              -0.180 / -0.463   +0.807 / +0.739
   Clock-gate enables, other           +0.127 / -0.062   +0.705 / +0.453
   ``clk`` to ``clk``, other           -0.125 / -0.390   +0.151 / +0.019
   ==================================  ================  ================

The same tables run the loop check on the kit's cell Liberty, as the
loop check of releases 1.0.1 to 1.2 does. On it the loop from any start
reads +0.004 ns plain and -0.105 ns with fill (loop proper +0.123 and
+0.013 ns), against +0.250 and +0.136 ns on the platform's copy, which
sign-off and the grade's loop check read. The kit's copy is a later
revision of the same cells, whose tables give these paths about 0.25 ns
less slack; the grade is signed off
on sign-off's, and the kit's figure is listed in ``tb/pending``.

7 Hand-off constraints
======================

The views of this build showed that the grade's hand-off SDC had been
written from release 1.0's constraints (``clk`` at 6.25 ns, ``rst_n`` at
1.5625 ns), while its Liberty, sign-off and the views check's budgets
otherwise read the grade's. Commit 8d5ee19 writes each build's SDC from
its own constraint files and makes the views check compare the written
clocks with their source; on the old file the comparison fails on both
clocks, and its fault case fails on a copy with ``clk`` 1 ns longer. The
corrected views check passes, with the least port slack +0.276 ns at slow
on ``m_axis_tready`` (``doc/integration.rst``, section 8.3). Releases 1.0.1
to 1.2 read the same files as before.
