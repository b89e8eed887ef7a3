.. ===========================================================================
.. 09_release_1_1.rst : release 1.1, revision 2 as an ECO, from a clean checkout
.. ===========================================================================

=====================================
Run 09: Release 1.1 (Revision 2)
=====================================

1 Change
========

Revision 2 adds the per-swath defect counts DEFECTS (0x010) and
LAST_DEFECTS (0x014) in the new unit ``defect_count`` and reads ID
0x504E5302 (``doc/interface.rst``, ``doc/specification.rst`` section 8).
The RTL and testbench change are patches in ``eco/rev2/`` that make applies
to a copy in ``build/rev2/src``; ``rtl/`` and ``tb/`` stay release 1.0's.
The layout is an ECO on release 1.0's routed database
(``flow/eco_rev2.tcl``, steps patch, place, clock, scan, route, scratch and
finish): the changed registers' fan-in cones are copied from the patched
copy's synthesized netlist and the dead gates swept, the new cells placed
in the output region with every existing cell locked, the new clock gates
hung on free tap and branch slots of the designed tree, the new scan flops
added to chains 11 to 14, and only the changed nets routed in a scratch
session that holds every other net as special wiring, whose wiring is then
spliced back into the patched layout.

2 Runs
======

A clean clone of commit 3d4c036, with the lock beside it and an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in
38 minutes: release 1.0's flow from synthesis to GDS with its views, own
checks and sign-off (SIGNOFF PASS, 29 checks, the routed DEF's sha256
``e81aacad...e2403ea5`` equal to release 1.0's), its loop check, then
revision 2: the patched copy and its synthesis, the ECO to the routed
database and GDS, the route check and its failing case, the views and
their check with the chip-level trial and its failing cases, the unit
benches with their faults, the four-state reset simulation, the scan shift
simulation of the ECO's layout, equivalence of the ECO's routed netlist
with the patched RTL (the equivalence tool exits 0), the sign-off command on
``signoff/pns_segmenter_rev2.toml`` (SIGNOFF PASS, 30 checks) and the loop
check of the ECO's layout with its failing case. Revision 2's routed DEF
has sha256 ``a5179e5c...da90f1``, and ``make picture-rev2`` drew the same
bytes as the committed pictures from it. On the same build,
``signoff run signoff/pns_segmenter_rev2.toml --release -j 8`` gave
SIGNOFF PASS (31 checks, record included) in 13 minutes, and
``signoff run signoff/pns_segmenter.toml --release -j 8`` gave SIGNOFF PASS
for release 1.0.1 (section 5). ``signoff/pending`` is empty.
``runs/signoff.csv`` gained revision 2's 16 figures from the
``--record`` run, and the release run's record check compared them with
the build (18 of 18 items).

Verdict lines of the revision 2 release run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  crossings    3 of 3 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  bench        15 of 15 items passed, 172 s
   PASS  macros       7 of 7 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 204 s
   PASS  corners      12 of 12 items passed, 209 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  frozen       8 of 8 items passed, 281 s
   PASS  exceptions   3 of 3 items passed, 314 s
   PASS  constrained  19 of 19 items passed, 315 s
   PASS  clocks       16 of 16 items passed, 315 s
   PASS  sdc          21 of 21 items passed, 315 s
   PASS  power        4 of 4 items passed, 499 s
   PASS  routing      6 of 6 items passed, 517 s
   PASS  gatesim      22 of 22 items passed, 519 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  lvs          10 of 10 items passed, 727 s
   PASS  rtl          7 of 7 items passed, 756 s
   PASS  drc          3 of 3 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pns_segmenter-rev2: 31 passed; not applicable: rebuilt, levels, faults

The frozen check against release 1.0's routed DEF: ports, pins, pin order,
outline, placement, clock tree and TopMetal1 with 0 changes, the
placement's ``except`` allowing the 109 swept cells and the clock tree's
the new tree cells and gated branches, and no ``except`` name that matches
no change. The goals: ``cells_moved`` 0 (at most 0), ``nets_rerouted`` 785
(at most 785), ``clock_skew_ns`` 0.156 (at most 0.158), and
``cells_added_removed_resized`` 619 (510 added, 109 removed, 0 resized).

3 Before and after
==================

Release 1.0's figures are from the release 1.0.1 run of section 5, revision
2's from its release run, both on the build of section 2; the table is
written by ``make table-rev2``. Chain 15, on ``axil_clk``, holds 95 flops
in both.

.. include:: 09_release_1_1_table.rst

The worst setup path of revision 2 is new: the count's increment, from
``u_defect_count/defects[1]`` to ``defects[20]``, at +0.163 ns at the slow
corner. The sign-off run's slack check covers every path of both modes at
every corner, so every release 1.0 path meets timing; the loop lost 20 ps
(+0.689 to +0.669 ns) and the paths into it from any start 6 ps, from the
coupling of the new wires beside held ones. Hold is unchanged to the
picosecond. The ECO's own timing report, on the flow's extraction, gave
setup +0.287 ns and hold +0.086 ns at the fast corner.

4 The ECO stage
===============

From the logs of the stages in ``build/rev2/pnr``:

- Patch: the cone report lists 100 new registers, 2 new clock gates, 34
  changed registers (the read response and the ID bits), 293 cone cells
  (104 in ``u_control_regs``, 189 in ``u_defect_count``), 395 new nets and
  22 reused nets, each reused only where the routed layout computes the
  same function. 109 cells of the old read mux were swept.
- Place: 4,732 fill cells were taken out of the unit windows; new cells
  were placed with every existing cell locked and moved 152 um at most;
  26 signals of existing nets were tapped by 22 new buffers, and 49 cells
  were added by repair of a touched net.
- Clock: free slots found by query were six tap slots and two branch
  slots. The count gate went on a tap slot 69 um away, the swath gate on
  one 317 um away and the ungated group on a new tap in a free branch
  slot. The groups' arrivals at slow are 1.557, 1.575 and 1.592 ns
  against an aim of 1.573 ns, the mean arrival of every eighth existing
  ``clk`` register (1,334 of them); every new ``clk`` pin is 8 cells from the port, as every
  existing one. 20 cells were added by timing repair of a new path.
- Scan: 25 new flops on each of chains 11 to 14.
- Route: 785 changed nets routed with 78,008 nets held; 7 new cells moved
  for pin access; 0 router DRC markers and 0 unrouted nets. The route
  check found 785 nets with changed wiring, exactly the 785 listed, and
  fails when one held net is moved by a track.

The layout picture with the new cells marked is ``runs/layout_rev2.png``,
with a zoom of the output region in ``runs/layout_rev2_zoom.png``, both
drawn by ``make picture-rev2``.

5 Release 1.0.1 on the same build
=================================

``signoff run signoff/pns_segmenter.toml --release -j 8`` on the build of
section 2, after revision 2's release run, gave SIGNOFF PASS (30 checks,
record included; frozen does not apply) in 13 minutes, with the figures
of run 08: setup +0.428 ns, hold +0.092 ns, ``clk`` latency 1.648 ns and
skew 0.158 ns, 75.24 mW, static drop 0.141%, 0 router violations. Its
routed DEF is byte for byte release 1.0's (section 2), and its loop check
in ``make signoff`` passed with the figures of run 08.

6 Continuous integration
========================

``.ci/run`` on a clean clone of commit 3d4c036 with an empty HOME, at
``THREADS=4`` beside the runs above, passed in 27 minutes. On a clean
clone of commit 528a36c (the content stamps of section 7) at the default
``THREADS=8``, alone on the machine, it passed in 20 minutes, within its
30-minute aim. It adds to release 1.0.1's CI the patched copy's synthesis
and bench sign-off, its unit benches and four-state reset check, the ECO
through routing with its route check and failing case, the scan shift
simulation of the ECO's layout and its equivalence.

7 Not run or not checked
========================

``make rev2-bench-faults`` (the top-level bench on faulty copies of the
patched RTL, one for each new check) is not part of ``make signoff`` or
CI, as it can take 45 minutes. It ran on commit 41bee8e's bench patch,
which is release 1.1's, in 16 minutes, and each of the nine faults failed
its run (``defect_faults: PASS, every fault fails its run``): the release
ID, a count one delivery late, the first flagged delivery lost, the last
swath's number lost, FLUSH or CLEAR_ALL clearing the counts, the AXI4-Lite
reset clearing them, another address decoded as DEFECTS, and counters
reset only behind closed gates. The ``rtl`` check of revision 2 rests 65
of 35,243 compare points on 20,000 random cycles rather than a proof, as
release 1.0.1's rests 58 of 34,943 in the same run; equivalence of the
routed netlist with the patched RTL is proved by ``make
rev2-equivalence``.

After the release run the ECO's steps in ``eco/eco.mk`` got content
stamps (commit 7a3daa0); before, they reran on file dates. The ECO rebuilt
with them on a copy of the build of section 2 gave the same routed DEF
(sha256 ``a5179e5c...da90f1`` in both) and a GDS whose layout KLayout's
comparison finds identical to the release's (the files differ in their
header's date). A new date on the scripts or DEFs then reran no step, and
a changed splice script reran the splice alone, whose DEF was unchanged.
The GDS merge and the hand-off views got content stamps next (commit
528a36c). Written again with them on the same copy, the views of both
layouts were byte for byte the same as before, but for the GDS copies,
whose header holds the date; a new date on the views script and the
routed DEF then rewrote none.

What run 07 leaves unchecked still holds: the kit's extra DRC rules and
metal density, and the clock tree's insertion and skew aims (insertion
1.651 ns against 1.5 ns).

8 After the release
===================

A clean clone of commit 658dd16, which holds the content stamps of
section 7, ran ``make signoff THREADS=8`` in 37 minutes: SIGNOFF PASS for
``pns_segmenter`` (30 checks, record included) and for
``pns_segmenter-rev2`` (31 checks, record included), both loop checks,
the route check and both equivalence runs (the equivalence tool exits 0). The routed
DEFs are byte for byte release 1.0's (``e81aacad...e2403ea5``) and
revision 2's (``a5179e5c...da90f1``).
