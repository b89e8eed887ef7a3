.. ===========================================================================
.. 18_release_2_2.rst : release 2.2 from a clean checkout
.. ===========================================================================

===========================
Run 18: Release 2.2
===========================

1 Build
=======

A clean clone of commit 7ba0b8c, with the lock beside it and an empty
build folder, ran ``make signoff THREADS=6``. It built release 1.0's
floorplan and revision 2's sources, then the two streams side by side:
releases 1.0.1, 1.1 and 1.2 in one; release 2.0 followed by the metal
ECOs of releases 2.1 and 2.2, each on the routed database before it, in
the other, each with its checks and views. The sign-off runs followed in
two streams, releases 1.0.1 to 1.2 in one and releases 2.0, 2.1 and 2.2
in the other, and last the comparisons of the clock arrivals of releases
2.1 and 2.2 with those of the release before each. ``make signoff``
exited 0 after 7,770 s (2 hours 10 minutes, 17:51:16 to 20:00:46), with
no other run of the project on the machine until its last 8 minutes, when
the extra DRC run of section 5 started. The memory in use, sampled every
20 s, peaked at 34,869 MB of 47 GB. Release 2.1's build (run 16) took
70 minutes with two sign-off runs in the second stream; this one has
three there, and the second stream's last sign-off run, release 2.2's,
ended at 19:54.

.. table:: Routed DEFs of the release build (sha256)

   ============  ========================  ====================================
   Release       Routed DEF                Equal to
   ============  ========================  ====================================
   1.0.1         ``e81aacad...e2403ea5``   run 08, as released
   1.1           ``a5179e5c...da90f1``     run 09, as released
   1.2           ``8723b3e2...6b94083``    run 11, as released
   2.0           ``8677ec0b...5775ef3``    run 14, as released
   2.1           ``bdc34eeb...118c8c8c``   run 16, as released
   2.2           ``1fd50a1f...312b5c36``   run 17's development build
   ============  ========================  ====================================

2 Checks of release 2.2
=======================

In the build, every check of release 2.2 that ``make signoff`` runs
passed, as in run 17: the map with its fault case (``the map fails on a
NOR in place of the ready flags' clear NAND, as it must``); the ECO with
0 router DRC markers and 0 unrouted nets; ``eco routes: PASS`` with the
17 listed nets rerouted, and its fault case; ``FLOORPLAN PASS`` with 12
used spares of the two ECOs and 519 free, and the spare check failing on
each of its six faults; the layer comparison with release 2.1's GDS
(differences only on Metal1 to Metal5 and Via1 to Via4) and its GatPoly
fault case; equivalence of the routed netlist with revision 4's patched
RTL (``Verdict: EQUIVALENT (exit 0)``); ``SCAN SHIFT PASS: 16 chains``
with release 2.1's lengths and the length comparison's fault case; the
four unit scripts with their faults and the four-state reset check
(``XCHECK PASS``); the reset handshake faults (``reset_handshake_faults:
PASS, the run passes on this tree's RTL and every fault fails its check``,
the edge, unanswered, sweep and ready-in-reset cases each failing as in
run 17); the views with the chip-level trial (``TRIAL PASS``), the views
check at both corners (``VIEWS PASS``) with its fault cases, and
``FOOTPRINT PASS`` against release 2.1's abstract with its fault case.
The sign-off command gave::

   SIGNOFF PASS pns_segmenter-rev4: 31 passed; not applicable: rebuilt, levels, faults

with the figures of run 17 (78.68 mW, setup +0.14448 ns, hold +0.11582
ns, 17 nets rerouted, 0 cells added, removed, resized or moved), its
record check comparing them with the rows of run 17 (17 of 17). Its
mutant check kept the survivors of run 17 (3, 107 and 109, explained in
``eco/rev4/README.rst``). The loop check passed (``LOOP PASS``, +0.347 ns
loop proper and +0.250 ns from any start), the timing with fill passed
(``FILL TIMING PASS``, setup +0.0185 ns, hold +0.1184 ns, ``clk`` skew
0.1489 ns with fill), and the clock comparison with release 2.1's
arrivals gave ``CLOCK COMPARE PASS`` with its fault case:

.. code-block:: text

   # figure                             reference ns    layout ns  difference ps
   clk insertion func slow                    1.7623       1.7623           +0.0
   clk mean arrival func slow                 1.6052       1.6052           +0.0
   axil_clk insertion func slow               1.5776       1.5784           +0.8
   axil_clk mean arrival func slow            1.4980       1.4985           +0.4
   clk insertion func fast                    0.8034       0.8034           +0.0
   clk mean arrival func fast                 0.7277       0.7277           +0.0
   axil_clk insertion func fast               0.6756       0.6759           +0.3
   axil_clk mean arrival func fast            0.6412       0.6413           +0.1
   CLOCK COMPARE PASS

3 Release run
=============

On the same build, ``signoff run signoff/pns_segmenter_rev4.toml
--release -j 6 --out build/signoff/rev4_release`` gave::

   PASS  frozen       6 of 6 items passed, 232 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pns_segmenter-rev4: 31 passed; not applicable: rebuilt, levels, faults

in 1,101 s, beside the extra DRC run of section 5; the memory in use
peaked at 27,658 MB.

4 Releases 1.0.1 to 2.1
=======================

In the same ``make signoff``, the sign-off command gave::

   SIGNOFF PASS pns_segmenter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pns_segmenter-rev2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pns_segmenter-rev2-lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pns_segmenter-175: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pns_segmenter-rev3: 31 passed; not applicable: rebuilt, levels, faults

with their routed DEFs byte for byte as released (section 1), their loop
checks and timing with fill as in run 16, the known misses with fill of
revision 2 (setup -0.082 ns, ``clk`` skew 0.169 ns) and release 1.2
(``clk`` skew 0.161 ns) staying listed in ``tb/pending``, and release
2.1's clock comparison with release 2.0's passing as in run 16. Their
release runs were not repeated on this build.

5 Extra DRC rules
=================

The kit's extra DRC rules ran once on release 2.2's GDS, outside CI and
the release run: ``signoff run signoff/pns_segmenter_rev4.toml -D
decks=extra --only drc -j 3 --out build/signoff/rev4_extra_drc`` on this
build (final DEF ``1fd50a1f...312b5c36``, GDS sha256
``9352794f...5c91e752d``), started at 19:55 during the last sign-off run
of ``make signoff``. It took 2,384 s (40 minutes) beside the release run
and found no marker: PASS, 3 of 3 items, 862 rules run, with 0 shapes of
the database missing from the GDS and 0 cells differing. The SRAM is a
black box to the decks, and metal density was not checked. The run of
run 17 on the development build had been ended unfinished.

6 Timing on the kit's cell Liberty
==================================

``make kit-timing KIT_TIMING_LAYOUT=build/rev4/pnr
KIT_TIMING_PARASITICS=build/signoff/pns_segmenter-rev4/parasitics
KIT_TIMING_DIR=build/rev4/kit_timing KIT_TIMING_SUBJECT="release 2.2's"``
timed release 2.2 on the kit's cell Liberty, both modes at both corners,
plain and with fill, by the grade's path classes, on this build after
the release run; the generated tables are
``runs/18_release_2_2_kit_timing.rst``. The classes with a failing
endpoint are those of releases 2.0 and 2.1, with the same counts, all
setup in the functional mode at slow:

.. table:: Failing classes on the kit's cell Liberty, release 2.2 against release 2.1

   ==================================  =======  ================  ================
   Class                               Fill     Release 2.2       Release 2.1
   ==================================  =======  ================  ================
   ``clk`` to ``clk``, other           plain    127, -0.139 ns    127, -0.139 ns
   ``clk`` to ``clk``, other           with     317, -0.227 ns    317, -0.227 ns
   loop, from another register         with     28, -0.105 ns     28, -0.105 ns
   ``m_axis_tready`` to FIFO gates     with     2, -0.029 ns      2, -0.026 ns
   ==================================  =======  ================  ================

Hold passes in every class at both corners. The release 2.1 figures are
run 15's (``runs/15_release_2_1_kit_timing.rst``). A comparison of the
two generated tables (``diff``) shows these other changes: three fewer
endpoints in all (26,152 against 26,155), all in reset recovery and
removal (3,607 against 3,610), since the ECO ties the reset pins of
``write_ready``, ``read_ready`` and ``request_valid``; one endpoint moved
from the other pixel ports' class to ``clk`` to ``clk``, other; the
``m_axis_tready`` path to the FIFO gates and the other pixel ports' class
4 ps faster plain and 3 ps slower with fill, with no cell of those paths
changed, which was not analysed further; and the AXI4-Lite ports' setup
in the shift mode at slow, +16.859 ns against +28.082 ns. That last path starts at the ``axil_rst_n`` port and runs through the
reset bypass multiplexer of the shift mode and the spare AND2 to
WREADY: in the shift mode, where ``test_mode`` selects the port in place
of the synchronized AXI4-Lite reset, the ready outputs follow
``axil_rst_n`` through gates alone. The functional mode has no such path,
since there the ready outputs read the synchronizer's second flop. The
sign-off run times both modes and passes.

7 CI
====

``.ci/run`` ran with an empty ``HOME`` on a clean clone of commit
73daaf3, which adds only this record, the kit timing tables, the pending
rows, the integration notes' shift-mode sentence and the README to the
released commit's files, with no other run of the project on the
machine, and passed with all 29 streams in 1,668 s (28 minutes, 20:32:45
to 21:00:33), against the limit of 60 minutes and the aim of 30. The last
streams to end were revision 4's unit benches (531 s, ending 20:59:42)
and bench (466 s, ending 21:00:33). Its build folder held 19 GB at the
end; it was not sampled while running.
