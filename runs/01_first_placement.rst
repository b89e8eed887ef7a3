.. ===========================================================================
.. 01_first_placement.rst : first full-size synthesis and placement
.. ===========================================================================

=================================
Run 01: First Full-Size Placement
=================================

1 Synthesis by unit
===================

The full RTL (``CLASSES`` = 24) was synthesized at the slow corner with
registers kept by name and each unit kept as a module. It gives 67,723 cells,
10,659 of them flops, and 1.589 mm² including the ten SRAMs (0.495 mm²). The
estimate of the layout meets 6.25 ns with 0.13 ns to spare.

::

   Note: [FLOW-040] 67723 cells, 10659 of them registers, area 1589234.8; the clock
   of 6.25 ns is met with 0.13 ns to spare, by an estimate of the layout

The table below lists cells, flops and area by unit, SRAMs included in the
line buffers.

.. list-table:: Cells and area by unit after synthesis
   :header-rows: 1
   :widths: 30 15 15 20

   * - Unit
     - Cells
     - Flops
     - Area (µm²)
   * - ``classifier``
     - 26,220
     - 2,931
     - 382,489
   * - ``row_transform``
     - 13,173
     - 1,085
     - 177,055
   * - ``noise_tracker``
     - 7,612
     - 1,656
     - 135,406
   * - ``band_energy``
     - 7,277
     - 434
     - 92,885
   * - ``window``
     - 4,371
     - 1,679
     - 106,831
   * - ``pixel_output``
     - 3,428
     - 1,635
     - 98,481
   * - ``line_buffers``
     - 1,952
     - 501
     - 532,511
   * - ``column_transform``
     - 1,291
     - 249
     - 22,461
   * - ``defect_flag``
     - 968
     - 143
     - 14,974
   * - ``pixel_input``
     - 477
     - 131
     - 9,453
   * - ``axil_slave``
     - 380
     - 95
     - 7,052
   * - ``control_regs``
     - 339
     - 116
     - 7,938
   * - top level
     - 235
     - 4
     - 1,698
   * - Total
     - 67,723
     - 10,659
     - 1,589,235

The design is 42,000 cells short of the planned 110,000, and the standard
cells take 1.09 mm² against the plan's 1.75 mm². Raising ``CLASSES`` to 26
adds about 2,000 cells, so the size stays near 70,000 cells.

2 Floorplan
===========

Scan replacement turns the 10,659 flops into their scan twins and adds 14%
to the standard-cell area (1.094 to 1.249 mm²). At 62% starting utilization
the floorplan sizes the outline below. It is not frozen yet, so
``die_area`` in ``flow/settings.tcl`` stays empty and the outline follows the
netlist.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Die
     - 2149.92 x 1341.90 µm (aspect 1.602)
   * - Core
     - 2129.76 x 1319.22 µm
   * - Standard cells after scan replacement
     - 1,249,289 µm²
   * - SRAMs
     - 494,885 µm²
   * - Starting utilization
     - 62.08%

The SRAM columns take 1250 µm of the 1319 µm core height, so the rows
beside the memory region are only those under the two-SRAM columns, and the
pixel input pins are spread over the whole west edge (their nets cross the
SRAMs on Metal5). The pin channels came out at 53.76, 52.80, 40.32 and 40.32
µm for 134, 132, 98 and 98 live nets. The regions at 70% local density are
listed below.

.. list-table:: Regions west to east
   :header-rows: 1
   :widths: 20 25 20 20 15

   * - Region
     - x (µm)
     - Cells (µm²)
     - Starting density
     - Placed density
   * - memory
     - 10.08 to 677.20
     - 82,352
     - 51.2%
     - 45%
   * - transform
     - 677.20 to 1135.68
     - 423,251
     - 70.0%
     - 63%
   * - classifier
     - 1135.68 to 1615.68
     - 443,136
     - 70.0%
     - 60%
   * - tracker
     - 1615.68 to 2139.84
     - 298,794
     - 47.1%
     - 57%

3 Placement
===========

Placement stitches 16 chains by location (15 on ``clk`` of 704 to 705 flops,
one on ``axil_clk`` of 95), buffers the ports and repairs slew, load and
fan-out. ``make check-floorplan`` passes every target. Timing is at the slow
corner with 5% OCV, ideal clocks and placement parasitics.

The first placement left 661 recovery checks failing by up to 0.40 ns
(TNS -66.2 ns). Their paths started at ``test_mode``, which carried a
second input delay of 3.125 ns on ``axil_clk``. That delay applied to every
path from the port, also through the reset bypass into the ``clk``
registers. ``scan_en`` and ``test_mode`` are now budgeted on ``clk`` alone
(1.5625 ns), and no recovery check fails.

.. list-table:: Placed timing before and after the test pin budget
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before
     - After
   * - WNS (ns)
     - -0.40
     - -0.25
   * - TNS (ns)
     - -66.57
     - -0.25
   * - Failing recovery endpoints
     - 661
     - 0
   * - Failing ``clk`` endpoints
     - 5
     - 1
   * - Worst loop path slack (ns)
     - 1.078
     - 0.975
   * - Cell utilization after repair
     - 64.3%
     - 63.9%

The noise tracker loop closes from ``u_noise_tracker/loop_variance`` back to
itself with 0.975 ns to spare at worst (``loop_variance[1]`` to
``loop_variance[16]``, 4.71 ns of 5.69 ns). Every one of its 24 bits meets.

The one failing path runs from ``m_axis_tready`` through nine levels of
``u_pixel_output`` logic to ``u_pixel_output/count[5]``, and misses by
0.25 ns after the 3.1 ns input budget::

   3.100    3.100 v input external delay
   0.413    3.519 v input14570/X (sg13g2_buf_1)
   ...
   0.238    5.956 ^ u_pixel_output/_1901_/X (sg13g2_xor2_1)
            5.713   data required time
           -0.243   slack (VIOLATED)

Timing repair after the clock tree may close it, but the count's update from
``m_axis_tready`` leaves 2.9 ns for logic, and a registered ready would give
it margin. At placement the hold checks into the SRAM data pins miss by up to
0.35 ns with ideal clocks, which is for hold repair after the clock tree.

4 Sign-off early run
====================

The first DEF could not be read by sign-off, because the layout used the
kit's technology LEF, whose TopMetal1 via rule (``viaTop1Array``) the
platform's LEF does not have::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The flow now reads the platform's LEFs. ``signoff run --early`` on the placed
DEF then passed ``sdc`` (21 items), ``constrained`` (19) and ``exceptions``
(3) in both modes, with 412 endpoints under the read capture multicycle.
That run used a stand-in ``design.json`` outside the repository, since the
project has none yet.

5 Not run
=========

Global routing, the clock tree and the fast corner were not run, so no
overflow or hold figure after repair is given. The SRAM timing rests on the
kit's slow Liberty model.
