.. ===========================================================================
.. 01_first_placement.rst : first full-size synthesis and placement
.. ===========================================================================

=================================
Run 01: First Full-Size Placement
=================================

1 Synthesis by unit
===================

The full RTL was synthesized at the slow corner with registers kept by name
and each unit kept as a module. It gives 67,640 cells, 10,659 of them flops,
and 1.587 mm² including the ten SRAMs (0.495 mm²).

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
     - 26,229
     - 2,931
     - 382,415
   * - ``row_transform``
     - 13,140
     - 1,085
     - 175,702
   * - ``noise_tracker``
     - 7,632
     - 1,656
     - 135,520
   * - ``band_energy``
     - 7,161
     - 434
     - 91,870
   * - ``window``
     - 4,386
     - 1,679
     - 106,991
   * - ``pixel_output``
     - 3,443
     - 1,635
     - 98,383
   * - ``line_buffers``
     - 1,972
     - 501
     - 532,729
   * - ``column_transform``
     - 1,285
     - 249
     - 22,539
   * - ``defect_flag``
     - 972
     - 143
     - 14,975
   * - ``pixel_input``
     - 478
     - 131
     - 9,431
   * - ``axil_slave``
     - 375
     - 95
     - 7,028
   * - ``control_regs``
     - 337
     - 116
     - 7,860
   * - top level
     - 230
     - 4
     - 1,671
   * - Total
     - 67,640
     - 10,659
     - 1,587,115

The design is 42,000 cells short of the planned 110,000, and the standard
cells take 1.09 mm² against the plan's 1.75 mm².

2 Floorplan
===========

Scan replacement turns the 10,659 flops into their scan twins and adds 14%
to the standard-cell area (1.092 to 1.247 mm²). At 62% starting utilization
the floorplan sizes the outline below. It is not frozen yet, so
``die_area`` in ``flow/settings.tcl`` stays empty and the outline follows the
netlist.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Die
     - 2148.48 x 1341.90 µm (aspect 1.601)
   * - Core
     - 2128.32 x 1319.22 µm
   * - Standard cells after scan replacement
     - 1,247,168 µm²
   * - SRAMs
     - 494,885 µm²
   * - Starting utilization
     - 62.05%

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
     - 82,626
     - 51.3%
     - 41%
   * - transform
     - 677.20 to 1133.28
     - 421,042
     - 70.0%
     - 66%
   * - classifier
     - 1133.28 to 1613.28
     - 442,962
     - 70.0%
     - 59%
   * - tracker
     - 1613.28 to 2138.40
     - 298,808
     - 47.0%
     - 56%

3 Placement
===========

Placement stitches 16 chains by location (15 on ``clk`` of 704 to 705 flops,
one on ``axil_clk`` of 95), buffers the ports, repairs slew, load and fan-out,
and repairs setup before legalization. ``make check-floorplan`` passes every
target. Timing is at the slow corner with 5% OCV, ideal clocks and placement
parasitics.

Three faults were found and mended on the way. The table below gives the
placed timing before and after each fix.

.. list-table:: Placed timing by fix
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing ends
     - Loop slack (ns)
   * - Delay on ``axil_clk`` for ``test_mode``
     - -0.40
     - -66.57
     - 666
     - 1.078
   * - Test pins budgeted on ``clk`` alone
     - -0.25
     - -0.25
     - 1
     - 0.975
   * - New RTL, placement buffers the netlist
     - -1.95
     - -469.01
     - many
     - 0.618
   * - Placement leaves the netlist, setup repair
     - -0.22
     - -2.58
     - 22
     - 0.742

The first placement left 661 recovery checks failing by up to 0.40 ns.
Their paths started at ``test_mode``, which carried a second input delay of
3.125 ns on ``axil_clk``. That delay applied to every path from the port,
also through the reset bypass into the ``clk`` registers. ``scan_en`` and
``test_mode`` are now budgeted on ``clk`` alone (1.5625 ns), and no recovery
check fails.

The one ``clk`` path then failing ran from ``m_axis_tready`` through nine
levels of ``u_pixel_output`` logic to its FIFO count (-0.25 ns), and the RTL
now forms the count ahead of ``m_axis_tready``.

After that RTL change the timing-driven placer buffered ``scan_en``, which
reaches all 10,659 flops, as a chain of over 40 buffers::

   1.562    1.562 ^ input external delay
   0.292    1.861 ^ rebuffer7413/X (sg13g2_buf_1)
   ...
   0.106    5.986 ^ rebuffer10553/X (sg13g2_buf_16)
            5.700   data required time
           -1.950   slack (VIOLATED)

Setup repair could not undo the chain (WNS -1.40 ns), and a scan enable
left out of timing during placement got a fan-out tree 4.5 ns late. The
placer now leaves the netlist alone, and electrical and setup repair build
the trees. The worst 16 failing ends are still ``SCE`` pins of the line
buffer capture registers (-0.22 ns), which sit farthest from the ``scan_en``
pin, and four data ends fail by 0.05 ns or less.

The noise tracker loop closes from ``u_noise_tracker/loop_variance`` back to
itself with 0.742 ns to spare at worst (``loop_variance[14]`` to
``loop_variance[20]``, 4.92 ns against 5.67 ns). Every one of its 24 bits
meets. At placement the hold checks into the SRAM data pins miss by up to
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
