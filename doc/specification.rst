.. ===========================================================================
.. specification.rst : pattern-noise segmenter specification
.. ===========================================================================

=============================================
Pattern-Noise Segmenter (``pns_segmenter``)
=============================================

1 Overview
==========

The pattern-noise segmenter classifies every pixel of one 512-pixel sensor
tap by the texture around it, tracks the die-to-die noise of each texture
class, and flags pixels whose squared difference is large for their class.
The image processor of the wafer inspector carries four identical copies,
one per tap. The block is a flat hard macro in IHP SG13G2 with a 160 MHz
core clock. It accepts one pixel and delivers one result per core cycle.

The codebook depth ``CLASSES`` is the only sizing parameter. It sets the
number of texture classes and does not change the throughput.

.. table:: Main parameters

   ==========================  =======  =====================================
   Parameter                   Value    Note
   ==========================  =======  =====================================
   ``CLASSES``                 24       accepted range 8 to 26
   Pixels per line             512      one sensor tap
   Core clock ``clk``          160 MHz  6.25 ns
   Control clock ``axil_clk``  80 MHz   12.5 ns, divided from ``clk`` outside
   Throughput                  1 pixel  per core cycle, both ports held ready
   Line SRAMs                  10       256 x 32, single port
   ==========================  =======  =====================================

2 Data path function
====================

2.1 Stream and beats
--------------------

The input is an AXI4-Stream slave with one pixel per beat. The reference
pixel ``p`` is a 10-bit unsigned value and the die-to-die difference ``d``
an 11-bit two's-complement value. The block keeps its own column and row
counters. TLAST marks the last pixel of a line and TUSER the first pixel of
a swath; both are used to check and realign the counters (section 2.9).

The stream is a sequence of *beats*, each of which occupies one position.
A beat is either an *input beat* accepted on ``s_axis`` or an *internal
beat* that the block injects itself while holding ``s_axis_tready`` low.
Internal beats carry ``p = 0`` and ``d = 0`` and are otherwise ordinary
pixels. Positions are counted from 0 at the first beat of a stream, which
is the first TUSER beat accepted after reset or after a FLUSH. Every line
has exactly 512 positions, so the position ``n`` of beat ``(L, c)`` in
stream line ``L`` and column ``c`` is ``512 L + c``.

Swaths divide the stream lines. Row ``r`` of a swath is the ``r``-th line
of that swath, counted from 0. A swath ends where the next swath starts or
where a FLUSH ends the stream; its length ``N`` is its number of lines.

2.2 Result order and trigger
----------------------------

Each beat at position ``n >= 1539`` *triggers* the result of the pixel at
position ``n - 1539``, which lies three lines and three columns earlier.
Beats at positions below 1539 trigger nothing. Results leave in stream order
through ``m_axis``, one result per position, so every output line holds 512
results. Past-end beats of a FLUSH (section 2.10) trigger results but have no
results of their own.

The result of pixel ``(r, c)`` of a swath of length ``N`` leaves with:

.. table:: Output flags

   ================  =======================
   Signal            Asserted
   ================  =======================
   ``m_axis_tlast``  ``c = 511``
   ``m_axis_tuser``  ``r = 0`` and ``c = 0``
   ================  =======================

2.3 Window and mirroring
------------------------

The window of pixel ``(r, c)`` holds the reference pixels of rows ``r - 4``
to ``r + 3`` and columns ``c - 4`` to ``c + 3`` of its own swath. Indices
outside the swath or the tap are mirrored half-sample symmetrically: an
index ``i < 0`` becomes ``-1 - i`` and an index ``i >= M`` becomes
``2M - 1 - i``, where ``M`` is 512 for columns and ``N`` for rows. The rule
is applied again until the index lies in ``0`` to ``M - 1``; a second
application is needed only for swaths of fewer than 4 lines (a swath of one
line repeats that line in every window row).

Examples for columns: -1 reads 0, -4 reads 3, 512 reads 511, 514 reads 509.

Rows never reach outside the swath, so the lines of the previous and the
next swath are never used. The last rows of a swath become known only when
the next swath or a FLUSH starts; their results are triggered after that, so
the mirroring at the swath's end is always known when it is needed.

2.4 Transform
-------------

The transform is an exact integer 8 x 8 Walsh-Hadamard transform without
normalization. Window row index ``i`` and column index ``j`` run from 0 to
7 for offsets -4 to +3. The coefficient of vertical sequency ``u`` and
horizontal sequency ``v`` is

    X(u, v) = sum over i, j of W(u, i) W(v, j) p(r - 4 + i, c - 4 + j)

with the sequency-ordered sign table below (``+`` is +1, ``-`` is -1).

.. table:: Walsh functions W(u, i) in sequency order

   =  ===================
   u  i = 0 ... 7
   =  ===================
   0  ``+ + + + + + + +``
   1  ``+ + + + - - - -``
   2  ``+ + - - - - + +``
   3  ``+ + - - + + - -``
   4  ``+ - - + + - - +``
   5  ``+ - - + - + + -``
   6  ``+ - + - - + - +``
   7  ``+ - + - + - + -``
   =  ===================

Every coefficient fits 17 bits signed; ``|X(u, v)|`` is at most 65,472.

2.5 Band energy and log code
----------------------------

The sequencies fall into the groups G0 = {0}, G1 = {1}, G2 = {2, 3} and
G3 = {4, 5, 6, 7}. The 63 AC coefficients (all but ``X(0, 0)``) fall into
the 12 bands below, and band ``b`` sums ``|X(u, v)|`` over its coefficients.

.. table:: Bands by (u, v) group pair

   ====  ==================  ============
   Band  (u group, v group)  Coefficients
   ====  ==================  ============
   0     G0 G1               1
   1     G0 G2               2
   2     G0 G3               4
   3     G1 G0               1
   4     G2 G0               2
   5     G3 G0               4
   6     G1 G1               1
   7     G2 G2               4
   8     G3 G3               16
   9     G1 G2 and G2 G1     4
   10    G1 G3 and G3 G1     8
   11    G2 G3 and G3 G2     16
   ====  ==================  ============

A band sum ``s`` fits 20 bits. Its 6-bit log code is 0 for ``s = 0``. For
``s > 0`` let ``p`` be the position of the leading one (bit index from 0).
If ``p > 15`` the code is 63; otherwise it is ``4p + m`` with
``m = floor(4 s / 2^p) mod 4``, the two bits below the leading one with
zeros below bit 0. So ``s = 1`` gives 0, ``s = 3`` gives 6 and
``s = 0xFFFF`` gives 63.

2.6 Classifier
--------------

Class ``j`` (0 to ``CLASSES - 1``) has a codebook entry of 12 six-bit codes
``e(j, b)``. The distance of a pixel with band codes ``q(b)`` to class
``j`` is the sum over the 12 bands of ``|q(b) - e(j, b)|``, at most 756.
The pixel's class is the one with the lowest distance; on a tie the lower
class index wins.

2.7 Noise tracker and defect flag
---------------------------------

Each class holds a 24-bit variance ``v`` with 4 fraction bits, a 20-bit
integer ceiling, a shift ``k`` from 2 to 5 and an 8-bit factor with 4
fraction bits. For a pixel of class ``j`` with difference ``d``:

* the squared difference is ``sq = d * d`` (21 bits unsigned),
* the clipped value is ``x = min(sq, ceiling)`` (20 bits),
* the variance used is ``u`` = the class's variance before this pixel,
* the variance becomes ``u + ((16 x - u) >> k)``, where ``>>`` is an
  arithmetic shift, so the result is rounded toward minus infinity,
* the pixel is flagged when ``256 x > factor * u`` (exact, 32-bit product).

Pixels update the variances strictly in stream order, so consecutive
pixels of one class see each other's updates. The update equals
``(u * 2^k - u + 16 x) >> k`` exactly and always lies between ``u`` and
``16 x``, so it fits 24 bits.

2.8 Result word
---------------

.. table:: m_axis_tdata

   =====  =============================================
   Bits   Field
   =====  =============================================
   4:0    class
   5      defect flag
   26:6   squared difference ``sq``
   46:27  integer part of the variance used, ``u >> 4``
   47     0
   =====  =============================================

2.9 Realignment on TLAST and TUSER
----------------------------------

The counters follow the stream as below. Every case that sets a status bit
(interface description, section 2) leaves the counters aligned with the upstream again.

.. table:: Stream events

   ==============================  ==========================================================================================================================
   Event                           Action
   ==============================  ==========================================================================================================================
   after reset or FLUSH            input beats are accepted and dropped until a TUSER beat; BEATS_DROPPED if any was dropped
   TUSER beat                      the beat starts a new swath at row 0, column 0 (the first one after reset or FLUSH starts a stream)
   TUSER beat at column ``c > 0``  TUSER_MISPLACED; internal beats fill columns ``c`` to 511 first, with the TUSER beat held, which then starts the new swath
   TLAST at column ``c < 511``     EARLY_TLAST; the beat is column ``c`` and internal beats fill columns ``c + 1`` to 511
   no TLAST at column 511          MISSING_TLAST; the next beat is column 0 of the next line
   swath ends with ``N < 4``       SHORT_SWATH; the swath is mirrored as in section 2.3
   ==============================  ==========================================================================================================================

A TUSER beat that also carries TLAST is handled as TUSER first and then as
TLAST at column 0.

2.10 FLUSH
----------

A FLUSH (CONTROL register, interface description section 2) ends the stream. The block holds
``s_axis_tready`` low, completes a partial line with internal beats as an
early TLAST does (without a status bit), and then injects 1,539 *past-end*
beats, which end the last swath and trigger the results of its last three
lines and three columns. It then waits until every result has left
``m_axis``, and drops input beats until the next TUSER beat. A FLUSH with no
open stream only clears the flush state, and FLUSH_BUSY stays 0. A swath
ended by FLUSH is checked for SHORT_SWATH as well, and the line that FLUSH
completes counts as one of its lines. A write of CONTROL with both bits set
clears every variance first, so the results of the flush start from 0.
FLUSH_BUSY reads 1 from the request until the wait ends. A FLUSH while
FLUSH_BUSY is 1 is ignored.

3 Timing of the data path
=========================

3.1 Latency and throughput
--------------------------

The result triggered by a beat is presented on ``m_axis`` a fixed ``P``
core cycles after the cycle in which that beat was accepted or injected,
when the output FIFO is empty. The FIFO and the credit counter that limits
``s_axis_tready`` are ``D`` entries deep. Only beats that trigger a result
take a credit, and a credit returns when its result is accepted at
``m_axis``. A credit therefore stays out for at least ``P + 1`` cycles, and
``D >= P + 2`` keeps one result per cycle flowing with both ports ready.
A credit returned by a delivery at edge ``E`` lets ``s_axis`` accept a beat
from ``E + 2``. An internal beat counts from the cycle in which an accepted
beat at its place would have been accepted. Internal and past-end beats
follow one a core cycle while credits last. The first beat of a fill counts
from the edge after the beat that starts it, and the first of a FLUSH from
A + 4, the request edge A being that of the interface description (section
3), or two edges after the last accepted beat if that is later. A fill still
running then is completed first, and the FLUSH's beats follow it without a
gap. The latency divides as below.

.. list-table:: Latency by section
   :header-rows: 1
   :widths: 70 30

   * - Section
     - Cycles
   * - input register to window (``pixel_input`` to ``window``)
     - 7
   * - row transform, band energy, classifier
     - 8
   * - noise tracker, defect flag, output FIFO
     - 6

Every path from the ports passes through a register first, and
``s_axis_tready`` is registered. It falls at the edge that accepts a beat
that starts a fill (early TLAST, misplaced TUSER), so no beat is accepted
until the fill has ended.

.. table:: Latency and depth

   ===============  ==========================
   Figure           Value
   ===============  ==========================
   ``P`` (cycles)   21
   ``D`` (entries)  32
   ===============  ==========================

3.2 Line buffers
----------------

Seven single-port 256 x 32 SRAMs hold the last seven reference lines and
three hold the last three difference lines. Each word holds two pixels in
16-bit halves, the even column in bits 15:0 (reference pixels in bits 9:0
of each half, differences in bits 10:0). Every SRAM is read when an even
column is accepted or injected, fetching the next pair, and written when an
odd column is accepted or injected, so no SRAM is read in two consecutive
cycles. Read data is captured exactly two cycles after the read, and the
read enable is low on every write. The difference of pixel ``(r, c)`` is
used three lines and three columns after it is written, so three pairs are
queued after they are read.

4 Clocks, resets and modes
==========================

.. table:: Clocks and resets

   ==============  =====  ===========================================================
   Port            Kind   Description
   ==============  =====  ===========================================================
   ``clk``         clock  core clock, 6.25 ns
   ``axil_clk``    clock  AXI4-Lite clock, 12.5 ns, rising edges aligned with ``clk``
   ``rst_n``       reset  core domain, active low, asserted asynchronously
   ``axil_rst_n``  reset  AXI4-Lite domain, active low, asserted asynchronously
   ==============  =====  ===========================================================

Each reset is released through a two-flop synchronizer on its own clock.
Flops whose outputs the other domain samples are cleared synchronously, by
a copy of their own domain's reset whose assertion also passes through two
flops of that clock, so they change only on their own clock's edges. The
file list also holds ``bit_sync``, a two-flop synchronizer of one level with
an asynchronous reset to ``RESET_VALUE``, which no revision instantiates.

A core reset (``rst_n``) clears the whole data path, the configuration,
the variances and the status to their reset values. It discards every
result not yet accepted at ``m_axis`` and every pixel whose result has not
been triggered. While the core is in reset ``s_axis_tready`` and
``m_axis_tvalid`` are low, and the AXI4-Lite slave raises no ready at an
``axil_clk`` edge after ``rst_n`` is asserted. In revision 4 an access
handed over at the edge that ends a ready cycle already open when
``rst_n`` is asserted is answered SLVERR (section 12.1). An AXI4-Lite
reset (``axil_rst_n``) returns the slave to idle; the core keeps running
and keeps its configuration, variances, STATUS bits and counts. The
outcomes of accesses caught by either reset are given in the interface
description.

.. table:: Minimum reset lengths

   ==============  =======  ============================================================================================================================================================================
   Reset           Minimum  Derivation
   ==============  =======  ============================================================================================================================================================================
   ``rst_n``       50 ns    four ``axil_clk`` periods: two edges to assert the slave's synchronous view, two more margin for the core's own chain (two ``clk`` periods) and for a request caught mid-way
   ``axil_rst_n``  50 ns    four ``axil_clk`` periods: two edges to assert the synchronous clear of the crossing flops, two to hold them cleared while the core samples them
   ==============  =======  ============================================================================================================================================================================

The modes are ``func`` and ``shift``. In ``shift`` the inputs ``scan_en``
and ``test_mode`` are 1 and both clocks run at 25 MHz from the tester. In
``test_mode`` the reset ports drive the internal resets directly.

5 Control
=========

The AXI4-Lite slave and the register map are described in the interface
description. Configuration and variances are held on ``clk`` next to the
units that use them.

6 Physical design
=================

6.1 Outline
-----------

The macro is a 1.6:1 rectangle, long east to west along the pixel flow.
Its core is sized for a starting utilization of 62%, counted as the area of
the standard cells after synthesis and scan replacement, before placement
buffering and repair, plus the ten SRAMs, over the core area. Run 01 gives
the figures below for ``CLASSES = 26``. The RTL was frozen at commit
7f2c133, and the outline below is fixed in the floorplan settings from
then on.

.. table:: Outline derivation (run 01)

   ====================================  ====================
   Figure                                Value
   ====================================  ====================
   Standard cells after scan             1,247,289 um2
   Ten SRAMs (416.64 x 118.78 um each)   494,885 um2
   Core at 62%                           2128.32 x 1319.22 um
   Die (core margin 10.08 and 11.34 um)  2148.48 x 1341.90 um
   ====================================  ====================

6.2 Floorplan
-------------

The floorplan follows the pixel flow with four regions from west to east.
Each region's width comes from the synthesized area of its units at no
more than 70% local starting density.

.. list-table:: Regions (run 01)
   :header-rows: 1
   :widths: 12 20 50 18

   * - Region
     - x (um)
     - Contents
     - Starting density
   * - memory
     - 10.08 to 677.20
     - ten SRAMs in columns of 3, 3, 2 and 2; input stage, line-buffer logic and column transform beside the two-SRAM columns
     - 51%
   * - transform
     - 677.20 to 1135.68
     - window, row transform, band energy
     - 70%
   * - classifier
     - 1135.68 to 1615.68
     - distance units, minimum tree, AXI4-Lite slave at the south edge
     - 70%
   * - tracker
     - 1615.68 to 2139.84
     - noise tracker, defect flag, output FIFO, south of the keep-out
     - 47%

The SRAMs are turned (R90) so that their pin edge faces east. Each column
has a pin channel sized from its live nets and the Metal2 and Metal4
tracks, between 40 and 60 um; run 01 gave 53.76, 52.80, 40.32 and 40.32 um.
Each column's pin edge stands 0.7 um east of a boundary of the global
router's 7.2 um cells, so that the cell holding the pins is not mostly
SRAM; with the edge 2.6 um past a boundary, that cell beside the third
column overflowed by one to two tracks (runs 04 and 06). The difference-line SRAMs stand in the western column. A 250 um square at
the north-east corner of the die is kept out: a hard placement blockage and
routing blockages on Metal1 to Metal5, so that only TopMetal1 crosses it.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Edge
   * - ``s_axis_*``
     - west
   * - ``m_axis_*``
     - east, below the keep-out
   * - ``s_axil_*``
     - south, under the classifier
   * - ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``
     - south, centre
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north, west half

Signals route on Metal2 to Metal5, and TopMetal1 is allowed. TopMetal2
belongs to the chip and is not used.

6.3 Power grid
--------------

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, which are the block's supply pins. The turned SRAMs lay their Metal4
supply pins east to west, parallel to the Metal5 straps, so TopMetal1 straps
run over both supply bands of every SRAM and join them. The static drop is
at most 3% per rail, all of it the block's, since the block is the only
level of this project.

6.4 Clock trees
---------------

The ``clk`` tree is built by the flow's own script (``flow/clock_tree.tcl``)
rather than left to the tree builder's stock settings, which gave 23 to 27
levels and 2.8 ns of insertion at the slow corner (run 06, section 1).
Every register clock pin of ``clk`` lies exactly eight cells below the
pin, in the levels below, each cell driving at most 8 loads, the kit's
fan-out limit.

.. list-table:: Levels of the ``clk`` tree (run 06)
   :header-rows: 1
   :widths: 8 18 14 60

   * - Level
     - Cell
     - Count
     - Placement and load
   * - 1
     - root, ``sg13g2_buf_16``
     - 1
     - at the ``clk`` pin, south centre; drives the two trunk buffers
   * - 2
     - trunk, ``sg13g2_buf_16``
     - 2
     - centres of the west and east halves of the taps; 4 branches each
   * - 3
     - branch, ``sg13g2_buf_16``
     - 8
     - centre of up to 8 taps
   * - 4
     - tap, ``sg13g2_buf_16``
     - 62
     - centre of up to 8 heads
   * - 5
     - head
     - 490
     - a clock gate, or for ungated registers a stand-in buffer or delay cell
   * - 6
     - gate buffer
     - 490
     - beside its head, the head's only load; up to 8 middles
   * - 7
     - middle
     - 514
     - centre of up to 8 leaves
   * - 8
     - leaf
     - 1,511
     - centre of up to 8 register clock pins

The counts follow from the fan-out limit. Below a head, the gate buffer,
the middles and the leaves reach at most 8\ :sup:`3` = 512 registers, and
every head has all three levels, so a group of one register is padded to
the depth of a group of 500 and the delay below a gate no longer grows
with its group. A gate whose registers span more than 300 um in x or y,
or more than 512 registers, is cloned: its registers are halved by count
along the longer side until each part fits, and each part gets a copy of
the gate at its centre with the same enable and test enable. The 221 gates
of the netlist become 451, and the ungated registers and the ten SRAM
clock pins form 39 groups under stand-in heads. ``sg13g2_slgcp_1`` exists
in size 1 only, so each gate drives only its gate buffer, next to it.

The trunk carries the widest spread. Its cells are ``sg13g2_buf_16``, and
their spacing is set by the slew at the slow corner: each trunk net is kept
under 0.2 ns of slew at its loads, which a ``sg13g2_buf_16`` holds up to
about 1.5 mm of Metal4 and Metal5 wire with its loads. The longest trunk
net, from the root to the east trunk buffer (1.43 mm), has 0.19 ns. The
root, trunk and branch nets are routed on Metal4 and Metal5 only, with a
non-default rule of double spacing; the other clock nets above the leaves
also use Metal4 and Metal5.

Equal depth does not give equal delay, because groups differ in size and
in their way from the root. The tree is built with the widest cell of every
choice, legalized and fixed, and is then balanced by swapping in narrower
cells. Each group takes the gate-buffer and middle cells (``sg13g2_buf_16``
to ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd1_1``) and then each leaf its
cell that bring the measured mean arrival at its register pins nearest a
common aim, the latest of the groups' earliest arrivals, at the slow
corner. A choice that puts more than 0.2 ns of slew on a register pin at
the slow corner is refused; that keeps the typical-corner slew about a
quarter under sign-off's 150 ps limit. The loop's launch and capture
registers (the class variance file, ``pre_variance`` and ``loop_variance``)
are in groups balanced to the same aim, and so are the registers on port
paths.

The ``axil_clk`` tree is built the same way under one stand-in head (95
registers, seven cells deep), and its root is then delayed by delay cells
and buffers until its mean arrival meets that of ``clk`` at the slow
corner. The table below gives the trees' figures from sign-off.

.. table:: Clock tree figures (run 06)

   =====================================================  ===========  ===========
   Figure                                                 Slow         Fast
   =====================================================  ===========  ===========
   ``clk`` mean insertion, sign-off (ns)                  1.648        0.740
   ``axil_clk`` mean insertion, sign-off (ns)             1.594        0.682
   ``clk`` skew, sign-off, worst corner (ns)              0.158
   ``clk`` spread of register arrivals, routed flow (ns)  0.146        0.064
   Clock power, sign-off workload (mW)                    20.5
   =====================================================  ===========  ===========

The plan's aim of about ten levels is met with eight, and skew lies 8 ps
over the aim of 0.15 ns. The aim of 1.5 ns of insertion at the slow corner
is missed by 0.15 ns: the latest group at its fastest cells sets the
common arrival, and eight cells of at least 0.13 ns each at the slow
corner, with a 1.4 mm trunk net from a pin on the south edge, leave no
room below it. Clock power rose from 17.7 to 20.5 mW against the stock
tree, because the tree is built of strong cells and pads small groups with
368 delay cells to the common arrival. Release 1.2 recovers 4.3 mW of the block's power
by smaller leaves and gate buffers at unchanged arrivals (section 9).

6.5 Scan
--------

Every flip-flop is a scan flip-flop. There are 16 chains, stitched by
location after global placement: 15 on ``clk`` of 704 or 705 flops and one
on ``axil_clk`` of 95. No chain crosses a clock domain or ends on a
synchronizer's first stage. The SRAMs are outside the chains. The clock
gates' test enable is ``scan_en``, so every gated clock runs while
``scan_en`` is 1.

6.6 Timing exceptions
---------------------

The constraints hold one multicycle pair, over the SRAM read capture, and
two case analyses in each mode. Sign-off counts these as 6 exceptions and
412 excepted endpoints. The table below accounts for each of them.

.. list-table:: Exceptions by mode
   :header-rows: 1
   :widths: 10 30 12 48

   * - Mode
     - Exception
     - Endpoints
     - Reason
   * - func
     - ``set_multicycle_path 2 -setup`` through the SRAM data outputs to the line read-capture registers
     - 206
     - the SRAM's clock-to-output time is 5.1 to 5.3 ns at the slow corner, and the RTL captures read data exactly two cycles after the read (assertions ``a_read_spacing`` and ``a_capture_window`` of ``sram_line``)
   * - func
     - ``set_multicycle_path 1 -hold`` over the same paths
     - 206
     - keeps the hold check at the launching edge
   * - func
     - ``set_case_analysis 0`` on ``scan_en`` and on ``test_mode``
     - none
     - function holds both test pins low
   * - shift
     - ``set_case_analysis 1`` on ``scan_en`` and on ``test_mode``
     - none
     - shift holds both test pins high

The 206 endpoints are the captured read bits only: seven reference lines
of 20 bits (two 10-bit pixels a word) and three difference lines of 22
bits (two 11-bit differences). The unused bits of each 32-bit SRAM word
reach no register. Each endpoint is counted once for setup and once for
hold, which gives the 412. No exception reaches a register of the
class-noise loop, which the loop check (section 7) confirms by name.

7 Verification
==============

The reference model (``model/pns_model.py``) defines every result, the
internal beats and the status bits. The top-level testbench plays the
model's cases from ``tests/cases`` and compares every result bit-exactly.
The RTL asserts the SRAM read spacing, the two-cycle capture and REN low on
every write, which back the read multicycle path of the constraints.

7.1 Class-noise loop
--------------------

The class-noise update reads a class's variance from the register file,
selects it by class (``pre_variance``, or the forwarded ``loop_variance``
for a pixel of the same class as the one before), subtracts, shifts and
adds, and writes the result back, one pixel a cycle. It must close in one
6.25 ns cycle with no exception. ``make loop-check`` times the signed-off
layout with sign-off's extracted parasitics at the slow corner, with the
function constraints and their 5% OCV, and reports the loop's worst slack
by name. It also lists every exception of both modes with the endpoints it
covers, and fails if one of them reaches a loop register, if the loop has
no timed path, or if its slack is not positive. ``make loop-check-fault``
shows it failing on constraints that add a multicycle to the loop; both
run in ``make signoff`` and, on the views' own extraction, in CI.

The loop figure covers the paths that start and end in the 672 loop
registers: from ``loop_variance``, ``pre_variance`` or the variance file
through the class select, the subtract, the shift and the add, back into
the variance file or ``loop_variance``. Registers outside the loop also
end paths in the loop registers, and the check reports the worst of all
paths into them beside the loop figure and requires it to be positive
too. That path starts at ``pre_forward``, the register that selects the
forwarded value in place of the pre-read one for a pixel of the same class
as the one before.

.. table:: Loop slack, slow corner, sign-off parasitics (runs 06 and 08)

   ===================================  ==========  ==============================================================
   Paths                                Slack (ns)  Worst path
   ===================================  ==========  ==============================================================
   loop proper (all 672 registers)      +0.689      ``loop_variance[6]`` to ``variance_entry[8].variance[22]``
   class select                         +3.347      ``variance_entry[5].variance[2]`` to ``pre_variance[2]``
   forward to itself                    +0.910      ``loop_variance[6]`` to ``loop_variance[22]``
   into the loop registers, any start   +0.534      ``pre_forward`` to ``variance_entry[8].variance[22]``
   ===================================  ==========  ==============================================================

No exception reaches any of the 672 loop registers (624 of the variance
file, 24 of ``pre_variance``, 24 of ``loop_variance``). The testbench run
``same_class_runs`` plays runs of 1 to 16 same-class pixels, with input
gaps and then back to back, and compares every variance bit-exactly with
the reference model; it passes in the sign-off bench check of run 06.

8 Revision 2: per-swath defect counts
=====================================

8.1 Function
------------

Revision 2 counts the defects of every swath in the block, so that
software on the inspector can read the number of defects in each swath
without reading every result word. Two read-only registers hold the count
and swath number of the current swath (DEFECTS) and of the previous one
(LAST_DEFECTS), and the ID reads 0x504E5302. The interface description
(sections 2 and 2.1) gives the registers, the read timing and the outcome
of every read that meets a delivery, a TUSER, a FLUSH or a reset.

Release 1.0 stays frozen. Its RTL, testbench, scripts and routed database
are kept as they are and are rebuilt as before. Revision 2 is made as an
ECO on release 1.0's routed database, and its RTL and testbench changes
are patches in ``eco/rev2`` that the build applies to a copy of the
sources.

8.2 Unit ``defect_count``
-------------------------

The counts live in one new unit, ``defect_count``, placed beside the output
FIFO in the tracker and output region, south of the keep-out. It has the
ports below.

.. table:: Ports of ``defect_count``

   =================  ===  =====  =================================================================
   Port               Dir  Width  Description
   =================  ===  =====  =================================================================
   ``clk``            in   1      core clock
   ``rst_n``          in   1      core reset, asserted asynchronously
   ``scan_en``        in   1      test enable of the unit's clock gates
   ``m_axis_tvalid``  in   1      the output register that drives the port
   ``m_axis_tready``  in   1      the port, into one flop and no logic
   ``m_axis_tuser``   in   1      the output register that drives the port
   ``result_defect``  in   1      bit 5 of ``m_axis_tdata``
   ``cfg_valid``      in   1      configuration bus, as for the classifier and the tracker
   ``cfg_write``      in   1
   ``cfg_addr``       in   10     address bits 11:2
   ``cfg_rdata``      out  32     registered read word, 0 unless a read addresses DEFECTS or LAST_DEFECTS
   =================  ===  =====  =================================================================

``m_axis_tready`` arrives 3.1 ns into the cycle and already ends the worst
setup path of release 1.0, the output FIFO's clock-gate enable at +0.428 ns.
The unit therefore registers the delivery (valid, ready, TUSER and the
defect flag) at the edge at which it happens, and updates the counts from
that registered copy one edge later. The port net gains one flop load and
no logic. ``control_regs`` ORs the read word into its response register
beside the classifier's and the tracker's, so the read timing of the
interface description follows from the two register stages.

The unit holds the registers below, 100 flops in all.

.. table:: Registers of ``defect_count``

   =================  =====  =========================================================
   Register           Flops  Clock
   =================  =====  =========================================================
   delivery register  4      ``clk``
   current count      24     count gate, opened by a delivered defect or TUSER
   swath number       8      swath gate, opened by a delivered TUSER
   previous count     24     swath gate
   previous swath     8      swath gate
   read word          32     ``clk``
   =================  =====  =========================================================

Both gates are ``clock_gate`` wrappers of their own, with ``scan_en`` as
test enable. Each is also open while ``rst_n`` is low, as the output stage's
gate is. The core reset clears every flop of the unit asynchronously, like
every other core register, and the open gates let a simulation that starts
from power-up see that clear too, so a read in the first cycle after the
power-up reset returns 0. The AXI4-Lite reset, FLUSH and CLEAR_ALL do not
reach the unit.

Every new flop is a scan flop on a ``clk`` chain. The release's 15 ``clk``
chains hold 704 or 705 flops, and they must stay within 5% of one another,
so no chain can take more than 35 of the 100 new flops. The new flops are
therefore spread over at least three of the nearest ``clk`` chains. Chain
15, on ``axil_clk``, is unchanged.

8.3 ECO method
--------------

The ECO is a script on release 1.0's routed database, which the build
rebuilds from the frozen files. The functional change is taken from a
synthesis of the patched copy with the release's synthesis script. The
fan-in cones of the changed registers (the response register of
``control_regs``, its own read word for the new ID, and every register of
``defect_count``) are copied into the routed database, and gates that no
longer drive anything are swept. New cells are placed with every existing
cell locked.

The ``clk`` tree has almost no free slots below its taps (62 taps, 490
heads, fan-out limit 8). The free tap and branch slots are found by query
before placement, and each new gate goes on a free tap slot near the output
stage or on a new tap in a free branch slot. Every new ``clk`` pin stays
eight cells from the port and three below its gate, and the new groups are
balanced by sizing new cells only.

Only the nets whose pins changed are routed. Every other net is held as it
was, because the router also moves neighbouring wires and the clock trunk in
an incremental round. The changed nets are routed in a separate session in
which the held nets are special wiring, and their wiring is then spliced
back. The read word crosses about 1 mm to ``control_regs`` as a full-cycle
register-to-register path.

The ECO has its own sign-off configuration (``pns_segmenter-rev2``) with
the same locked limits and a frozen table whose start is release 1.0's
routed database. Its own targets are listed below.

.. table:: ECO targets

   =================================  =========================================================
   Target                             Value
   =================================  =========================================================
   existing cells moved               none
   nets rerouted                      only the nets whose pins changed
   ``clk`` skew                       within release 1.0's 0.158 ns
   release 1.0 paths and the loop     every path met at sign-off in both modes and at both corners, the loop with no exception
   scan                               15 ``clk`` chains within 5%, chain 15 unchanged
   cells                              added, removed and resized cells reported
   =================================  =========================================================

8.4 Verification
----------------

The reference model gives both revisions (``revision`` argument, 1 by
default), and the release's cases are unchanged by it. In revision 2 it
counts each result as it is delivered and answers reads of DEFECTS and
LAST_DEFECTS after every result triggered before the read, as it answers
every other register. The testbench plays its reads with no result in
flight, where this is exact.

The testbench patch of ``eco/rev2`` keeps every check of release 1.0 and
counts the delivered results itself. Every read of DEFECTS or LAST_DEFECTS
is judged exactly against the counts at the edge of its AR handshake, and
the runs must include reads on which a delivery at that edge, and one at
the next edge, change the value. A unit testbench of ``defect_count``
covers the saturation at 0xFFFFFF and the wrap of the swath number at 256,
which the top-level runs can't reach. The four-state reset check of the
patched copy reads DEFECTS and LAST_DEFECTS first after the power-up reset
and after a reset of the core alone, and requires 0 with no unknown bit.

9 Release 1.2: power recovery
=============================

Release 1.2 is revision 2 with less power. It is an ECO on release 1.1's
routed database that resizes clock-tree cells in place, changes no function
and moves no cell, so the ID stays 0x504E5302 and the testbench is release
1.1's.

9.1 Where the power goes
------------------------

Release 1.1 takes 75.46 mW on the sustained workload at the typical
corner. The table below splits it by group from the sign-off command's
power of each instance (``scripts/power_groups.py``, run 10, section 1).

.. table:: Power of release 1.1 by group

   ==========================  =========  ===============  ================  ============
   Group                       Cells      Internal (mW)    Switching (mW)    Total (mW)
   ==========================  =========  ===============  ================  ============
   Registers                   10,759     32.57            2.12              34.70
   SRAMs                       10         10.00            0.03              10.03
   Clock gates                 453        1.47             0.28              1.74
   Clock-tree cells            2,670      10.54            8.38              18.92
   Rest of the logic           150,246    3.68             6.39              10.08
   ==========================  =========  ===============  ================  ============

Register power is almost all the flops' own clock pins, which no resizing
reaches. The tree's internal power sits in its strong cells: 1,243
``sg13g2_buf_8`` leaves take 8.65 mW, 63 ``sg13g2_buf_16`` taps 2.66 mW
and 113 ``sg13g2_buf_16`` gate buffers 1.09 mW. A leaf drives a median of
35 fF and eight registers with 51 ps of slew at the slow corner. In the
kit's Liberty a step from ``sg13g2_buf_8`` to ``sg13g2_buf_4``, or from
``sg13g2_buf_16`` to ``sg13g2_buf_8``, halves a cell's internal energy per
cycle and takes 4.9 or 8.5 fF off its driver's net, while the register's
clock-pin energy does not grow with a slower edge. The tree cells are
therefore the place to recover power, and the leaves the largest part.

Resizing changes arrivals, and the chip balances four segmenters against
the views' latencies, so every move is held to the arrival of the clock
pins below it. Taken all at once, ``sg13g2_buf_4`` leaves would move the
latest arrivals by up to 96 ps and the skew from 0.156 to 0.23 ns, and
smaller taps would put every register of their branch 24 ps later; a
smaller gate buffer makes its group earlier, since it loads the clock gate
less. The 371 delay cells that pad small groups (0.78 mW) each hold their
group 0.21 to 0.36 ns later at the slow corner, so removing one leaves a
group early by more than the skew bound: of the 181 that the slack around
them would allow at the hold floor (0.32 mW), none is removed.
No logic cell is downsized: the tree alone meets both power targets, and
every resized logic cell would reroute nets on the paths that the fill
floor of section 9.2 already binds. Logic cells are only made larger, on
the paths that release 1.1 leaves below the floor (section 9.3).

9.2 Slack floor
---------------

The chip fills Metal1 to Metal5 and TopMetal1 over the macro, and the
sign-off extraction does not see that fill: with the flow's fill shapes in
release 1.1's database the extraction gave the same parasitics as without
them. The fill is therefore modelled as a raise of every capacitance of the
sign-off parasitics.

The chip's fill is taken to follow the flow's rules: pieces of 2 x 5 um,
1.2 um apart and at least 1.0 um from any other shape. Such fill covers at
most 50.4% of the area where it fits and 81% of a wire side that it runs
along. The kit's extraction rules give the capacitance that it adds to a
minimum-width wire with no other neighbour within 2.5 um, fill counted as
grounded: 0.038 fF/um for fill above and below on Metal2 to Metal4 (0.025
fF/um on Metal5), and 0.012 to 0.014 fF/um for fill 1.0 um away on both
sides. Weighted by the share of each layer's wiring in release 1.1 that
has room for fill above, below or beside it, the added capacitance is as
follows.

.. table:: Capacitance added by fill, release 1.1

   =========  ===================  ===================  =======================
   Layer      Wiring with room     Wire sides with      Added capacitance
              above or below       room at 1.0 um       (fF/um)
   =========  ===================  ===================  =======================
   Metal2     4.7%                 17.7%                0.0026
   Metal3     21.2%                17.0%                0.0057
   Metal4     28.9%                31.1%                0.0089
   Metal5     14.6%                33.6%                0.0057
   =========  ===================  ===================  =======================

Against the layout's mean wire capacitance of 0.144 fF/um, the worst layer
(Metal4) gives 6.2%, and the fraction is set at 10%. Fill placed closer
than 1.0 um to the macro's shapes adds more and needs this derivation
again; the integration notes state the spacing.

The fill-aware timing (``make fill-timing-rev2``) times release 1.1 in
one session for each mode and corner, with the sign-off parasitics and
with a copy raised by 10% (``scripts/fill_spef.py``), and runs the loop
check on both. Setup at the slow corner loses 0.320 ns at the worst
endpoint (an SRAM write enable) and 0.221 ns at the 99th percentile; hold
at the fast corner loses at most 0.017 ns. With fill, release 1.1's own
counter path (``defects[1]`` to ``defects[20]``) reads -0.082 ns and its
``clk`` skew 0.169 ns (run 10, section 4).

A downsized driver feels the fill more: at the slow corner
``sg13g2_buf_4`` gives 1.12 ns/pF of delay and 1.48 ns/pF of slew against
0.59 and 0.73 ns/pF for ``sg13g2_buf_8``, so one size step multiplies a
stage's loss by up to 2.03. The recovery resizes only clock-tree cells, and
their added sensitivity shows in the clock arrivals, slew and skew, which
the fill-aware timing of the recovered layout measures again. The data
paths keep their drivers, so the setup floor is the worst loss by endpoint;
the hold floor takes the factor as well, because hold is set by the clock
arrivals that the resized cells give.

.. table:: Slack floor

   ======  ======================  ================  ===========
   Check   Worst loss with fill    Factor            Floor
   ======  ======================  ================  ===========
   Setup   0.320 ns (slow)         1 (data paths)    0.320 ns
   Hold    0.017 ns (fast)         2.03              0.035 ns
   ======  ======================  ================  ===========

Every path keeps the floor at sign-off, the loop's two figures included,
and a path of release 1.1 that lies below the floor may not get worse. In
release 1.1 four setup endpoints lie below the floor, all on the defect
counter's increment: ``defects[20]``, ``defects[23]``, ``defects[19]`` and
``defects[22]``, from +0.162 to +0.318 ns. The recovery raises them
(section 9.3).

9.3 ECO method
--------------

The ECO (``flow/eco_power.tcl``) reads release 1.1's routed database and
the sign-off command's extraction of it, and times both modes at the slow
and fast corners in one session with the sign-off's cell views. It works
in three rounds.

The first round resizes tree cells one size step at a time, each group
under a gate buffer in turn: the gate buffer with its middles and leaves,
the gate buffer with its leaves, all leaves, each leaf, the gate buffer,
each middle, and then each tap. A move is kept only if every register and
SRAM clock pin below the changed cell's driver stays within 40 ps of its
release 1.1 arrival at the slow corner and 20 ps at the fast one, inside
release 1.1's earliest and latest arrival of its clock (10 ps and 4 ps
short of the latest), with its clock slew within the tree's 0.2 ns at the
slow corner, and if the new cell's pins lie clear of the Metal1 and Metal2
wiring of every net on a path within 0.1 ns of the floor. Leaves and
middles go down to ``sg13g2_buf_2``, gate buffers to ``sg13g2_buf_4`` and
taps to ``sg13g2_buf_8``; delay cells keep their place. Every endpoint that
then lies below the floor and is worse than in release 1.1 puts back the
tree cells above its launch and capture registers.

A setup repair then raises every endpoint below 0.350 ns, the floor with
30 ps for the later rounds' rerouting. For the worst such endpoint it
times each candidate on its own: every logic cell on the worst path one
size up where its row has room to the right of its origin, the leaf above
the capturing register one size down and the leaf above the launching
register one size up. It keeps the candidate that most reduces the summed
shortfall below 0.350 ns, provided that hold keeps its floor (or release
1.1's slack, where that is lower), that the clock pins below a changed
leaf keep their windows and that the new cell's pins lie clear of wiring
near the floor, and repeats until no endpoint is short or no candidate
helps. Registers, clock gates and delay cells are never resized. On
release 1.1 the first round takes three moves: ``rev2_cell_160`` from
``sg13g2_nor2b_1`` to ``sg13g2_nor2b_2`` on the path to ``defects[20]``,
the leaf above ``defects[1]`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8``
and the leaf above ``defects[20]`` and ``defects[23]`` from
``sg13g2_buf_2`` to ``sg13g2_buf_1``.

Only the nets on the pins of resized cells are routed again, with the nets
whose Metal1 or Metal2 wiring lies within 0.6 um of such a pin, every other
net held as the revision 2 ECO holds it. Rerouted clock nets take the
trunk's rule of double spacing, and held clock wiring keeps twice the
spacing on Metal4 and Metal5. A rerouted leaf net can still come out
heavier than the one it replaces, so the second round reads the first
round's routed layout with the sign-off command's extraction of it, and
for each group with a pin outside its window (here only release 1.1's
earliest and latest arrival, 80 ps at slow and 40 ps at fast) or an
endpoint below the floor that got worse, puts back the fewest cells, each
to its release 1.1 size, that bring every pin below the group's head into
its window. Its changed nets are routed again in the same way, and the
third round repeats the second on the second's layout and extraction.

The second and third rounds also time the slow corner of the function
mode with the fill's capacitance of section 9.2 as a fifth scene. A clock
pin whose slew in any scene exceeds 0.195 ns, the tree's bound less 5 ps
for the next rerouting, counts as outside its window. For the ``clk`` skew
with fill, each group with pins later than the earliest pin plus 0.148 ns,
or earlier than the latest less 0.148 ns, is moved toward that band by the
best of a few timed candidates above those pins: the resized leaves or
middles back to release 1.1's size, the leaves, each leaf, the middles or
the gate buffer one size up or down. A candidate must leave no pin below
the group's head further outside its window, keep the floor and keep the
band's other pins inside it. The moves stay only if they narrow the
spread with fill, and the setup repair runs last in each round.

The ECO has its own sign-off configuration (``pns_segmenter-rev2-lp``) with
the same locked limits and a frozen table whose start is release 1.1's
routed database. Its targets are listed below.

.. table:: Targets of the power recovery

   =============================================  ==============================================
   Target                                         Value
   =============================================  ==============================================
   Power, sustained workload                      at most 72.0 mW
   Tree cells and clock gates                     at most 18.0 mW
   Setup, hold and the loop, every mode, corner   at or above the floor, 0.320 and 0.035 ns
   ``clk`` skew                                   at most 0.158 ns, no group left early
   Clock slew at registers, slow                  at most 0.2 ns
   ``clk`` mean arrival                           within 50 ps (slow) and 25 ps (fast) of release 1.1's 1.651 and 0.741 ns
   Cells moved                                    none
   Nets rerouted                                  the listed nets only
   Timing with fill                               no negative slack, skew and slew within the bounds above
   =============================================  ==============================================

10 Release 2.0: 175 MHz grade
=============================

Release 2.0 is revision 2 implemented again from synthesis at 175 MHz, in
release 1.2's footprint: the same outline, ports, pins and pin order,
keep-out square and TopMetal1 straps, so that the chip can place either
macro in the same slot. The RTL is revision 2's patched copy (ID
0x504E5302) and the testbench is revision 2's. Clock latency, scan chain
lengths and timing views are the grade's own. The grade is built by the
release's stages with the settings of ``flow/settings_175.tcl`` read after
the release's, in ``build/g175``, and signed off by its own configuration
(``pns_segmenter-175``) against its own locked limits.

10.1 Clocks and budgets
-----------------------

The grade's clocks and port budgets are given in the table below. Port
delays stay as in release 1.0 in nanoseconds, because the neighbours'
clock-to-output and wire delays do not scale with this block's clock. The
resets and test pins keep a quarter of their clock's period.

.. table:: Clocks and budgets of the grade

   =============================  ==========================================
   Item                           Value
   =============================  ==========================================
   ``clk``, function              5.714 ns, setup uncertainty 0.1715 ns
   ``axil_clk``, function         11.428 ns, ``clk`` divided by two, 0.3429 ns
   Hold uncertainty               0.05 ns
   Both clocks, shift             40 ns, 1.2 ns
   Pixel input, pixel output      2.5 ns and 3.1 ns of the ``clk`` period
   AXI4-Lite                      6.8 ns of the ``axil_clk`` period
   Resets, test and scan pins     1.4285 ns (``clk``), 2.857 ns (``axil_clk``)
   On-chip variation              5% on cell and net delays
   =============================  ==========================================

Every path of releases 1.0.1 to 1.2 loses 0.52 ns to the shorter period.
Release 1.2's routed layout, timed against these constraints on its
sign-off parasitics (``make grade-analysis``, run 12), fails setup at slow
by 0.180 ns plain and 0.463 ns with the fill of section 9.2, on 55 and 197
endpoints. The defect count increment misses by 0.180 and 0.463 ns,
``m_axis_tready`` to the output FIFO's clock-gate enables by 0.097 and
0.158 ns, and the configuration read into ``cfg_rdata`` by 0.125 and
0.390 ns. The class-noise loop holds +0.251 ns from any start and +0.156 ns
with fill, and hold passes at the fast corner in both modes. The grade
therefore needs a fresh synthesis at the new period, the FIFO gates
lower in the tree and repair on sign-off's extraction with fill, but no
change to the loop's logic.

The grade times with the platform's copy of the cell Liberty, which
sign-off reads. The kit's copy is a later revision with other tables, and
the loop check of releases 1.0.1 to 1.2, which reads it, puts the loop
about 0.2 ns lower than sign-off does.

10.2 Floorplan and spare cells
------------------------------

The floorplan reads the pins, the SRAM places and the units' bands from
release 1.0's floorplan, which releases 1.1 and 1.2 keep. The grade's
synthesized netlist holds 69,883 cells, 3.0% more than revision 2's 67,832
(``synth_cells`` of ``pns_segmenter-175`` and ``pns_segmenter-rev2`` in the
sign-off runs of run 14), so the core starts at 63.1% and the transform and
classifier bands at up to 72.5%. Holding
the loop, its pre-read stage and the variance file in one square (758
registers and 4,249 cells at 65%) cost the loop 0.21 ns at detailed
routing, so the placer keeps them together unaided (run 13).

Spare cells for metal-only ECOs are placed after global placement, one
group near the centre of each cell of a 10 by 6 grid over the core, where
the group finds free row room. The grid point in the keep-out square has
no group, which leaves 59 groups of nine cells, listed in
``doc/spares_175.rst``:

.. table:: Cells of a spare group

   ============  ======================  ====================================
   Kind          Cell                    Connection
   ============  ======================  ====================================
   NAND2, NOR2   ``sg13g2_nand2_1``,     inputs on the group's tie cells,
                 ``sg13g2_nor2_1``       output open
   Inverter      ``sg13g2_inv_1``        as above
   MUX2, XOR2    ``sg13g2_mux2_1``,      as above
                 ``sg13g2_xor2_1``
   Buffer        ``sg13g2_buf_1``        as above
   Scan flop     ``sg13g2_sdfrbpq_1``    clocked by ``clk``, D low, reset
                                         high, on a ``clk`` chain
   Tie cells     ``sg13g2_tielo``,       at most seven loads each
                 ``sg13g2_tiehi``
   ============  ======================  ====================================

Logic spares and tie cells are kept from repair. The spare flops are left
to the tree like any ungated register and are stitched into the ``clk``
chains by location, so the 15 ``clk`` chains hold 714 or 715 flops.

10.3 Clock tree
---------------

The tree keeps release 1.0's design (section 6.4) with these changes,
each set only by the grade's settings:

- Groups are balanced at slow on the placement estimates and on a copy
  with 10% more wire capacitance, the distance to the aim being the larger
  of the two.
- Each leaf starts from the weakest buffer that keeps 0.18 ns of slew at
  its registers with fill, and balancing never takes it weaker. Among
  sizes within 15 ps of the best, the narrowest is kept.
- Tree cells go to free row room beside their loads, so that legalization
  never carries a gate across an SRAM column, and a gate sits at its gate
  buffer.
- Gates are copied down to 96 registers a copy.
- Each output FIFO gate (``fifo_entry[*]`` and ``u_output_gate``) is
  copied for every eight registers, and the copies hang at the middles'
  level below a stand-in head and its gate buffer, each driving its
  registers through one gate buffer. A copy's clock pin then sees the
  clock two cells later, which the enable from ``m_axis_tready`` needs.
- The loop's gates hang under one branch.

The routed database's repair (``flow/eco.tcl``) reads sign-off's extraction
of the detailed route with the fill's 10% added at the slow corner. It
first resizes the middles, then the leaves, whose registers' mean arrival
lies more than 60 ps from the median, keeping the smallest cell that comes
within 30 ps and none that takes a register's clock slew over 0.2 ns, and
then repairs timing with 30 ps in hand.

10.4 Fill and power
-------------------

The chip's fill is modelled as in section 9.2, 10% on every extracted
capacitance, and the grade's fill-aware timing (``make g175-fill-timing``)
must show no negative slack in either mode, ``clk`` skew at most 0.158 ns
and clock slew at most 0.2 ns at slow. Release 1.2's 71.27 mW scales to
77.95 mW at 175 MHz, and its tree cells and clock gates to 18.28 mW.

10.5 Targets
------------

The grade's targets are listed below. The first group is judged by the
sign-off command, the second by the project's own checks.

.. table:: Targets of the 175 MHz grade

   =============================================  ==============================================
   Target                                         Value
   =============================================  ==============================================
   Sign-off, both modes, slow and fast corners    SIGNOFF PASS for ``pns_segmenter-175``
   Power, sustained workload                      at most 80.0 mW
   Tree cells and clock gates                     at most 18.5 mW
   Throughput                                     1000 pixels per kcycle
   Footprint                                      release 1.2's ports, pins, pin order, outline and TopMetal1
   Timing with fill                               no negative slack, ``clk`` skew at most 0.158 ns, slew at most 0.2 ns
   Class-noise loop, slow, 5% OCV                 positive plain and with fill, no exception
   Scan                                           16 chains shift, spares on the ``clk`` chains
   Abstract                                       pins, outline and keep-out opening equal to release 1.2's
   =============================================  ==============================================

The tree's aims are about ten levels, at most 1.5 ns of insertion at slow
and ``clk`` skew at most 0.145 ns without fill.

11 Release 2.1: revision 3 in metal
===================================

Release 2.1 is revision 3 made on release 2.0's routed database by
rewiring its spare cells. The masks of the transistors, contacts and cells
stay as they are, and only the wiring layers change. Revision 3 adds
STATUS bit 5, DEFECT_SEEN, and the ID 0x504E5303 (interface description,
section 2.2). Everything else is revision 2's, at 175 MHz against the
grade's limits.

11.1 Function
-------------

DEFECT_SEEN is a sticky bit of ``control_regs``, set by
``defect_delivered`` from ``defect_count``, which is ``delivery_valid``,
``delivery_ready`` and ``delivery_defect`` all high. The bit is not taken
from the count's enable, which stops at saturation. It enters the core's
own read word (``own_rdata``), the register stage of ``defect_count``'s
read word, so that a STATUS read and a DEFECTS read at the same request see
the same deliveries. The RTL change is ``eco/rev3/rtl.patch`` on release
2.0's source set, which is revision 2's patched copy, because release 2.0
closed without its reserve patch.

11.2 Metal-only method
----------------------

The change is found as a logic difference before any layout step.
Revision 3's copy is synthesized with the grade's constraints and the
release's script, and ``scripts/eco_spares.py`` compares the input cone of
every register with revision 2's synthesized netlist. Cones are simulated
for every input combination where they have at most 20 leaves, and under a
random draw otherwise. The difference is one new register and two changed
data inputs of ``own_rdata``. The new logic is written by hand as a short
list of gate functions and the existing nets that they read
(``eco/rev3/gates.txt``). Each gate takes the nearest unused spare of its
kind, and each tapped signal is read from the copy of its net, through
buffers and inverter pairs, that has a pin nearest to the spare. The
patched layout netlist is simulated against revision 3's synthesized
netlist before any edit is made, and the map stops on a difference.

The spares serve as below. The MUX2 spare gives the two-input functions
that the group lacks, and the XOR2 spare gives the OR of two signals that
are never 1 together, such as two decodes of one address, which the map's
simulation confirms for every input of the cone.

.. table:: Spare functions

   ==========  ====================  ======================================================
   Function    Spare                 Connection
   ==========  ====================  ======================================================
   NAND2       ``sg13g2_nand2_1``    both inputs moved off the tie net
   Inverter    ``sg13g2_inv_1``      input moved off the tie net
   OR2         ``sg13g2_mux2_1``     inputs on S and A0, A1 kept on the high tie
   AND2        ``sg13g2_mux2_1``     inputs on S and A1, A0 moved to the low tie
   OR2         ``sg13g2_xor2_1``     both inputs moved off the tie net, where they are never 1 together
   Register    ``sg13g2_sdfrbpq_1``  D and RESET_B rewired, CLK, SCE, SCD and Q's net kept
   ==========  ====================  ======================================================

The ECO script (``flow/eco_rev3.tcl``) applies the connections to release
2.0's database and lists every net whose pins changed. No cell is added,
removed, moved or resized, including fill and tie cells, so the base
layers stay release 2.0's. A register whose data input moves to a new gate
has its old net cut there and the gate's output joined to it. A net that
lost a pin is routed again whole, because its old wiring still reaches the
pin, and a net that only gained pins keeps its wiring. The changed nets
are routed in a separate session in which every other net is special
wiring, on Metal2 to Metal5 with Metal1 only for pin access, and their
wiring is spliced into the patched DEF. Since no cell may move, a pin
without access stops the step. The route check compares the wiring of
every net with release 2.0's against the ECO's list, and the floorplan
check counts used and free spares, with every used spare's inputs driven
and every free spare's still tied.

The timing of the new paths is estimated before routing on release 2.0's
sign-off parasitics at slow, with the changed nets as lumped wire
capacitance from their half-perimeter length, plain and with the fill's
10%. The estimate also gives the worst path through the driver of each
tapped net, since a tap slows the paths that the net carried before. A
signal whose driver is weak is tapped from a buffered copy near the
spare, which the gate list names by a pin on it.

11.3 Targets
------------

The release's targets are listed below. The first group is judged by the
sign-off command, the second by the project's own checks.

.. table:: Targets of release 2.1

   =============================================  ==============================================
   Target                                         Value
   =============================================  ==============================================
   Sign-off, both modes, slow and fast corners    SIGNOFF PASS for ``pns_segmenter-rev3``
   Cells added, removed, resized and moved        0 each
   Nets rerouted                                  exactly the nets of the ECO's list
   Power, sustained workload                      at most 80.0 mW
   Tree cells and clock gates                     at most 18.5 mW
   Frozen                                         release 2.0's base layers, ports, pins, pin order, outline and TopMetal1
   Function                                       routed netlist equal to revision 3's RTL
   Timing with fill                               as release 2.0 (section 10.4)
   Class-noise loop, slow, 5% OCV                 positive plain and with fill, no exception
   Clock arrivals                                 insertion and mean register arrival of both clocks within 5 ps of release 2.0's at slow and fast
   Scan                                           16 chains shift with release 2.0's lengths
   GDS layers                                     differences only on Metal1 to Metal5 and Via1 to Via4
   Abstract                                       pins, outline and keep-out opening equal to release 2.0's
   =============================================  ==============================================

12 Release 2.2: revision 4 in metal
===================================

Release 2.2 is revision 4 made on release 2.1's routed database by
rewiring its spare cells, in the same way as release 2.1 (section 11.2).
Revision 4 changes how the AXI4-Lite slave meets a core reset and nothing
else. The register map, the ID (0x504E5303) and the stream ports are
revision 3's, at 175 MHz against the grade's limits.

12.1 Function
-------------

In revision 4 a core reset changes no AXI4-Lite output and no register
that the core samples between ``axil_clk`` edges. The slave's view of the
core reset still asserts at once (design review, finding R4), but it only
keeps a new ready from rising. The changes to ``axil_slave`` are listed
below.

.. table:: Changes of revision 4

   ==================================  ==================================================================================================
   Signal                              Revision 4
   ==================================  ==================================================================================================
   ``write_ready``, ``read_ready``     no asynchronous clear; cleared synchronously by ``axil_clear_n`` as the other request flops
   ``request_valid``                   no asynchronous clear; a request caught by a core reset ends at ``finish``, answered SLVERR
   ready flags' next state             also cleared while the asynchronous view ``core_view_n`` is low, so no ready rises once ``rst_n`` is asserted
   AWREADY and WREADY                  ``write_ready`` gated by the AXI4-Lite reset view ``axil_reset_n``
   ARREADY                             ``read_ready`` gated by ``axil_reset_n``
   ``port_ready``, port ARREADY flop   removed, with their reset synchronizer ``u_port_ready_reset``
   ==================================  ==================================================================================================

The ports show the slave's own ready flags, so under a core reset the
master and the slave see one register for each handshake and agree on it.
A ready cycle already open when ``rst_n`` is asserted ends at its next
edge as any other, and ``finish`` answers the access handed over there
with SLVERR, because ``core_running`` falls within two edges of the first
edge that samples the assertion. The slave is not in reset and takes such
an access only to answer it, and no request of it reaches the core, which
is how the rule that no port accepts a transfer while the logic behind it
is in reset holds at this edge. The request stays at ``request_valid``
until ``finish``, at most three ``axil_clk`` periods plus the flags' setup
time after the assertion (about 34.5 ns at 175 MHz and 37.7 ns at
160 MHz), so it has ended before the 50 ns minimum of ``rst_n`` is over
and the core, still in reset, never takes it.

Where ``rst_n`` falls within the ready flags' setup time before an edge,
a flag can go metastable. It is a single register, read by the port gate
and by the slave's own logic alike, and it has the rest of the
``axil_clk`` period to settle before any of them samples it. Before
routing, the worst path from either flag keeps +3.000 ns of setup slack at
slow with the fill (``make rev4-estimate``, run 17), which is the time
that such a flag has to settle. Under an AXI4-Lite reset the
ports drop the ready signals at once while the flags follow
``axil_clear_n``, so a write still offered at the first two edges of that
reset may be carried out without a handshake at the ports, as the
interface description states. The RTL change is ``eco/rev4/rtl.patch`` on
release 2.1's source set, which is revision 3's patched copy.

12.2 Metal-only method
----------------------

The logic difference is found and mapped as in section 11.2, with
revision 3's synthesized netlist as the old one and release 2.1's routed
database as the start. Registers that synthesis maps to another flop type
keep their place in the layout and are matched by name. The gate list is
``eco/rev4/gates.txt``: a spare MUX2 as AND2 and a NAND2 with an inverter
drive the ports' output buffers from the ready flags and the AXI4-Lite
reset view, and a second NAND2 of the inverted synchronous clear
(``axil_clear_n``) and ``core_view_n`` takes the place of the clear's
active-high copy in both flags' next state. The reset pins of the two
flags and of ``request_valid`` move to the tie cells of two neighbouring
flops that have no reset, not to a spare group's ties. The two port flops and the reset synchronizer stay in
place on their scan chains, which they alone now drive. The spares that
revision 3 uses are kept out of the map.

12.3 Targets
------------

The release's targets are listed below. The first group is judged by the
sign-off command, the second by the project's own checks.

.. table:: Targets of release 2.2

   =============================================  ==============================================
   Target                                         Value
   =============================================  ==============================================
   Sign-off, both modes, slow and fast corners    SIGNOFF PASS for ``pns_segmenter-rev4``
   Cells added, removed, resized and moved        0 each
   Nets rerouted                                  exactly the nets of the ECO's list
   Power, sustained workload                      at most 80.0 mW
   Tree cells and clock gates                     at most 18.5 mW
   Frozen                                         release 2.1's base layers, ports, pins, pin order, outline and TopMetal1
   Function                                       routed netlist equal to revision 4's RTL
   Timing with fill                               as release 2.0 (section 10.4)
   Class-noise loop, slow, 5% OCV                 positive plain and with fill, no exception
   Clock arrivals                                 insertion and mean register arrival of both clocks within 5 ps of release 2.1's at slow and fast
   Scan                                           16 chains shift with release 2.1's lengths
   GDS layers                                     differences only on Metal1 to Metal5 and Via1 to Via4
   Abstract                                       pins, outline and keep-out opening equal to release 2.1's
   =============================================  ==============================================
