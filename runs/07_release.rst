.. ===========================================================================
.. 07_release.rst : release 1.0 from a clean checkout
.. ===========================================================================

=================================
Run 07: Release 1.0
=================================

1 Runs
======

A clean clone of commit 221399e, with the lock beside it and an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: the
whole flow from synthesis to GDS, the views and their check, the
four-state reset and scan shift simulations, the floorplan and route
checks, equivalence and its failing case, the sign-off command's whole run
(SIGNOFF PASS, 29 checks, 41 minutes in all) and the loop check with its
failing case. The routed DEF came out byte for byte equal to that of run 06,
and the record was unchanged. The clone was then brought to commit 44ae713,
which adds only documents and pictures, and ``signoff run
signoff/pns_segmenter.toml --release -j 8`` ran on the same build in 31
minutes. ``signoff/pending`` is empty. Its verdict lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  macros       7 of 7 items passed, 335 s
   PASS  antenna      1 of 1 items passed, 378 s
   PASS  crossings    3 of 3 items passed, 401 s
   PASS  placement    3 of 3 items passed, 465 s
   PASS  bench        15 of 15 items passed, 486 s
   PASS  parasitics   3 of 3 items passed, 498 s
   PASS  electrical   19 of 19 items passed, 499 s
   PASS  corners      12 of 12 items passed, 508 s
   PASS  slack        42 of 42 items passed, 508 s
   PASS  coverage     3 of 3 items passed, 770 s
   PASS  exceptions   3 of 3 items passed, 822 s
   PASS  clocks       16 of 16 items passed, 822 s
   PASS  constrained  19 of 19 items passed, 822 s
   PASS  sdc          21 of 21 items passed, 823 s
   PASS  routing      6 of 6 items passed, 994 s
   PASS  power        4 of 4 items passed, 1100 s
   PASS  gatesim      22 of 22 items passed, 1308 s
   PASS  ir           2 of 2 items passed, 1453 s
   PASS  rtl          7 of 7 items passed, 1587 s
   PASS  lvs          10 of 10 items passed, 1668 s
   PASS  mutants      2 of 2 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 1852 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pns_segmenter: 30 passed; not applicable: frozen, rebuilt, levels, faults

Four checks are not applicable: the configuration freezes nothing and
lists no committed view, no hardened block and no fault of its own. CI (``.ci/run``) passed on a clean
clone of commit 44ae713 in 1,650 s.

2 Main figures
==============

The figures below are from ``report.json`` of the release run.

.. table:: Release figures (run 07)

   ==========================================  =================================
   Figure                                      Value
   ==========================================  =================================
   Setup slack, worst of modes and corners     +0.428 ns (func, slow)
   Hold slack, worst of modes and corners      +0.092 ns (fast, both modes)
   ``clk`` latency, slow / fast                1.648 / 0.740 ns
   ``clk`` skew; port skew                     0.158 ns; 0.081 ns
   Clock slew at registers (typical)           118 ps (limit 150)
   Power on the workload; clock share          75.2 mW; 20.5 mW
   Static drop, VDD / VSS                      0.141% / 0.072% (limit 3%)
   Die area                                    2,883,045 um2 (goal at most 2,883,100)
   Synthesized cells                           67,677 (ceiling 136,000)
   Throughput                                  1000 pixels/kcycle (goal at least 1000)
   Mutants caught, all / control               28 of 30 / 18 of 20, by the top bench
   Coverage, lines / branches                  99.7% / 98.8%
   Exceptions; excepted endpoints              6; 412
   ==========================================  =================================

3 Worst paths by mode and corner
================================

Each line gives the worst path of the release run's timing reports, with
its slack in ns.

.. code-block:: text

     func   slow  setup   +0.428  m_axis_tready to u_pixel_output/fifo_entry[20].u_gate.u_cell_region3
     func   slow  hold    +0.276  u_pixel_input/beat_pixel[5]$_DFF_P_ to u_line_buffers/reference_line[2].u_line.u_sram
     func   typ   setup   +1.389  m_axis_tready to u_pixel_output/fifo_entry[20].u_gate.u_cell_region3
     func   typ   hold    +0.161  u_pixel_input/beat_pixel[5]$_DFF_P_ to u_line_buffers/reference_line[2].u_line.u_sram
     func   fast  setup   +1.925  m_axis_tready to u_pixel_output/fifo_entry[20].u_gate.u_cell_region3
     func   fast  hold    +0.092  u_line_buffers/reference_write[0]$_DFFE_PN1P_ to u_line_buffers/reference_line[0].u_line.u_sram
     shift  slow  setup  +23.171  rst_n to u_classifier/class_gen[19].u_distance_unit.word_gen[0].stored[1][5]$_DFF_PN0_
     shift  slow  hold    +0.276  u_pixel_input/beat_pixel[5]$_DFF_P_ to u_line_buffers/reference_line[2].u_line.u_sram
     shift  typ   setup  +25.333  rst_n to u_classifier/class_gen[19].u_distance_unit.word_gen[0].stored[1][5]$_DFF_PN0_
     shift  typ   hold    +0.161  u_pixel_input/beat_pixel[5]$_DFF_P_ to u_line_buffers/reference_line[2].u_line.u_sram
     shift  fast  setup  +26.581  rst_n to u_classifier/class_gen[19].u_distance_unit.word_gen[0].stored[1][5]$_DFF_PN0_
     shift  fast  hold    +0.092  u_line_buffers/reference_write[0]$_DFFE_PN1P_ to u_line_buffers/reference_line[0].u_line.u_sram

The worst function setup path ends on a clock gate copy's enable in the
output FIFO, from ``m_axis_tready``; the worst hold paths end on SRAM data
inputs at the fast corner, which the hold margin of 0.1 ns was set for.

4 Not checked
=============

The kit's extra DRC rules were not run, as for a release of over 10,000
cells, and metal density was not checked; the SRAMs are black boxes to DRC
and LVS. At a release only the top bench counts for mutants, so survivor 16
(a clock gate's test pin inverted) stands in this run; the clock-gate
bench, which the whole runs of ``make signoff`` and CI include, catches it
(29 of 30 there). Survivors 3, 108 and 111 change no port within what the
interface specifies (``tb/README.rst``). The clock tree misses its
insertion and skew aims (run 06, section 5).
