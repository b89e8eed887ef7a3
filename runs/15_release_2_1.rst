.. ===========================================================================
.. 15_release_2_1.rst : release 2.1, revision 3 in metal on release 2.0
.. ===========================================================================

=====================================================
Run 15: Release 2.1, Revision 3 as a Metal-Only ECO
=====================================================

1 Change and build
==================

Release 2.1 is revision 3 (STATUS bit 5, DEFECT_SEEN, and ID 0x504E5303,
interface description, section 2.2) made on release 2.0's routed
database by rewiring its spare cells (specification, section 11). This
record keeps the runs that decided the spare map, failed ones included,
in the order they ran, and the checks of the map that stands. All ran in
a development build. Its grade was rebuilt from an empty build folder at
``THREADS=6``, as in the release build of run 14, and its routed DEF is
byte for byte release 2.0's (sha256 ``8677ec0b...5775ef3``). The ECO's
steps run at their own pinned count of 4 threads (``REV3_THREADS``).

An earlier development build lost release 2.0's routed DEF once: a new
sign-off extraction of the grade changed the content stamp of the grade's
repair step, whose inputs include the extraction with its date, and a
make at 8 threads then ran the repair again and wrote another DEF. The
build was restored from the release build; the ECO's rules read the
grade's routed files as they stand and never rebuild the grade, and a
rebuild of release 2.0 runs at 6 threads.

Slacks are at slow with 5% OCV unless named. "Plain" is sign-off's
extraction, "with fill" the same with the chip's fill as 10% more
capacitance (specification, section 10.4). Sign-off's cell Liberty is
the platform's copy; section 8 times the layout on the kit's later one.

2 Logic difference and gate list
================================

``scripts/eco_spares.py`` compares the input cone of every register of
revision 3's synthesized netlist (70,042 cells in the synthesis report,
built with the grade's constraints and the release's script) with
release 2.0's (69,893). The difference is one new register and two changed
data inputs:

.. table:: Logic difference (``build/rev3/pnr/spares.rpt``)

   ==============================================  ===========================================================
   Register                                        Change
   ==============================================  ===========================================================
   ``u_control_regs/status_sticky[5]``             new: DEFECT_SEEN, reads the STATUS write decode, ``cfg_wdata[5]``, ``delivery_valid``, ``delivery_ready``, ``delivery_defect`` and itself; reset by the core reset
   ``u_control_regs/own_rdata[0]``                 D changed: bit 0 of the ID read is now 1
   ``u_control_regs/own_rdata[5]``                 D changed: STATUS bit 5 read
   ==============================================  ===========================================================

The gate list (``eco/rev3/gates.txt``) writes the new logic as gate
functions on existing nets of release 2.0's routed netlist. The delivered
defect is rebuilt from spares, because synthesis shares ``valid and
ready`` inside the count's logic: it is the NOR of the existing NAND of
``delivery_valid`` and ``delivery_ready`` (``u_defect_count/_008_``) with
the inverted ``delivery_defect``.

.. table:: Gate list of the final map

   =================  ===========  =================================================  ==================================================
   Signal             Function     Inputs                                             Meaning
   =================  ===========  =================================================  ==================================================
   ``defect_seen``    flop         ``defect_seen_d``, core reset                      DEFECT_SEEN register (a spare scan flop)
   ``defect_seen_d``  MUX2         S ``clear_n``, A0 ``set``, A1 ``seen_or_set``      next state; a clear keeps only a same-cycle defect
   ``clear_n``        NAND2        STATUS write decode, ``cfg_wdata[5]``              low on a clear of bit 5
   ``seen_or_set``    OR2          ``defect_seen``, ``set``                           held or newly set
   ``set``            NOR2         ``_008_`` (NAND of valid and ready), ``defect_n``  a defect delivered
   ``defect_n``       INV          ``delivery_defect``                                \-
   ``read_bit_5``     AND2         STATUS read decode, ``defect_seen``                into ``own_rdata[5]``
   ``id_bit_0``       OR2 as XOR2  STATUS bit 0 read, ID read (buffered copy)         into ``own_rdata[0]``
   =================  ===========  =================================================  ==================================================

3 Spare maps, in order
======================

Each gate takes the nearest unused spare of its kind to the point between
the pins that it reads and drives, and each tap the copy of its signal,
through buffers and inverter pairs, with the pin nearest to the spare.
The map simulates the patched layout netlist against revision 3's
synthesized netlist for every input combination of each changed cone (13
to 17 leaves) before any edit is made; every map below passed that
check. A spare pin that the held wiring shuts in is left out and the map
made again (``REV3_ROUNDS``): each map lost ``spare_1_7_mux2`` in its
first round.

.. table:: Spare maps

   ===  ========  ======================================================  ==============================================================================================================================================================================================
   Map  Commit    Change                                                  Result
   ===  ========  ======================================================  ==============================================================================================================================================================================================
   1    560cc23   DEFECT_SEEN's next state from three NAND2 spares        setup -0.049 ns at slow in a partial sign-off run, from ``cfg_addr[6]`` through the STATUS write decode and the three NAND2 into the flop
   2    23cb512   next state as a MUX2 selected by the clear              slack, frozen (0 cells added, removed, resized or moved, 26 nets), DRC, LVS and power passed in a partial run; the core reset tap gave a reset buffer a ninth load, past the fanout limit of 8
   3    470b439   each tap on the nearest copy with room under the limit  SIGNOFF PASS (section 5), but the ID read paths lost 0.92 ns (below)
   3b   not kept  ID read tapped through a spare buffer at its driver     the buffer beside the driver was shut in, and the next, 160 um away, still hung 193 um of wire on the driver (+0.667 ns estimated through it): dropped before routing
   4    10f1bee   ID read tapped on its buffered copy, OR2 as an XOR2     SIGNOFF PASS (section 5)
   ===  ========  ======================================================  ==============================================================================================================================================================================================

Map 3 tapped the ID read decode (``u_control_regs/_145_``) at its driver,
a NOR2_1 (``_363_``) whose only load had been a buffer beside it, and ran
a 230 um wire from there to the OR2 spare ``spare_1_5_mux2``. The load of
the NOR2 rose from 0.003 to 0.072 pF and its delay from 0.171 to 0.913
ns, so every register of an ID bit that is 1 lost 0.92 ns, and
``own_rdata[0]`` 1.40 ns, in sign-off's timing (for instance
``own_rdata[8]`` +1.203 to +0.278 ns). All still passed sign-off, but
with fill ``own_rdata[8]`` became the worst setup endpoint, +0.011 ns
against release 2.0's +0.018 ns, and on the kit's cell Liberty six ID
read endpoints that pass in release 2.0 failed with fill, the worst
``own_rdata[8]`` at -0.145 ns. Its pre-route estimate had timed only the
paths through the new pins. The estimate now also gives the worst path
through the driver of each tapped net, and map 4 taps the ID read on the
buffered copy that already runs beside the ID bits' registers
(``load_slew42598/X``). Both the STATUS bit 0 read (from an AND2 beside
``own_rdata[0]``) and the ID read then sit near the spare group at
(1600, 340) um, whose MUX2 is shut in, so the OR is made by that group's
XOR2: a STATUS read and an ID read never come together, and the map's
simulation confirms the function for all 13 leaves of the cone.

The final map, with the half-perimeter length of each new net and the
pre-route slack of the worst path through the gate's output at slow, on
release 2.0's sign-off extraction with the changed nets as lumped wire
capacitance:

.. table:: Final spare map and pre-route estimate (``build/rev3/pnr/spares.rpt``, ``reports/estimate_*.rpt``)

   =================  ===================  ===============  ===========  ======  ======
   Signal             Spare                Place (um)       Output wire  Plain   Fill
   =================  ===================  ===============  ===========  ======  ======
   ``defect_seen``    ``spare_1_7_flop``   (1621.7, 342.1)  458.5 um     +3.177  +3.052
   ``defect_seen_d``  ``spare_1_6_mux2``   (1388.2, 338.3)  237.3 um     +1.191  +0.901
   ``clear_n``        ``spare_1_6_nand2``  (1380.5, 342.1)  11.5 um      +1.445  +1.265
   ``seen_or_set``    ``spare_2_7_mux2``   (1599.8, 561.3)  434.7 um     +1.191  +0.901
   ``set``            ``spare_1_7_nor2``   (1595.0, 345.9)  434.7 um     +1.191  +0.901
   ``defect_n``       ``spare_2_7_inv``    (1596.7, 561.3)  217.1 um     +1.709  +1.470
   ``read_bit_5``     ``spare_0_7_mux2``   (1597.9, 126.6)  214.4 um     +1.346  +1.143
   ``id_bit_0``       ``spare_1_7_xor2``   (1604.2, 338.3)  97.0 um      +0.826  +0.607
   =================  ===================  ===============  ===========  ======  ======

The flop's output wire is the scan net that it already drove
(``scan_chain_9_286``), which now also reaches the two MUX2 spares that
read DEFECT_SEEN. The flop's data input estimates at +1.191 ns plain and +0.901 ns with
fill. The tapped nets span 105.5 to 841.3 um with their new pins; through
their drivers, the least estimated slack is +0.826 ns plain and +0.607 ns
with fill, on the ID read copy, whose worst path is ``own_rdata[0]``'s.
The core reset is tapped on ``net43852``.

4 ECO and its checks
====================

``make rev3-layout`` applied the 27 connections, routed the 25 nets
whose pins changed (7 new, 9 that gained loads, 9 that changed pins,
the spares' tie nets among them) in a session in which every other net
is held as special wiring, and spliced their wiring into the patched DEF
(``build/rev3/pnr``, final DEF sha256 ``bdc34eeb...118c8c8c``). The
changed nets took 5,678 um on Metal2 to Metal5 (253, 849, 2,409 and
2,166 um) with 427 vias and no wire on Metal1, which carries only the
Via1 landing shapes at the pins. The detailed route closed with 0
markers on the changed nets. That session's closing report lists 10,715
markers and 92 nets over the antenna limit (``clk_free_leaf_2745_net``
named first), as it sees the held wiring: the held clock wires on Metal4
and Metal5 are drawn one spacing wider there, so that new wires keep the
clock's double spacing, and 10,682 of the markers touch a clock net,
none a changed net. The spliced
layout, which holds the clock wires as drawn, has no router DRC marker,
no unrouted net and no antenna violation (``eco: 0 router DRC markers,
0 unrouted nets``; empty ``4_finish.drc.rpt`` and
``4_finish.antenna.rpt``).

.. table:: Checks of the ECO (``make signoff-rev3-checks`` targets, development build)

   ===============================  ===================================================================================================
   Check                            Result
   ===============================  ===================================================================================================
   Map fault case                   the map fails on an OR in place of DEFECT_SEEN's read AND, as it must
   Route check                      ``eco routes: PASS, the rerouted nets are exactly the listed ones`` (25); its fault case fails as it must
   Floorplan check                  ``FLOORPLAN PASS``: 8 used, 523 free of 531 (nand2 1, nor2 1, inv 1, mux2 3, xor2 1, flop 1 used); every used input driven, every used logic output loaded, 347 free logic spares and 58 free flops on their tie nets; signals on Metal2 to Metal5; six fault cases fail with their own messages
   Layer check                      ``gds layers: PASS``: differences on Metal1, Metal2 to Metal5 and Via1 to Via4 only; Metal1 differs by 16 and 23 Via1 landing shapes with no area of difference; its fault case (one GatPoly shape of the NAND2 moved by 0.1 um) fails on GatPoly
   Equivalence                      ``Verdict: EQUIVALENT (exit 0)`` of the routed netlist with revision 3's patched RTL
   Scan shift                       ``SCAN SHIFT PASS: 16 chains``, lengths 714 or 715 on ``clk`` and 95 on ``axil_clk``, equal to release 2.0's; the length comparison fails on a chain one flop longer
   Views                            ``VIEWS PASS`` at slow and fast, the chip-level trial and both fault cases; ``FOOTPRINT PASS`` against release 2.0's abstract, and its fault case (a moved ``clk`` pin) fails
   ===============================  ===================================================================================================

The first views of map 4 gave the Liberty models 0.089 ns more ``clk``
insertion than release 2.0's at slow (1.562 against 1.473 ns) and 0.082
ns at fast, although sign-off's arrivals were equal. The views'
extraction reads the final database, which the ECO's finish step had
written from the spliced DEF before the platform's layer and via
resistances were set, so its vias kept the LEF's 20 ohm a cut against 2:
the clock nets' resistance in the views' slow SPEF was 1,138 kohm in all
against release 2.0's 246 kohm, with the same capacitance. Release
2.0's own DEF, read back the same way, gives one clock leaf net compared
the same higher resistance (39.99 against 3.99 ohm from the driver to the
first node). Commit
0d78d63 sets the resistances before the database is written and stamps
release 2.1's views with the ECO script; the views were written again
from the same DEF, and their clock nets' resistance, clock insertion and
port slacks are now release 2.0's (the port slacks within 1 ps). The
ECO scripts of releases 1.1 and 1.2 write their final databases the
same way, so their released views have the same fault by reading the
scripts; they were not rebuilt or measured, and ``tb/pending`` lists
them.

5 Sign-off
==========

Map 3's full run (``signoff run signoff/pns_segmenter_rev3.toml -j 6
--record``, 1,211 s) gave SIGNOFF PASS with 30 checks: 78.68 mW, tree
and gates 18.47 mW, setup +0.14449 ns, hold +0.11543 ns, frozen 6 of 6
and 26 nets rerouted. Its rows were not kept, as map 4 replaced it.

Map 4's first run was started before ``make rev3-gds`` had written its
GDS and read map 3's: its LVS and DRC checks failed on ``91 shapes of
the database are missing from the GDS``, and it was stopped. The run on
the GDS of map 4 gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 264 s
   PASS  routing      6 of 6 items passed, 491 s
   PASS  lvs          10 of 10 items passed, 562 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pns_segmenter-rev3: 30 passed; not applicable: rebuilt, levels, faults, record

in 845 s at ``-j 6`` with ``--record``, whose 15 rows of
``runs/signoff.csv`` are this run's. Its figures and goals:

.. table:: Sign-off of release 2.1 (``build/signoff/pns_segmenter-rev3``)

   ===============================================================  =================  ===============
   Figure                                                           Release 2.1        Bound
   ===============================================================  =================  ===============
   Frozen: base layers, ports, pins, pin order, outline, TopMetal1  0 changes each     0
   Cells added, removed, resized, moved                             0, 0, 0, 0         at most 0
   Nets rerouted                                                    25                 25 to 25
   Power, sustained workload                                        78.68 mW           at most 80.0 mW
   Tree cells and clock gates                                       18.47 mW           at most 18.5 mW
   Setup, worst of both modes and corners                           +0.14449 ns        at least 0
   Hold, worst of both modes and corners                            +0.11543 ns        at least 0
   ``clk`` skew                                                     0.1417 ns          \-
   ``clk`` arrival, slow and fast                                   1.6052, 0.7277 ns  \-
   ``axil_clk`` arrival, slow and fast                              1.4980, 0.6412 ns  \-
   Synthesized cells (revision 3's netlist)                         70,032             \-
   ===============================================================  =================  ===============

Against release 2.0's sign-off (run 13), setup and hold are the same to
the picosecond: the worst paths are release 2.0's. The change costs the
most on ``own_rdata[0]`` (+1.742 to +0.840 ns at slow), the scan path
from the spare flop (-0.53 ns, +4.107 ns left) and the STATUS read paths
of bits 2 to 4 (-0.20 ns, +1.43 ns left); the ID bits lose at most
0.084 ns, and the new endpoints read +1.242 ns (the DEFECT_SEEN flop) and
+1.246 ns (``own_rdata[5]``) of setup at slow and +0.617 and +0.436 ns of
hold at fast. The rtl check notes that 85 of its 35,246 compare points
rest on 20,000 random cycles; the project's own equivalence run
(section 4) is a full proof.

6 Timing with fill, loop and clock arrivals
===========================================

``make rev3-loop-check rev3-fill-timing rev3-clock-compare
rev3-clock-compare-fault`` on the run's parasitics gave ``LOOP PASS``,
``FILL TIMING PASS`` and ``CLOCK COMPARE PASS``:

.. table:: Timing with fill of release 2.1 (``build/rev3/fill/fill_timing.rpt``)

   ===========================  ==========  ==========  ===================
   Figure                       Plain       With fill   Release 2.0, fill
   ===========================  ==========  ==========  ===================
   Setup, func, slow            +0.1445     +0.0185     +0.0183
   Hold, func, fast             +0.1154     +0.1181     +0.1181
   ``clk`` skew, slow           0.1416      0.1489      0.1490
   Clock slew, slow             0.1781      0.1842      0.1842
   Loop proper                  +0.3470     +0.2390     +0.2390
   Loop, any start              +0.2500     +0.1360     +0.1360
   ===========================  ==========  ==========  ===================

The worst setup endpoint with fill is release 2.0's
(``u_classifier/cfg_rdata[10]``). The clock comparison against release
2.0's fill-timing sessions finds every insertion and mean register
arrival of ``clk`` and ``axil_clk`` at slow and fast within 0.1 ps of
release 2.0's (bound 5 ps), and its fault case, a mean arrival 6 ps late,
fails as it must.

7 Testbench and source checks
=============================

On revision 3's copy (``make rev3-src``: revision 2's patches, then
``eco/rev3/rtl.patch`` and ``eco/rev3/bench.patch``), the sign-off
command's lock, design, bench, coverage and mutants checks passed
(``make rev3-bench-signoff``, mutants 360 s); the two surviving mutants
are the two of revision 2's bench that no port can tell apart
(``tb/README.rst``, numbered 3 and 109 here). The four unit scripts
passed with their faults in 273 s, the ten faulty copies of the RTL each
failed their top-level run in 506 s at four builds at a time
(``defect_seen_faults: PASS, every fault fails its run``), the four-state
reset check gave ``XCHECK PASS`` and the model's tests 118 passed.

8 Timing on the kit's cell Liberty
==================================

``make kit-timing`` timed release 2.1 on the kit's cell Liberty, both
modes at both corners, plain and with fill, by the grade's path classes;
the generated tables are ``runs/15_release_2_1_kit_timing.rst``. The
classes with a failing endpoint are release 2.0's, with its worst
figures, all setup in the functional mode at slow:

.. table:: Failing classes on the kit's cell Liberty, release 2.1 against release 2.0

   ==================================  =======  ================  ================
   Class                               Fill     Release 2.1       Release 2.0
   ==================================  =======  ================  ================
   ``clk`` to ``clk``, other           plain    127, -0.139 ns    127, -0.139 ns
   ``clk`` to ``clk``, other           with     317, -0.227 ns    318, -0.227 ns
   loop, from another register         with     28, -0.105 ns     28, -0.105 ns
   ``m_axis_tready`` to FIFO gates     with     2, -0.026 ns      2, -0.026 ns
   ==================================  =======  ================  ================

Hold passes in every class at both corners. No endpoint of the ECO
fails: ``own_rdata[0]`` reads +0.470 ns with fill, ``own_rdata[5]``
+0.890 ns and the DEFECT_SEEN flop +0.883 ns. Map 3 had added six failing
ID read endpoints with fill here (section 3). The release 2.0 figures
come from the same target on release 2.0's layout in this build
(``build/g175/kit_timing``). Each class is listed in ``tb/pending``.

9 CI
====

``.ci/run`` ran with an empty ``HOME`` on a clean clone of commit
8d78706, which added revision 3's lane, beside the development build's
sign-off runs and extra DRC (section 10), and passed with all 23 streams
in 1,422 s (24 minutes, 03:21:55 to 03:45:36), against the limit of 60
minutes and the aim of 30. Its build folder held 16,170,612 KiB (15.4
GiB) at the end; it was not sampled while running. Revision 3's lane:

.. table:: Revision 3's streams in CI (commit 8d78706)

   ================  ======  ==================
   Stream            Time    Start and end
   ================  ======  ==================
   rev3-sources      0 s     03:21:55
   rev3-synthesis    17 s    03:21:55 to 03:22:12
   rev3-bench        566 s   03:22:12 to 03:31:38
   rev3-benches      496 s   03:31:38 to 03:39:54
   rev3-layout       229 s   03:39:58 to 03:43:47
   rev3-equivalence  42 s    03:43:47 to 03:44:29
   ================  ======  ==================

The layout waits for the grade's stream, which routed the grade in 681 s
(03:22:11 to 03:33:32); the longest lane was the layout chain of
releases 1.0 to 1.2 (to 03:43:44), and the last stream ended at 03:45:36.
``.ci/run`` now asks for 24 GiB of free disk. The map of section 3 came after that run. On a clean clone of commit
f333959, which holds it, ``.ci/run`` passed again with all 23 streams in
940 s (16 minutes, 04:38:22 to 04:54:02), beside the extra DRC run and
the first 12 minutes of the release build; its build folder, sampled
every 30 s with ``du``, peaked at 16,170,648 KiB (15.4 GiB). Revision 3's
lane took 13 s of synthesis, 358 s of source checks, 308 s of unit
benches and reset check, 177 s of layout ECO with its checks, from
04:49:41 once the grade's stream had routed the grade in 394 s, and 32 s
of equivalence. Neither figure is CI alone; the landing check runs it
alone.

10 Extra DRC rules
==================

The kit's extra DRC rules ran once on release 2.1's GDS, outside CI and
the release run: ``signoff run signoff/pns_segmenter_rev3.toml -D
decks=extra --only drc -j 3 --out build/signoff/rev3_extra_drc`` on the
development build of map 4 (final DEF ``bdc34eeb...118c8c8c``, GDS sha256
``0a30e304...11611be1``). It took 1,931 s (32 minutes) beside the other
runs and found no marker: PASS, 3 of 3 items, 862 rules run, with 0
shapes of the database missing from the GDS. The SRAM is a black box to
the decks, and metal density was not checked. Two earlier starts were
stopped: one on map 3's GDS after 22 minutes, once map 3 was to be
replaced, and one that had read map 3's GDS beside map 4's DEF, as the
first sign-off run of map 4 did (section 5).
