.. ===========================================================================
.. 17_release_2_2.rst : release 2.2, revision 4 in metal on release 2.1
.. ===========================================================================

=====================================================
Run 17: Release 2.2, Revision 4 as a Metal-Only ECO
=====================================================

1 Cause and change
==================

In releases 1.0.1 to 2.1 the AXI4-Lite slave's view of the core reset,
``u_core_view``, asserts with ``rst_n`` and cleared ``write_ready``,
``read_ready`` and ``request_valid`` at once, and a second synchronizer
of ``axil_rst_n & rst_n`` cleared the port ready flops that drive
AWREADY, WREADY and ARREADY. Inside a ready cycle the port's ready and the
slave's flag then fell between ``axil_clk`` edges on two paths. A master
that sees the port 3.0 ns late, within the 6.8 ns output budget, samples
the ready high at the edge that ends the cycle and takes the access as
handed over, while the slave's flag is already low, so ``waiting`` stays
0 and no response is ever made. The testbench of release 2.1 drove the
master without outside delay, and in zero-delay simulation the master and
the slave saw the fall at the same instant, so no run showed it.

Revision 4 (``eco/rev4/rtl.patch``, specification section 12) takes the
asynchronous clears away from the flags, the port flops and
``request_valid``, lets ``core_view_n`` only hold the flags' next state
low, and drives AWREADY, WREADY and ARREADY from the flags through the
AXI4-Lite reset view, so that the master and the slave read one register
for each handshake. A first version of the patch kept the port flops and
gated both their next state and the flags' with ``core_view_n``; it was
dropped before any layout step, because two flops capturing one
asynchronously changing next state can settle differently when ``rst_n``
falls within their setup time, which is the same hang (design review,
H2). The ID stays 0x504E5303.

All runs below are a development build. Its grade was rebuilt from an
empty build folder at ``THREADS=6`` and release 2.1's ECO on it, with
routed DEFs byte for byte releases 2.0's and 2.1's (``8677ec0b...5775ef3``
and ``bdc34eeb...118c8c8c``). The ECO's steps run at revision 3's pinned
count of 4 threads.

2 Logic difference and gate list
================================

``scripts/eco_spares.py`` compares revision 4's synthesized netlist
(70,417 cells) with revision 3's (70,042). The spare map now matches a
register whose flop type synthesis changed by its name before the ``$``,
and compares changed output ports as well as registers.

.. table:: Logic difference (``build/rev4/pnr/spares.rpt``)

   ================================================  ===========================================================
   Register or port                                  Change
   ================================================  ===========================================================
   ``u_axil_slave/write_ready``, ``read_ready``      RESET_B now constant; D also reads ``u_core_view``
   ``u_axil_slave/request_valid``                    RESET_B now constant
   ``s_axil_awready``, ``s_axil_wready``             ``write_ready`` and the AXI4-Lite reset view
   ``s_axil_arready``                                ``read_ready`` and the AXI4-Lite reset view
   ``port_ready``, port ARREADY flop                 removed from the netlist, kept in the layout
   ``u_port_ready_reset`` (two flops)                removed from the netlist, kept in the layout
   ================================================  ===========================================================

The gate list (``eco/rev4/gates.txt``) needs four spares. The flags'
clear is an active-high copy of ``axil_clear_n`` (``u_axil_slave/_153_``)
read by two NOR2B cells that form the flags' next state; a NAND2 of the
existing inverted copy (``net44898``) and ``core_view_n`` takes its place
at both, so the view holds both flags low. The map's simulation finds the
patched layout netlist equal to revision 4's netlist on every changed
register input and port, each over every combination of its 4 to 16
leaves, and its fault case, a NOR2 in place of that NAND2, fails on
``write_ready``'s D as it must.

.. table:: Spares of release 2.2

   ===================  ========  =============================  ==========================================
   Spare                Function  Inputs                         Drives
   ===================  ========  =============================  ==========================================
   ``spare_0_6_mux2``   AND2      ``write_ready``, ``_209_``     output buffers of AWREADY and WREADY
   ``spare_0_6_nand2``  NAND2     ``read_ready``, ``_209_``      ``spare_0_6_inv``
   ``spare_0_6_inv``    inverter  the NAND2                      output buffer of ARREADY
   ``spare_0_5_nand2``  NAND2     ``net44898``, ``_210_``        A of ``_556_`` and ``_576_`` (the flags' next state)
   ===================  ========  =============================  ==========================================

The MUX2 of group 0_5 would have served ARREADY as well, but it lies
about 200 um further from the output buffers than the NAND2 and inverter
of group 0_6. The reset pins of the two flags move to the tie cell of
``u_core_running.stage1_n`` and that of ``request_valid`` to the tie cell
of ``waiting``, both within 80 um. The eight spares of release 2.1 are
kept out of the map.

3 Estimate before routing
=========================

``make rev4-estimate`` times the new paths on release 2.1's sign-off
parasitics at slow, with the changed nets as lumped capacitance from
their half-perimeter length:

.. code-block:: text

   output37457/A                 2.837 ns  u_axil_reset.stage2_n/Q -> s_axil_awready   (fill)
   output37456/A                 2.902 ns  u_axil_reset.stage2_n/Q -> s_axil_arready   (fill)
   _3129_/A                      2.745 ns  u_axil_reset.stage2_n/Q -> s_axil_wready    (fill)
   u_axil_slave/_556_/A          8.683 ns  u_axil_clear.stage2_n/Q -> write_ready/D    (fill)
   write_ready$_DFF_PP0_/Q       3.000 ns  write_ready/Q -> s_axil_wready              (fill)
   read_ready$_DFF_PP0_/Q        3.281 ns  read_ready/Q -> s_axil_arready              (fill)

The ready outputs keep +2.7 ns, and the flags' worst path +3.000 ns,
which is the time a flag that caught the view's assertion in its setup
time has to settle (specification, section 12.1).

4 ECO and its checks
====================

``make rev4-layout`` applied the 20 connections and routed the 17 nets
whose pins changed (4 new, 5 that only gained loads, 8 that changed pins)
in one round, on Metal2 to Metal5 (140, 227, 846 and 865 um, 247 vias, no
wire on Metal1), with 0 router DRC markers, 0 unrouted nets and no
antenna violation in the spliced layout. The scratch session's report of
92 antenna nets concerns the held clock wiring, as in run 15. The
routed DEF is ``1fd50a1f...312b5c36``, and a second build from the same
files gave it again.

.. table:: Checks of the ECO (``make signoff-rev4-checks`` targets, development build)

   ===============================  ===================================================================================================
   Check                            Result
   ===============================  ===================================================================================================
   Map fault case                   the map fails on a NOR in place of the ready flags' clear NAND, as it must
   Route check                      ``eco routes: PASS, the rerouted nets are exactly the listed ones`` (17); its fault case fails as it must
   Floorplan check                  ``FLOORPLAN PASS``: 12 used spares of both ECOs, every input driven, 11 used logic outputs loaded, 343 free logic spares, 58 free flops and 118 free tie cells on their tie nets; six fault cases fail with their own messages
   Layer check                      ``gds layers: PASS``: differences from release 2.1 on Metal1 to Metal5 and Via1 to Via4 only; its GatPoly fault case fails
   Equivalence                      ``Verdict: EQUIVALENT (exit 0)`` of the routed netlist with revision 4's patched RTL
   Scan shift                       ``SCAN SHIFT PASS: 16 chains``, lengths equal to release 2.1's; the length comparison fails on a chain one flop longer
   Views                            ``VIEWS PASS`` at slow and fast, the chip-level trial and both fault cases; ``FOOTPRINT PASS`` against release 2.1's abstract, and its fault case fails
   ===============================  ===================================================================================================

The views give the ready outputs more clock-to-output than release 2.1,
within the budget:

.. table:: Ready outputs in the views at slow (late clock-to-output, slack against 6.8 ns)

   ==================  ====================  ====================
   Output              Release 2.1           Release 2.2
   ==================  ====================  ====================
   ``s_axil_awready``  1.959 ns, +3.798 ns   2.730 ns, +3.028 ns
   ``s_axil_wready``   2.099 ns, +3.659 ns   2.838 ns, +2.920 ns
   ``s_axil_arready``  1.958 ns, +3.799 ns   2.649 ns, +3.108 ns
   ==================  ====================  ====================

The first run of the spare check failed, and its make damaged the
build's ECO folder: the check called revision 3's rules with
``REV3_PNR_DIR`` pointing at revision 4's folder, and that sub-make
redirected revision 3's layout rules there, ran revision 3's map into it
and stopped in the patch step (``net rev4_write_port exists already``).
The rules now pass the spare rules' own file variables, the folder was
built again from empty, and the checks above are from that build.

5 Sign-off
==========

The first full run (``signoff run signoff/pns_segmenter_rev4.toml
-j 6``, 1,700 s) passed every check but one and gave SIGNOFF FAIL on
``record``, since ``runs/signoff.csv`` had no row of
``pns_segmenter-rev4``. The second, with ``--record``, wrote its 15 rows
and gave:

.. code-block:: text

   PASS  crossings    3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pns_segmenter-rev4: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs gave the same figures:

.. table:: Sign-off of release 2.2 (``build/signoff/pns_segmenter-rev4``)

   ===============================================================  =================  =================  ===============
   Figure                                                           Release 2.1        Release 2.2        Bound
   ===============================================================  =================  =================  ===============
   Frozen: base layers, ports, pins, pin order, outline, TopMetal1  \-                 0 changes each     0
   Cells added, removed, resized, moved                             0, 0, 0, 0         0, 0, 0, 0         at most 0
   Nets rerouted                                                    25                 17                 17 to 17
   Power, sustained workload                                        78.68 mW           78.68 mW           at most 80.0 mW
   Tree cells and clock gates                                       18.47 mW           18.47 mW           at most 18.5 mW
   Setup, worst of both modes and corners                           +0.14449 ns        +0.14448 ns        at least 0
   Hold, worst of both modes and corners                            +0.11543 ns        +0.11582 ns        at least 0
   ``clk`` skew                                                     0.1417 ns          0.1417 ns          \-
   ``clk`` arrival, slow and fast                                   1.6052, 0.7277 ns  1.6052, 0.7277 ns  \-
   ``axil_clk`` arrival, slow and fast                              1.4980, 0.6412 ns  1.4985, 0.6413 ns  \-
   Static IR drop                                                   0.131% VDD         0.131% VDD         at most 3%
   ===============================================================  =================  =================  ===============

The crossings check passed with the core reset's view now also read as
data by the flags' next state; the crossing's written reason in
``signoff/pns_segmenter_rev4.toml`` says why.

6 Timing with fill, loop and clock arrivals
===========================================

``make rev4-loop-check rev4-fill-timing rev4-clock-compare
rev4-clock-compare-fault`` on the second run's parasitics gave ``LOOP
PASS``, ``FILL TIMING PASS`` and ``CLOCK COMPARE PASS``:

.. table:: Timing with fill of release 2.2 (``build/rev4/fill/fill_timing.rpt``)

   ===========================  ==========  ==========  ===================
   Figure                       Plain       With fill   Release 2.1, fill
   ===========================  ==========  ==========  ===================
   Setup, func, slow            +0.1445     +0.0185     +0.0185
   Hold, func, fast             +0.1158     +0.1184     +0.1181
   ``clk`` skew, slow           0.1416      0.1489      0.1489
   Clock slew, slow             0.1781      0.1842      0.1842
   Loop proper                  +0.3470     +0.2390     +0.2390
   Loop, any start              +0.2500     +0.1360     +0.1360
   ===========================  ==========  ==========  ===================

The clock comparison against release 2.1's fill-timing sessions finds
every insertion and mean register arrival of ``clk`` equal to release
2.1's and those of ``axil_clk`` within 0.8 ps (bound 5 ps); the ECO's
nets sit on the ``axil_clk`` side only. Its fault case, a mean arrival 6
ps late, fails as it must. Before these targets ran, a rebuild of
releases 2.1 and 2.2 after a change of the spare map's report gave both
routed DEFs again byte for byte.

7 Testbench and source checks
=============================

The testbench change of revision 4 (``eco/rev4/bench.patch``,
``eco/rev4/README.rst``) was written from the specification apart from the
RTL change. Its reset handshake cases first ran as a thirteenth top-level
run, which the sign-off command's design check refused (``fail
bench/runs: 13 runs (at most 12)``); they now run at the end of run
``resets`` with both seeds, and the design file keeps its 12 runs. On
revision 4's copy, the sign-off command's lock, design, bench (16 of
16), coverage (lines 99.5%, branches 98.5%) and mutants (29 of 30, 90%
of control mutants by the top-level testbench) checks pass, as do the
four unit scripts with their faults and the four-state reset check
(``XCHECK PASS``). ``make rev4-bench-fault`` shows the new checks failing
where they must:

.. code-block:: text

   edge            BENCH FAIL: s_axil_awready changed to 0 at 1395.073 ns, between axil_clk edges
                   (last edge 1385.645 ns, rst_n 0, axil_rst_n 1)
   unanswered      BENCH FAIL: write of STATUS, rst_n falling 2.0 ns before the edge that ends the ready
                   cycle handed over at 1397.073 ns (rst_n fell at 1395.073 ns) but not answered in 300
                   axil_clk cycles
   sweep           BENCH FAIL: no access was handed over at the edge that ends a ready cycle open at a
                   core reset
   ready_in_reset  BENCH FAIL: an AXI4-Lite ready is high while the core is in reset, in an axil_clk
                   cycle that began 2.000 ns after rst_n fell

The first three run revision 3's RTL, the last a copy whose ready rises
in a core reset; revision 4 passes. The surviving mutants are the two of
revision 2's bench and one that removes the reset of ``u_core_view``'s
first flop, which only lets an access held through a core reset be taken
one ``axil_clk`` cycle earlier, still within the interface description's
rule (``eco/rev4/README.rst``, section 5). No fault shows the reset
handshake phase of run ``resets`` failing by itself, since the reset
sweep before it fails first on revision 3; the fault script shows the
same cases failing through the standalone test name. No gate-level
simulation with delays of the setup-window case was run.

8 CI
====

A clean clone of ``ca244fc`` passed ``.ci/run`` with all 29 streams in
57 minutes, beside two sign-off runs of this build. Its second lane, which
then held all four of revision 4's source and bench streams, ended 20
minutes after the others; commit ``30861e2`` spreads them over three
lanes. CI of the release commit is recorded in run 18.

9 Extra DRC rules and kit Liberty
=================================

The kit's extra DRC rules on this build's GDS (``signoff run
signoff/pns_segmenter_rev4.toml -D decks=extra --only drc -j 3``) were
started and did not finish: the machine was shut down during the run,
which ended it without a result. They are run on the release build's GDS
instead (run 18). Timing with the kit's own Liberty was not run on this
build.
