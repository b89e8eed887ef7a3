.. ===========================================================================
.. 08_release_1_0_1.rst : release 1.0.1 from a clean checkout
.. ===========================================================================

=================================
Run 08: Release 1.0.1
=================================

1 Change
========

Release 1.0's LEF abstract came from the layout tool's own abstract writer
with every occupied layer obstructed over the whole outline, so the chip
could not place its process monitor in the 250 um keep-out square without
cutting the abstract by hand. ``flow/abstract.tcl`` now writes the abstract
from the routed database. It finds the keep-out as the placement blockage
that is also obstructed on Metal1 to Metal5, leaves it open on those
layers, obstructs it on TopMetal1 where the supply straps cross it, and
gives the outline less the square as the OVERLAP footprint. Every signal
pin carries the gate area of the cells that its net meets (inputs) or the
diffusion area of its driver and diodes, with the metal and cut area of
its wiring by layer. The abstract of release 1.0 already carried antenna
figures on 211 of its 224 signal pins; the 13 inputs that the macro does
not read had none and now state a gate area of 0.

The views check gained a chip-level trial (``make views-trial``): a small
top with the macro and six kit cells in the square, joined to the top's
north and east edges, routed on Metal2 to Metal5. The layout, RTL and
testbench are release 1.0's.

2 Runs
======

A clean clone of commit 2827155, with the lock beside it and an empty
build folder, ran ``make signoff THREADS=8``: the whole flow from synthesis
to GDS, the views and their check with the trial and its two failing
cases, the four-state reset and scan shift simulations, the floorplan and
route checks, equivalence (exit 0) and its failing case, the sign-off
command's whole run (SIGNOFF PASS, 30 checks) and the loop check with its
failing case, in 43 minutes. ``signoff run signoff/pns_segmenter.toml
--release -j 8`` then ran on the same build in 29 minutes. ``signoff/pending``
is empty. The main figures of its report equal run 07's: setup +0.428 ns,
hold +0.092 ns, ``clk`` latency 1.648 ns and skew 0.158 ns, 75.2 mW, static
drop 0.141%, 0 router violations.
Its verdict lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  crossings    3 of 3 items passed, 252 s
   PASS  antenna      1 of 1 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  placement    3 of 3 items passed, 322 s
   PASS  grid         7 of 7 items passed, 395 s
   PASS  macros       7 of 7 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 660 s
   PASS  electrical   19 of 19 items passed, 662 s
   PASS  slack        42 of 42 items passed, 680 s
   PASS  corners      12 of 12 items passed, 682 s
   PASS  coverage     3 of 3 items passed, 712 s
   PASS  bench        15 of 15 items passed, 847 s
   PASS  exceptions   3 of 3 items passed, 1042 s
   PASS  constrained  19 of 19 items passed, 1042 s
   PASS  clocks       16 of 16 items passed, 1042 s
   PASS  sdc          21 of 21 items passed, 1043 s
   PASS  routing      6 of 6 items passed, 1083 s
   PASS  power        4 of 4 items passed, 1210 s
   PASS  gatesim      22 of 22 items passed, 1384 s
   PASS  lvs          10 of 10 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 1570 s
   PASS  mutants      2 of 2 items passed, 1706 s
   PASS  rtl          7 of 7 items passed, 1734 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pns_segmenter: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF (``build/pnr/final.def``) was compared with the one of
release 1.0's clean build (run 07) by sha256 and is byte for byte the same
(``e81aacad...e2403ea5``), so the GDS, netlist and every sign-off figure
of the layout are release 1.0's.

The trial's report from ``make signoff``::

   pins read with antenna figures checked: 224
   placement: a fault on the macro's outline, judged by its footprint below
   monitor cells placed: 6
   nets routed: 10, router violations: 0
   antenna violations: 0
   TRIAL PASS
   views-trial-fault: PASS, the trial fails on the fully obstructed abstract (34 misses)
   and on the abstract without antenna figures (224 misses)

On release 1.0's abstract the trial reports the six monitor cells inside
the footprint, the 13 inputs without a gate area and a global route that
stops with congestion, because every pin and the square lie under the
obstruction. Without antenna figures it reports every one of the 224
signal pins and nothing else.

3 Loop
======

The loop check on sign-off's slow parasitics, from the same run::

   loop proper  paths that start and end in a loop register
   any start    every path that ends in a loop register, from any register or port

   part         slack ns  worst path
   loop proper     0.689  u_noise_tracker/loop_variance[6]$_DFF_P_/Q -> u_noise_tracker/variance_entry[8].variance[22]$_DFF_PN0_/D
   class select    3.347  u_noise_tracker/variance_entry[5].variance[2]$_DFF_PN0_/Q -> u_noise_tracker/pre_variance[2]$_SDFF_PP0_/D
   to itself       0.910  u_noise_tracker/loop_variance[6]$_DFF_P_/Q -> u_noise_tracker/loop_variance[22]$_DFF_P_/D
   write-back      0.689  u_noise_tracker/loop_variance[6]$_DFF_P_/Q -> u_noise_tracker/variance_entry[8].variance[22]$_DFF_PN0_/D
   any start       0.534  u_noise_tracker/pre_forward$_SDFF_PP0_/Q -> u_noise_tracker/variance_entry[8].variance[22]$_DFF_PN0_/D

4 Not checked
=============

OpenROAD's detailed placer and placement check read only the macro's
outline, not its OVERLAP footprint, so the trial fixes the stand-in cells
on free sites in the square and judges their overlap with the footprint
itself; a placer that reads OVERLAP was not tried. The wiring area in the
antenna figures adds every wire and via shape of the net, so overlaps count
twice and the figure is an upper bound. What run 07 leaves unchecked still
holds: the kit's extra DRC rules and metal density, and the clock tree's
insertion and skew aims.
