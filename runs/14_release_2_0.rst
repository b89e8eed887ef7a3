.. ===========================================================================
.. 14_release_2_0.rst : release 2.0, the 175 MHz grade, from a clean checkout
.. ===========================================================================

===========================
Run 14: Release 2.0
===========================

1 Build
=======

A clean clone of commit df012df, with the lock beside it and an empty
build folder, ran ``make signoff THREADS=6 SIGNOFF_ARGS=--record``. It
built release 1.0's floorplan and revision 2's sources, then the two
streams side by side: releases 1.0.1, revision 2 and 1.2 in one, release
2.0 in the other. An earlier clone of commit 98af1c4 had been stopped at
its sign-off runs, once the views of the grade's development build showed
the hand-off SDC fault of run 13, section 7; its routed DEFs were the
same as those below.

.. table:: Routed DEFs of the release build (sha256)

   ============  ========================  =======================
   Release       Routed DEF                Equal to
   ============  ========================  =======================
   1.0.1         ``e81aacad...e2403ea5``   run 08, as released
   1.1           ``a5179e5c...da90f1``     run 09, as released
   1.2           ``8723b3e2...6b94083``    run 11, as released
   2.0           ``8677ec0b...5775ef3``    run 13's development build
   ============  ========================  =======================

The grade's GDS differs from the development build's in its bytes only
by the time stamps of its header: KLayout's layout comparison finds the
two equal.

2 Checks of release 2.0
=======================

In the build, the grade's floorplan check passed with its chain and spare
figures of run 13, its spare cases failed as they must, the route check
passed, equivalence of the routed netlist with revision 2's patched RTL
exited 0, all 16 chains shifted, the views were written with the grade's
constraints (``sdc_clocks: PASS ... axil_clk 11.4280 ns, clk 5.7140 ns``)
and the views check, its chip-level trial and their fault cases passed,
and the footprint check found the abstract equal to release 1.2's. The
sign-off command gave::

   SIGNOFF PASS pns_segmenter-175: 30 passed; not applicable: rebuilt, levels, faults, record

with the figures of run 13 (78.786 mW, setup +0.14453 ns, hold
+0.11543 ns), and wrote no new row to ``runs/signoff.csv``, whose rows
were committed from run 13. The loop check and the timing with fill
passed as in run 13 (``LOOP PASS``, ``FILL TIMING PASS``).

3 Release run
=============

On the same build, ``signoff run signoff/pns_segmenter_175.toml
--release -j 4 --out build/signoff/g175_release`` gave::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pns_segmenter-175: 31 passed; not applicable: rebuilt, levels, faults

in 55 minutes beside the build's other stream.

4 Releases 1.0.1 to 1.2
=======================

In the same ``make signoff``, the sign-off command gave::

   SIGNOFF PASS pns_segmenter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pns_segmenter-rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pns_segmenter-rev2-lp: 30 passed; not applicable: rebuilt, levels, faults, record

and the loop checks of releases 1.0.1 and 1.2 and the timing with fill
of revision 2 and release 1.2 gave ``LOOP PASS`` and the known misses
with fill that ``tb/pending`` lists (two for revision 2, as release 1.1's
run 11 figures, and the ``clk`` skew of release 1.2). The views checks of the three
releases now also compare the written clocks with their constraints, and
passed. Their release runs were not repeated on this build.
``make signoff`` exited 0 after 3 hours 33 minutes, the extra DRC run and
the release run of section 3 running beside it for part of that time.

5 Extra DRC rules
=================

The kit's extra DRC rules ran once on release 2.0's GDS, outside CI and
the release run: ``signoff run signoff/pns_segmenter_175.toml -D
decks=extra --only drc -j 3 --out build/signoff/g175_extra_drc`` on the
development build, whose routed DEF is byte for byte the release build's
and whose GDS is layout-equal to it. It took 86 minutes beside the
release build (the drc check 5,144 s) and found no marker: PASS, 3 of 3
items, 862 rules run. The SRAM is a black box to the decks, and metal
density was not checked.

6 CI
====

The landing check after a stop, which ends every other run, ran ``.ci/run``
on a clean checkout of commit 98af1c4 and passed in 2,254 s (38 minutes), against the
limit of 60 minutes and the aim of 30. CI's streams at that commit are
those of this release; the views checks' clock comparison, added since,
takes seconds.

The landing check on commit e660be0 failed after 2,470 s: the fault case
of release 1.2's route check could not write its altered DEF (``awk:
write failure (No space left on device)``). In the part of its output on
record, no other stream failed. The disk was shared with this project's
release and trial builds outside the checkout, 106 GB of them, of which
52 GB were removed. ``.ci/run`` was then run on a clean clone of e660be0, with an
empty ``HOME`` and no other run of this project on the machine, and
passed with all 17 streams in 2,693 s (45 minutes, 21:15:43 to 22:00:36);
the build folder, sampled every 30 s with ``du``, peaked at 14,097,636
KiB (13.4 GiB). ``.ci/run`` now refuses to start with less than 16 GiB
free (``CI_DISK_NEED_GIB``), and was seen to refuse with a demand of
100,000 GiB, with a value that is not a number and with unreadable
``df`` output.
