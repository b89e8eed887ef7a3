.. ===========================================================================
.. 11_release_1_2_repair.rst : release 1.2 with the setup repair
.. ===========================================================================

=========================================
Run 11: Release 1.2 (Setup Repair, Fill)
=========================================

1 Change
========

Run 10 built release 1.2 with every target met but the setup floor of
0.320 ns: four endpoints of the defect counter's increment lay below it in
release 1.1 already, and the recovery could only hold them. With the
fill's capacitance modelled, the counter path read -0.093 ns, the clock
slew at slow 0.211 ns and the ``clk`` skew 0.170 ns. The ECO
(``flow/eco_power.tcl``) now repairs setup in every round and times its
later rounds with the fill's capacitance (specification, section 9.3):

- Each round raises every endpoint below 0.350 ns by the measured best of
  a larger logic cell on the worst path, a smaller leaf above the
  capturing register or a larger leaf above the launching register.
- The second and third rounds time the slow corner of the function mode
  on the round before's extraction raised by the fill fraction of 10%, as
  a fifth scene. Clock pins over 0.195 ns of slew there get their cells
  back, and groups outside a 0.148 ns band of ``clk`` arrival with fill are
  moved toward it, where that narrows the spread.

Nothing else changed: the windows, the tree moves of the first round, the
routing of the changed nets and the frozen table are run 10's, and
``rtl/``, ``tb/`` and ``eco/rev2/`` are release 1.1's.

2 Setup repair
==============

On release 1.1's parasitics the endpoints below the floor were
``defects[20]`` (+0.162 ns), ``defects[23]`` (+0.276 ns), ``defects[19]``
(+0.298 ns) and ``defects[22]`` (+0.318 ns). The path to ``defects[20]``
runs through 16 cells from ``defects[1]``, among them a ``sg13g2_buf_1``
rebuffer into a ``sg13g2_nor2b_1`` with 0.348 ns of slew. The repair of
the first round took three moves, each the best of its step:

.. table:: Setup repair, first round, on release 1.1's parasitics

   ====================  ==================  ==================  ===============
   Cell                  From                To                  Shortfall (ns)
   ====================  ==================  ==================  ===============
   ``rev2_cell_160``     ``sg13g2_nor2b_1``  ``sg13g2_nor2b_2``  0.373 to 0.106
   ``rev2_clk_leaf_13``  ``sg13g2_buf_4``    ``sg13g2_buf_8``    0.106 to 0.023
   ``rev2_clk_leaf_11``  ``sg13g2_buf_2``    ``sg13g2_buf_1``    0.023 to 0
   ====================  ==================  ==================  ===============

The shortfall is the sum over endpoints of their slack below 0.350 ns.
``rev2_clk_leaf_13`` drives the clock pins of ``defects[0]``, ``[1]``,
``[4]`` and ``[10]``, which launch the path, and ``rev2_clk_leaf_11``
those of ``defects[7]``, ``[8]``, ``[20]`` and ``[23]``, which capture it;
both keep every pin below them in its window. On the first round's
extraction ``defects[22]`` read +0.337 ns, and the second round took
``rev2_clk_leaf_13`` one size further, to ``sg13g2_buf_16``; no further
move helped ``defects[22]``, which ended at +0.340 ns in the ECO's last
reading.

3 The rounds
============

.. table:: The ECO's rounds

   =====  ========================================  =============  ==============  ===============
   Round  Cells changed                             Nets rerouted  Of these, for   Setup, its own
                                                                   pin access      reading (ns)
   =====  ========================================  =============  ==============  ===============
   1      1,421 resized, one of them a logic cell   3,861          1,903           +0.360
   2      135 changed, 50 of them for skew          592            373             +0.337
          with fill
   3      12 put back                               60             45              +0.340
   =====  ========================================  =============  ==============  ===============

The ECO's own timing reads the sign-off command's extraction with the
sign-off's cell views: on release 1.1 it read +0.162 ns where sign-off
reads +0.163 ns, and its last reading, +0.340 ns on the second round's
extraction, stands against +0.341 ns at release 1.2's sign-off.

With fill, the second round read ``clk`` from 1.6286 to 1.7928 ns at the
slow corner (a spread of 0.164 ns); its band moves brought 31 of 36 late
and 11 of 12 early groups inside 0.148 ns and the spread to 0.161 ns. In
the third round, on the second round's extraction, the spread read
0.161 ns and no move narrowed it, so the round undid its band moves. The
groups left outside have their latest pins behind ``sg13g2_buf_4`` or
delay-cell gate buffers whose leaves share a weak middle: a larger leaf
loads the middle and makes its other leaves later, and a larger middle
moves the group more than its 80 ps window allows (the ECO's report
``reports/1_resize.band.rpt`` of each round lists the groups).

4 Sign-off
==========

Release 1.2's sign-off in the release build gave SIGNOFF PASS (section 7),
with the same figures as on the development build. The goals:

.. table:: Goals of release 1.2 (sign-off)

   ==========================================  ================  ================  ================
   Figure                                      Goal              Run 10            Run 11
   ==========================================  ================  ================  ================
   Power, sustained workload (mW)              at most 72.0      71.21             71.27
   Tree cells and clock gates (mW)             at most 18.0      16.65             16.71
   Setup, worst, slow (ns)                     at least 0.320    +0.156            +0.341
   Hold, worst, fast (ns)                      at least 0.035    +0.078            +0.078
   ``clk`` skew (ns)                           at most 0.158     0.153             0.149
   ``clk`` mean arrival, slow / fast (ns)      1.601 to 1.701,   1.664 / 0.742     1.663 / 0.742
                                               0.716 to 0.766
   Cells moved                                 0                 0                 0
   Nets rerouted                               listed nets       3,747             3,901
   ==========================================  ================  ================  ================

The loop check reads +0.626 ns for the loop proper and +0.536 ns from any
start, and the static drop is 0.141% on VDD. The full before-and-after
tables are in ``runs/11_release_1_2_table.rst`` (generated by ``make
table-lp``).

5 Timing with fill
==================

``make lp-fill-timing`` times release 1.2 on its sign-off parasitics and
on a copy raised by 10%:

.. table:: Release 1.2 with fill, slow corner unless named

   =================================  ===========  ===========  ===========
   Figure                             Run 10       Run 11       Bound
   =================================  ===========  ===========  ===========
   Setup (ns)                         -0.093       +0.059       0
   Hold, fast (ns)                    +0.088       +0.088       0
   ``clk`` skew (ns)                  0.170        0.161        0.158
   Clock slew at registers (ns)       0.211        0.197        0.200
   Loop proper / any start (ns)       +0.532       +0.528 /     0
                                                   +0.441
   =================================  ===========  ===========  ===========

Setup, hold, slew and the loop now pass with fill; the ``clk`` skew with
fill misses its bound by 3 ps and stays listed in ``tb/pending``. The
worst setup loss to fill is 0.341 ns, at an SRAM write enable with
+1.071 ns of slack (+0.730 ns with fill), above the 0.320 ns that the
floor took from release 1.1; on the worst endpoint, ``defects[22]``, it is
0.283 ns.

6 Extra DRC rules
=================

The kit's extra DRC rules ran again on the new GDS, outside CI and the
release run: ``signoff run signoff/pns_segmenter_rev2_lp.toml -D
decks=extra --only drc -j 3 --out build/signoff/lp_extra_drc`` on the
development build, whose routed DEF (sha256 ``8723b3e2...6b94083``) is
byte for byte the release build's. It took 77 minutes beside two other
runs (the drc check 4,625 s) and found no marker: PASS, 3 of 3 items, 862
rules run. The SRAM is a black box to the decks, and metal density was not
checked.

7 Release runs
==============

A clean clone of commit 90db97f, with the lock beside it and an empty
build folder, ran ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` beside
CI and the extra DRC run. Release 1.0.1 gave SIGNOFF PASS (29 checks) with
its routed DEF's sha256 ``e81aacad...e2403ea5``, and revision 2 SIGNOFF
PASS (30 checks) with ``a5179e5c...da90f1``, both equal to the releases'.
Release 1.2 was built by its three rounds, with the routed DEF
``8723b3e2...6b94083`` of the development build, and the run stopped after
117 minutes at release 1.2's route check::

   eco routes: listed (pins) but wiring unchanged: u_classifier/_00014_
   eco routes: listed (pins) but wiring unchanged: u_noise_tracker/_00615_

Both nets leave gate buffers that the first round made smaller and a later
round put back, so their pins are release 1.1's again and the router gave
them their old wiring. Commit e7a3965 lets the check accept a listed net
that keeps its wiring when every cell on it has release 1.1's master, and
the check still fails when a cell on such a net has another size (tried by
hand on release 1.1's DEF with one leaf's master changed). On the same
build, after a pull to e7a3965, ``make signoff-lp THREADS=8
SIGNOFF_ARGS=--record`` ran the rest of ``make signoff``, the fill timing
of both releases included, in 46 minutes. The route check
passed (3,901 nets with changed wiring, 4,126 listed, 223 released for
access and two on put-back cells back on their old wiring; its failing
case fails), equivalence of the routed netlist with the patched RTL exited
0, all 16 chains shifted, the views check and its chip-level trial passed,
and the sign-off command gave::

   SIGNOFF PASS pns_segmenter-rev2-lp: 30 passed; not applicable: rebuilt, levels, faults, record

On the same build, ``signoff run signoff/pns_segmenter_rev2_lp.toml
--release -j 4 --out build/signoff/lp_release`` gave::

   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pns_segmenter-rev2-lp: 31 passed; not applicable: rebuilt, levels, faults

in 47 minutes at four jobs. The release runs of releases 1.0.1 and 1.1
were not repeated on this build; their sign-off in ``make signoff``
passed as above.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
e7a3965 in 81 minutes at four threads, beside the release build at eight
threads and the release run at four. That is over the aim of 30 minutes
and run 10's 47 minutes, which ran beside lighter loads.

8 Failed or unchecked
=====================

- ``clk`` skew with fill is 0.161 ns against 0.158 ns (section 3). Three
  changes were tried on it: taking back resized cells of the late groups,
  moving early groups later as well, and timing every candidate in both
  directions, gate buffers included. It is listed in ``tb/pending`` as
  ``fill-timing``.
- The fill fraction still rests on run 10's hand calculation
  (specification, section 9.2).
- The setup repair resizes one logic cell. No logic cell was downsized and
  no delay cell removed (specification, section 9.1).
