.. ===========================================================================
.. 16_release_2_1.rst : release 2.1 from a clean checkout
.. ===========================================================================

===========================
Run 16: Release 2.1
===========================

1 Build
=======

A clean clone of commit 81add28, with the lock beside it and an empty
build folder, ran ``make signoff THREADS=6``. It built release 1.0's
floorplan and revision 2's sources, then the two streams side by side:
releases 1.0.1, 1.1 and 1.2 in one; release 2.0 followed by release 2.1's
metal ECO on it in the other, each with its checks and views. The
sign-off runs followed in two streams, releases 1.0.1 to 1.2 in one and
release 2.0 then release 2.1 in the other, and last the comparison of
release 2.1's clock arrivals with release 2.0's. ``make signoff`` exited
0 after 4,202 s (1 hour 10 minutes, 05:39:45 to 06:49:47), the release run of section 3 running beside it for its last 19 minutes; the memory in use, sampled every 20 s, peaked at
36,698 MB of 47 GB.

.. table:: Routed DEFs of the release build (sha256)

   ============  ========================  ====================================
   Release       Routed DEF                Equal to
   ============  ========================  ====================================
   1.0.1         ``e81aacad...e2403ea5``   run 08, as released
   1.1           ``a5179e5c...da90f1``     run 09, as released
   1.2           ``8723b3e2...6b94083``    run 11, as released
   2.0           ``8677ec0b...5775ef3``    run 14, as released
   2.1           ``bdc34eeb...118c8c8c``   run 15's development build
   ============  ========================  ====================================

The first release build, a clean clone of commit 7ab7ce9, ran the five
sign-off runs in three streams, release 2.1's beside release 2.0's. With
three runs side by side, 28 minutes into the sign-off runs, the kernel
stopped release 2.1's run for want of memory (``Out of memory: Killed
process ... anon-rss:8690900kB``), after releases 1.0.1, 1.1 and 2.0 had
given SIGNOFF PASS and with all five routed DEFs as above. The build was
stopped. Commit 81add28 runs release 2.1's sign-off after release 2.0's
in one stream, as ``make signoff`` ran two runs side by side before
release 2.1.

2 Checks of release 2.1
=======================

In the build, every check of release 2.1 that ``make signoff`` runs
passed, as in run 15: the map's fault case; the ECO in two rounds
(``spare_1_7_mux2`` left out for want of pin access) with 0 router DRC
markers and 0 unrouted nets; ``eco routes: PASS`` with 25 nets rerouted,
25 listed, and its fault case; ``FLOORPLAN PASS`` with 8 used and 523
free spares, and the spare check failing on each of its six faults; the
layer comparison with release 2.0's GDS (differences only on Metal1 to
Metal5 and Via1 to Via4) and its GatPoly fault case; equivalence of the
routed netlist with revision 3's patched RTL (``Verdict: EQUIVALENT
(exit 0)``); ``SCAN SHIFT PASS: 16 chains`` with release 2.0's lengths
and the length comparison's fault case; revision 3's four unit scripts
and the four-state reset check; the views with the chip-level trial,
the views check and its fault cases, and ``FOOTPRINT PASS`` against
release 2.0's abstract. The sign-off command gave::

   SIGNOFF PASS pns_segmenter-rev3: 31 passed; not applicable: rebuilt, levels, faults

with the figures of run 15 (78.679 mW, 18.47 mW of tree and gates, setup
+0.14449 ns, hold +0.11543 ns, 25 nets rerouted, 0 cells added, removed,
resized or moved), its record check comparing them with the rows that
run 15 wrote (17 of 17). The loop check and the timing with fill passed
(``LOOP PASS``, ``FILL TIMING PASS``, setup +0.0185 ns with fill), and the
clock comparison with release 2.0's arrivals gave ``CLOCK COMPARE PASS``,
every figure within 0.1 ps, with its fault case. The views' clock
insertion is 1.473 and 1.472 ns at slow, as release 2.0's.

3 Release run
=============

On the same build, ``signoff run signoff/pns_segmenter_rev3.toml
--release -j 6 --out build/signoff/rev3_release`` gave::

   PASS  frozen       6 of 6 items passed, 234 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pns_segmenter-rev3: 31 passed; not applicable: rebuilt, levels, faults

in 902 s beside the end of ``make signoff``.

4 Releases 1.0.1 to 2.0
=======================

In the same ``make signoff``, the sign-off command gave::

   SIGNOFF PASS pns_segmenter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pns_segmenter-rev2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pns_segmenter-rev2-lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pns_segmenter-175: 31 passed; not applicable: rebuilt, levels, faults

with their routed DEFs byte for byte as released (section 1), and their
loop checks and timing with fill as in run 14, the known misses with
fill of revision 2 and release 1.2 staying listed in ``tb/pending``.
Their release runs were not repeated on this build.

5 Extra DRC rules
=================

The kit's extra DRC rules were not run again on this build: they ran
once on release 2.1's GDS in run 15, section 10, on the development
build, whose routed DEF is byte for byte this build's. The GDS of this build differs from the development build's in its bytes,
and ``scripts/gds_layers.py compare`` with no layer allowed to differ
finds all 34 layers of the two equal.

6 CI
====

``.ci/run`` ran with an empty ``HOME`` on a clean clone of commit
264772c, which adds only this record and the README to the released
commit's files, with no other run of the project on the machine, and
passed with all 23 streams in 929 s (15.5 minutes, 06:54:46 to 07:10:15),
against the limit of 60 minutes and the aim of 30. The earlier local runs
are in run 15, section 9.
