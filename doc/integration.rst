.. ===========================================================================
.. integration.rst : notes for placing the macro in the image processor
.. ===========================================================================

==========================================
Pattern-Noise Segmenter Integration Notes
==========================================

1 Views
=======

``make views`` writes the hand-off views into ``build/pnr/views/`` from the
signed-off database (``build/pnr/final.odb``), and ``make views-check``
reads the LEF and both Liberty files into the timer around one instance of
the macro and checks every pin, arc and port budget at both corners. It
also places and routes the abstract in a small trial top (section 2). None
of the views is committed; the figures below are from run 06, the layout
of releases 1.0 and 1.0.1.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File
     - How it is made
   * - GDS
     - ``pns_segmenter.gds``
     - the flow's merged GDS of the routed layout, with the kit's cell and SRAM layouts
   * - LEF abstract
     - ``pns_segmenter.lef``
     - written by ``flow/abstract.tcl`` from the routed database: pins with their antenna figures, the outline obstructed on Metal1 to TopMetal1 except the keep-out square, which is open below TopMetal1, and the outline less the square as the OVERLAP footprint
   * - Liberty, slow and fast
     - ``pns_segmenter_slow.lib``, ``pns_segmenter_fast.lib``
     - timing model of the routed design at each corner, each written in a session with that corner alone, from the function constraints without the driving cell
   * - Netlist
     - ``pns_segmenter.v``
     - the routed netlist, scan chains and clock trees included
   * - Parasitics
     - ``pns_segmenter_typ.spef``, ``_slow.spef``, ``_fast.spef``
     - the flow's extraction with the kit's nominal rules; slow and fast scale its capacitance by 1.12 and 0.88, the spread that sign-off applies to these rules
   * - Constraints by mode
     - ``pns_segmenter_func.sdc``, ``pns_segmenter_shift.sdc``
     - the project's constraints, written out with the port delays resolved, so that they need no helper script

The Liberty models carry no on-chip variation. With the 5% OCV of the
constraints, flat timing gives 0.2 to 0.3 ns less port slack than the
models; every budget is still met flat and in sign-off.

2 Placement in the chip
=======================

The macro is 2148.48 x 1341.90 um. Pixel input pins are on the west edge,
pixel output pins on the east edge below the keep-out, AXI4-Lite pins on
the south edge, clocks and resets at the south centre and test pins on the
north edge, west half. TopMetal2 is free for the chip over the whole macro.

The 250 um square at the north-east corner (1898.48 to 2148.48 um in x,
1091.90 to 1341.90 um in y, from the macro's origin) is reserved for the
chip's process monitor. The macro holds no cells in it and no wiring on
Metal1 to Metal5, so the chip may place standard cells or a small block
there and route them on Metal1 to Metal5. Only the macro's TopMetal1 supply
straps cross the square, and the chip must not use TopMetal1 inside it.
The abstract states this in two ways. Its obstructions leave the square
open on Metal1 to Metal5 and cover it on TopMetal1, and its OVERLAP
obstruction is the outline less the square, which is the footprint that a
placer reading OVERLAP respects. OpenROAD's detailed placer and placement
check read only a block's outline, so with that placer the monitor's cells
must be placed in the square and fixed, and a placement check's report of
them inside the outline is expected.

Every signal pin of the abstract carries its antenna figures: the gate area
of the cells that an input meets inside the macro (``ANTENNAGATEAREA``), the
diffusion area of an output's driver and of any antenna diode on the net
(``ANTENNADIFFAREA``), and the metal and cut area of the net's wiring inside
the macro by layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``),
which the kit's cumulative area rules count. The wiring area adds every
wire and via shape, so overlaps count twice and the figure is an upper
bound. The 13 inputs that the macro does not read (the low address bits,
the byte strobes, ``s_axil_wdata[31:30]`` and ``s_axis_tdata[23:21]``) meet
no gate and state a gate area of 0.

``make views-trial`` checks this with a small top that holds one instance
of the macro and six kit cells in the square as a stand-in for the monitor
(a three-stage ring oscillator with an output buffer and a two-buffer sense
path), joined to the top's north and east edges, and takes the macro's
result handshake to the east edge. It fixes the cells on free sites in the
square, checks that none overlaps the OVERLAP footprint, routes the top on
Metal2 to Metal5 and requires every net routed with no router violation and
no antenna violation, and it reads every pin of the abstract back with its
antenna figure. ``make views-trial-fault`` shows it failing on release
1.0's abstract, which obstructs the whole outline on every layer, and on
the abstract with its antenna figures removed. Both run in ``make signoff``
and in CI as part of the views check.

The macro has no metal fill, and its metal and active density rules were
not checked; the chip's fill and its density check cover the macro's area.
The kit's extra DRC rules were left out of every sign-off run, as for a
design of over 10,000 cells; the main deck passed.

3 Supply
========

The supply pins are the TopMetal1 vertical straps: 84 shapes of ``VDD``
and 85 of ``VSS``, 2.2 um wide. The chip feeds
them from its TopMetal2 grid; TopMetal2 is not used inside the macro.
Sign-off measured the static drop fed over all TopMetal1 pins on the
workload of the testbench: 0.141% of VDD (1.7 mV) and 0.072% on VSS, both
at a clock branch cell near (519, 944). The 3% budget per rail is the
block's by the specification; the chip's own drop to the pins adds to
these figures, and the chip keeps the total within its budget.

4 Clocks and resets
===================

``axil_clk`` must be ``clk`` divided by two, with rising edges aligned at
the macro's pins, since the paths between the two domains are timed as
synchronous 6.25 ns paths. Port delays count from the mean clock arrival at
the macro's registers, which the Liberty views include. The chip's clock
tree must take these latencies from each clock pin to the registers into
account.

.. table:: Clock latency from pin to registers (run 06, sign-off)

   ==============  ===========  ===========
   Clock           Slow (ns)    Fast (ns)
   ==============  ===========  ===========
   ``clk``         1.648        0.740
   ``axil_clk``    1.594        0.682
   ==============  ===========  ===========

Both trees run from their pins at the south centre; the ``clk`` tree has
eight cells from pin to register and a worst skew of 0.158 ns.

Each reset is asserted asynchronously and released through a two-flop
synchronizer; each must stay low for at least 50 ns. Either domain may be
reset alone; the interface description gives the outcome of accesses
caught by a reset. In ``test_mode`` the reset ports drive the internal
resets directly.

Releases 1.0.1 to 2.1 (revisions 1 to 3) have a fault at a core reset
alone. When ``rst_n`` is asserted inside a ready cycle of the AXI4-Lite
port, AWREADY, WREADY and ARREADY fall at once, between ``axil_clk``
edges. A master that sees the port's outputs late takes an access as
handed over at the edge that ends the cycle although the slave has not
recorded it, and waits for a response that never comes. With the grade's
clocks and 3.0 ns of delay between the macro's outputs and the master's
flops, ``rst_n`` falling 2.0 or 0.5 ns before that edge hangs a write of
STATUS and a read of ID, and the port stays hung until ``axil_rst_n`` is
asserted. A chip that holds one of these releases must not assert
``rst_n`` while an AXI4-Lite access may be under way, or must assert
``axil_rst_n`` with it. Release 2.2 (revision 4) corrects the fault
(section 10).

5 Test
======

The 16 scan chains shift at 25 MHz with ``scan_en`` and ``test_mode`` at 1:
chains 0 to 14 on ``clk`` (704 or 705 flops) and chain 15 on ``axil_clk``
(95 flops). ``scan_in`` and ``scan_out`` are 16-bit buses on the north
edge. The clock gates' test enable is ``scan_en``, so every gated clock
runs in shift. In function both test pins must be held at 0. The SRAMs are
not on the chains and have no built-in self test enabled; their BIST ports
are tied off.

6 Revision 2
============

Revision 2 adds the per-swath defect counts (DEFECTS and LAST_DEFECTS) and
reads ID 0x504E5302; the interface description gives the registers. It is
an ECO on release 1.0's routed layout, so the outline, the ports, the pins
and their order, the supply straps and the keep-out square are release
1.0's, which the sign-off command's frozen check confirms against release
1.0's routed database. ``make rev2-views`` writes revision 2's hand-off
views into ``build/rev2/pnr/views/`` by the same rules as section 1, and
checks them, the chip-level trial of the abstract included.

For the chip, the views of revision 2 replace those of release 1.0 one for
one. The timing models and the clock latencies come from the ECO's layout
and differ from release 1.0's by a few picoseconds (run 09). The test
program must take the new chain lengths: the 100 new scan flops lie on
chains 11 to 14, which hold 730, 729, 729 and 730 flops, and the other
chains are unchanged, chain 15 on ``axil_clk`` included.

7 Release 1.2
=============

Release 1.2 is revision 2 after a power recovery: clock-tree cells of
release 1.1, and one logic cell on the defect counter, resized in place,
with no function changed and no cell moved,
so the ID, the registers, the ports, the pins and their order, the outline
and the TopMetal1 straps are release 1.1's. ``make lp-views`` writes its
hand-off views into ``build/rev2_lp/pnr/views/`` by the rules of section
1 and checks them, the chip-level trial of the abstract included. For the
chip, the views of release 1.2 replace those of release 1.1 one for one;
the scan chains are unchanged.

It takes 71.3 mW on the testbench's sustained workload against release
1.1's 75.5 mW, of which the tree cells and clock gates take 16.71 mW
against 20.7 mW (run 11). The clock latencies move by a few picoseconds, within the
bounds that the chip's balance of its four segmenters allows (50 ps at the
slow corner, 25 ps at the fast one).

.. table:: Clock latency from pin to registers, release 1.2 (run 11, sign-off)

   ==============  ===========  ===========  ================================
   Clock           Slow (ns)    Fast (ns)    Release 1.1, slow and fast (ns)
   ==============  ===========  ===========  ================================
   ``clk``         1.663        0.742        1.651, 0.741
   ``axil_clk``    1.594        0.682        1.594, 0.682
   ==============  ===========  ===========  ================================

The chip's fill was taken to keep 1.0 um from the macro's shapes, as the
flow's fill rules do (specification, section 9.2). Fill placed closer
adds more capacitance than the 10% that the slack floor allows for. With
that fill, release 1.2 keeps +0.059 ns of setup at the slow corner, on the
defect counter's increment, and its clock slew stays within 0.2 ns, but
the ``clk`` skew at the registers reads 0.161 ns against the 0.158 ns of
the views' budget (run 11). Where the chip fills over the macro, its
timing must allow for 3 ps more ``clk`` skew inside it.

The kit's extra DRC rules were run once on release 1.2's GDS, outside CI
and the release run (run 11).

8 Release 2.0
=============

Release 2.0 is the 175 MHz grade of revision 2 (ID 0x504E5302, the
registers of release 1.2), implemented again from synthesis at the new
clock periods (specification, section 10). ``make g175-views`` writes its
hand-off views into ``build/g175/pnr/views/`` by the rules of section 1,
the constraints being the grade's, and checks them, the chip-level trial
of the abstract included. Release 1.2's views stay in
``build/rev2_lp/pnr/views/`` beside them.

8.1 Footprint
-------------

The outline, the ports, the pins with their shapes and layers, the pin
order, the keep-out square and the TopMetal1 straps are release 1.2's, so
release 2.0 fits the slot of release 1.2 and the chip's routing to it is
unchanged. The sign-off command's frozen check confirms ports, pins, pin
order, outline and TopMetal1 against release 1.2's routed layout, and
``make g175-footprint`` finds the abstract's 226 pins, its obstructions
and its keep-out opening equal to release 1.2's. The cells inside are
placed and routed anew: the timing views, the clock latency and the scan
chain lengths are the grade's own and replace release 1.2's; none of
release 1.2's may be used with release 2.0's layout.

8.2 Clocks and latency
----------------------

``clk`` runs at 5.714 ns and ``axil_clk`` at 11.428 ns, ``clk`` divided by
two with rising edges aligned at the pins, as in section 4. Scan shift
stays at 40 ns (25 MHz). The latencies below are the mean arrivals at the
registers in sign-off's extraction; the chip balances its segmenters to
these, not to release 1.2's.

.. table:: Clock latency from pin to registers, release 2.0 (run 13, sign-off)

   ==============  ===========  ===========  ================================
   Clock           Slow (ns)    Fast (ns)    Release 1.2, slow and fast (ns)
   ==============  ===========  ===========  ================================
   ``clk``         1.605        0.728        1.663, 0.742
   ``axil_clk``    1.498        0.641        1.594, 0.682
   ==============  ===========  ===========  ================================

``clk`` arrives 58 ps earlier at slow and 14 ps earlier at fast than in
release 1.2, and ``axil_clk`` 96 and 41 ps earlier. A chip that keeps
release 1.2's balance would lose these on paths into the pixel and
AXI4-Lite ports, so the chip's tree takes the figures above. The ``clk``
tree has eight cells from the pin to every register; the spread of the
``clk`` registers' arrivals at slow is 0.142 ns, and 0.149 ns with the
chip's fill modelled as in section 7 (run 13, ``make g175-fill-timing``).
The Liberty views give the model's own clock insertion (the midpoint of
its least and greatest tree delay): 1.473 and 1.472 ns at slow, 0.626 and
0.627 ns at fast.

8.3 Port timing
---------------

The port budgets are release 1.0's in nanoseconds: pixel inputs 2.5 ns
and pixel outputs 3.1 ns of the ``clk`` period, AXI4-Lite 6.8 ns of the
``axil_clk`` period, which now leaves 4.63 ns, and resets and test pins a
quarter of their clock's period (1.4285 and 2.857 ns). The views check
reads the written constraints' budgets against the Liberty models with
the latencies above. Its least slacks are:

.. table:: Least port slack of the views, release 2.0 (run 13)

   ======  ==================================  ==================================
   Corner  Late (setup or output delay)        Early (hold or output minimum)
   ======  ==================================  ==================================
   Slow    +0.276 ns, ``m_axis_tready``        +0.362 ns, ``rst_n``
   Fast    +1.585 ns, ``m_axis_tready``        +0.118 ns, ``rst_n``
   ======  ==================================  ==================================

``m_axis_tready`` feeds the output FIFO's clock-gate enables, for which
the slow model asks 0.693 ns of setup, so the chip must deliver it within
its 3.1 ns budget with this margin; the other pixel ports keep at least
+1.058 ns and the AXI4-Lite ports at least +2.549 ns at slow. The models
carry no on-chip variation (section 1).

8.4 Test and spare cells
------------------------

The 16 chains shift at 25 MHz as in section 5. Chains 0 to 14 on ``clk``
hold 714 or 715 flops each and chain 15 on ``axil_clk`` 95 flops, 10,818
in all (run 13, floorplan check); the test program takes these lengths
and the grade's chain order from its netlist. The 59 spare flops are on
nine of the ``clk`` chains, five to twelve a chain, and shift like any
other flop; their data input is tied low, so they capture 0.

The 59 spare groups for metal-only changes are listed with every cell's
place in ``doc/spares_175.rst``. Each group holds a NAND2, a NOR2, an
inverter, a MUX2, an XOR2, a buffer and a scan flop, with inputs on the
group's tie cells and outputs open; the picture ``runs/layout_175.png``
marks them.

8.5 Power and fill
------------------

Release 2.0 takes 78.79 mW on the sustained workload at 175 MHz, of which
the tree cells and clock gates take 18.48 mW (run 13, sign-off). With the
chip's fill modelled as in section 7, setup keeps +0.018 ns at slow, hold
+0.118 ns at fast, the clock slew stays at 0.184 ns and the ``clk`` spread
at 0.149 ns, within the 0.158 ns of the grade's budget (run 13).

9 Release 2.1
=============

Release 2.1 is revision 3 (ID 0x504E5303) made on release 2.0's routed
database by rewiring eight of its spare cells, with every cell, the base
layers, the outline, the ports, the pins, the keep-out square and the
TopMetal1 straps as in release 2.0 (specification, section 11). ``make
rev3-views`` writes its hand-off views into ``build/rev3/pnr/views/`` by
the rules of section 1 with the grade's constraints, beside release
2.0's in ``build/g175/pnr/views/``, and checks them, the chip-level trial
of the abstract included. The figures below are from run 15.

9.1 Register change
-------------------

STATUS bit 5, DEFECT_SEEN, is set by every delivered result with the
defect flag and cleared by writing 1 to it, with its outcomes at resets
and where requests meet in the interface description (section 2.2).
Software may read DEFECTS and LAST_DEFECTS only when it is set, since a
STATUS read sees exactly the deliveries that a DEFECTS read at the same
request counts. The ID reads 0x504E5303. Nothing else of the register
map, the stream ports or the timing of a read changes: the bit enters the
read at the stage of the counts, and a read still takes the cycles of
release 2.0.

9.2 Footprint and masks
-----------------------

The GDS differs from release 2.0's only on Metal1 to Metal5 and Via1 to
Via4; on Metal1 only by the Via1 landing shapes at the rewired pins.
``make rev3-footprint`` finds the abstract's pins, obstructions and
keep-out opening equal to release 2.0's, and sign-off's frozen check
finds 0 changes to the base layers, ports, pins, pin order, outline and
TopMetal1. A chip that holds release 2.0 takes release 2.1 in the same
slot, and its masks below Metal1 are release 2.0's.

9.3 Used spares
---------------

.. table:: Spares used by release 2.1

   ====================  ==========================  ===================================================
   Spare                 Use                         Connection
   ====================  ==========================  ===================================================
   ``spare_1_7_flop``    DEFECT_SEEN register        D and RESET_B rewired; clock and scan chain 9 kept
   ``spare_1_6_mux2``    next state of DEFECT_SEEN   S, A0 and A1 rewired
   ``spare_1_6_nand2``   clear of bit 5              both inputs rewired
   ``spare_2_7_mux2``    OR2, held or set            S and A0 rewired, A1 on the high tie
   ``spare_1_7_nor2``    defect delivered            both inputs rewired
   ``spare_2_7_inv``     inverted defect flag        input rewired
   ``spare_0_7_mux2``    AND2, STATUS bit 5 read     S and A1 rewired, A0 on the low tie
   ``spare_1_7_xor2``    ID bit 0, OR of two reads   both inputs rewired
   ====================  ==========================  ===================================================

``doc/spares_rev3.rst`` lists all 531 spares with the used ones marked;
523 stay free on their tie nets for later changes, among them 58 scan
flops. ``spare_1_7_mux2`` has no pin that the router can reach past
release 2.0's wiring, so it serves no change in metal alone.

9.4 Timing views
----------------

The netlist, the parasitics and the timing models are release 2.1's and
replace release 2.0's; the constraints are the grade's, unchanged. The
new logic sits on register paths inside the macro, so the port timing
stays as in section 8.3: the views check reads the same least slacks
within 1 ps (+0.277 ns on ``m_axis_tready`` and +0.362 ns on ``rst_n``
at slow, +1.585 and +0.118 ns at fast), and the models' clock insertion
is release 2.0's (1.473 and 1.472 ns at slow, 0.626 and 0.627 ns at
fast). The mean register arrivals of ``clk`` and ``axil_clk`` in
sign-off's extraction are within 0.1 ps of release 2.0's at slow and
fast (1.605 and 0.728 ns for ``clk``, 1.498 and 0.641 ns for
``axil_clk``), so the chip's balance of section 8.2 holds. The chains
keep their order and lengths (714 or 715 flops on ``clk``, 95 on
``axil_clk``): the DEFECT_SEEN flop is the spare flop that chain 9
already held, and it now captures DEFECT_SEEN in place of a constant 0.
Power on the sustained workload is 78.68 mW, of which the tree cells and
clock gates take 18.47 mW.

9.5 Which Liberty the figures rest on
-------------------------------------

Sign-off's figures of release 2.1, the timing with fill, the loop check,
the clock arrivals and the views' models are on the platform's copy of
the kit's cell Liberty, the one that the sign-off command reads, and the
kit's SRAM Liberty. ``make kit-timing`` times the same layout on the
kit's own cell Liberty, a later revision with other tables, and finds
the classes that fail there on release 2.0 failing alike on release 2.1,
all setup in the functional mode at slow: paths between ``clk``
registers outside the named classes (-0.139 ns plain, -0.227 ns with
fill), the class-noise loop from another register (-0.105 ns with fill)
and ``m_axis_tready`` to the output FIFO's gates (-0.026 ns with fill),
listed in ``tb/pending``; no endpoint of the change fails there
(``runs/15_release_2_1_kit_timing.rst``). A chip that signs off on the
kit's later Liberty must take these into account; the fix, if one is
needed, is later work.

10 Release 2.2
==============

Release 2.2 is revision 4 made on release 2.1's routed database by
rewiring four of its spare cells, with every cell, the base layers, the
outline, the ports, the pins, the keep-out square and the TopMetal1 straps
as in releases 2.0 and 2.1 (specification, section 12). The register map
and the ID (0x504E5303) are revision 3's. ``make rev4-views`` writes its
hand-off views into ``build/rev4/pnr/views/`` by the rules of section 1
with the grade's constraints and checks them, the chip-level trial of the
abstract included. The figures below are from run 17 unless another run
is named.

10.1 Reset behaviour
--------------------

A core reset alone no longer changes AWREADY, WREADY, ARREADY, BVALID or
RVALID between ``axil_clk`` edges. A ready cycle already open when
``rst_n`` is asserted ends at its next edge, and an access handed over
there is answered SLVERR with read data 0 (interface description, section
4). The restriction of section 4 on asserting ``rst_n`` during an
AXI4-Lite access does not apply to this release. The AXI4-Lite reset acts
as before.

10.2 Footprint and masks
------------------------

The GDS differs from release 2.1's only on Metal1 to Metal5 and Via1 to
Via4, and ``make rev4-footprint`` finds the abstract's pins, obstructions
and keep-out opening equal to release 2.1's. A chip that holds release 2.0
or 2.1 takes release 2.2 in the same slot, and its masks below Metal1 are
release 2.0's.

10.3 Used spares
----------------

The table below lists the spares that release 2.2 uses, beside the eight
of release 2.1.

.. table:: Spares used by release 2.2

   ===================  =======================================  ==============================================
   Spare                Use                                      Connection
   ===================  =======================================  ==============================================
   ``spare_0_6_mux2``   AND2, AWREADY and WREADY                 S and A1 rewired, A0 on the low tie
   ``spare_0_6_nand2``  NAND2 of ``read_ready`` and reset view   both inputs rewired
   ``spare_0_6_inv``    ARREADY                                  input rewired
   ``spare_0_5_nand2``  ready flags' clear with the core view    both inputs rewired
   ===================  =======================================  ==============================================

The two port flops of revision 3 and their reset synchronizer stay in
place and on their scan chain, which they alone drive now. 519 spares
stay free for later changes, among them 58 scan flops.

10.4 Timing views
-----------------

The netlist, the parasitics and the timing models are release 2.2's and
replace release 2.1's; the constraints are the grade's, unchanged. The
ready outputs leave the macro later than in release 2.1: ARREADY's late
clock-to-output is 2.649 ns at slow against 1.958 ns, and AWREADY's and
WREADY's 2.730 and 2.838 ns against 1.959 and 2.099 ns, within the
6.8 ns output budget with at least 2.920 ns of slack. In the shift mode,
where ``test_mode`` selects the ``axil_rst_n`` port in place of the
synchronized AXI4-Lite reset, AWREADY, WREADY and ARREADY follow
``axil_rst_n`` through gates with no register between; the shift
constraints time that path (+16.859 ns at slow on the kit's cell Liberty,
run 18), and the functional mode has none. The models' clock
insertion is 1.473 ns for both clocks at slow (release 2.1: 1.473 and
1.472 ns) and 0.626 and 0.627 ns at fast, as in release 2.1. The mean
register arrivals in sign-off's extraction are release 2.1's within 0.5
ps (1.605 and 0.728 ns for ``clk``, 1.499 and 0.641 ns for ``axil_clk``
at slow and fast), so the chip's balance of section 8.2 holds, and the
chains keep their order and lengths. Power on the sustained workload is
78.68 mW, of which the tree cells and clock gates take 18.47 mW.
