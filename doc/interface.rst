.. ===========================================================================
.. interface.rst : ports, registers and access rules
.. ===========================================================================

=========================================
Pattern-Noise Segmenter Interface
=========================================

1 Ports
=======

All ports are synchronous to the clock named in the table. Port delays
count from the mean clock arrival at the registers.

.. table:: Ports

   ==================  ===  =====  ============  ====================================================
   Port                Dir  Width  Clock         Description
   ==================  ===  =====  ============  ====================================================
   ``clk``             in   1      \-            core clock
   ``rst_n``           in   1      ``clk``       core reset, active low, asserted asynchronously
   ``axil_clk``        in   1      \-            AXI4-Lite clock
   ``axil_rst_n``      in   1      ``axil_clk``  AXI4-Lite reset, active low, asserted asynchronously
   ``s_axis_tdata``    in   24     ``clk``       9:0 reference pixel, 20:10 difference, 23:21 ignored
   ``s_axis_tvalid``   in   1      ``clk``
   ``s_axis_tready``   out  1      ``clk``
   ``s_axis_tlast``    in   1      ``clk``       last pixel of a line
   ``s_axis_tuser``    in   1      ``clk``       first pixel of a swath
   ``m_axis_tdata``    out  48     ``clk``       result word
   ``m_axis_tvalid``   out  1      ``clk``
   ``m_axis_tready``   in   1      ``clk``
   ``m_axis_tlast``    out  1      ``clk``       result of column 511
   ``m_axis_tuser``    out  1      ``clk``       result of row 0, column 0 of a swath
   ``s_axil_awaddr``   in   12     ``axil_clk``
   ``s_axil_awvalid``  in   1      ``axil_clk``
   ``s_axil_awready``  out  1      ``axil_clk``
   ``s_axil_wdata``    in   32     ``axil_clk``
   ``s_axil_wstrb``    in   4      ``axil_clk``  ignored: every write writes the whole register
   ``s_axil_wvalid``   in   1      ``axil_clk``
   ``s_axil_wready``   out  1      ``axil_clk``
   ``s_axil_bresp``    out  2      ``axil_clk``
   ``s_axil_bvalid``   out  1      ``axil_clk``
   ``s_axil_bready``   in   1      ``axil_clk``
   ``s_axil_araddr``   in   12     ``axil_clk``
   ``s_axil_arvalid``  in   1      ``axil_clk``
   ``s_axil_arready``  out  1      ``axil_clk``
   ``s_axil_rdata``    out  32     ``axil_clk``
   ``s_axil_rresp``    out  2      ``axil_clk``
   ``s_axil_rvalid``   out  1      ``axil_clk``
   ``s_axil_rready``   in   1      ``axil_clk``
   ``scan_en``         in   1      both          scan shift enable, 0 in function
   ``test_mode``       in   1      both          test mode, 0 in function
   ``scan_in``         in   16     both          chain inputs, chain 15 on ``axil_clk``
   ``scan_out``        out  16     both          chain outputs
   ==================  ===  =====  ============  ====================================================

2 Register map
==============

Addresses are byte addresses of 32-bit registers; the two low address bits
are ignored. Classes from ``CLASSES`` to 31 and addresses not listed read 0
and ignore writes. Bits outside a register's fields read 0, and writes to
them are ignored. Every access is answered OKAY unless a core reset catches
it (section 4).

Revision 2 adds the two defect count registers and raises the ID. Release
1.0 reads 0 at their addresses, and both revisions are otherwise the same.
Revision 3 adds STATUS bit 5, DEFECT_SEEN (section 2.2), and raises the ID
again; bit 5 reads 0 in the earlier revisions. The table below lists the
registers of all three.

.. table:: Registers

   ==============  ==============  ======  ============================================================================
   Address         Name            Access  Contents
   ==============  ==============  ======  ============================================================================
   0x000           ID              RO      0x504E5301 in release 1.0, 0x504E5302 in revision 2, 0x504E5303 in revision 3
   0x004           PARAMS          RO      4:0 ``CLASSES``
   0x008           CONTROL         WO      0 FLUSH, 1 CLEAR_ALL; writing 1 starts the action, reads 0
   0x00C           STATUS          RW1C    sticky bits below; bit 8 FLUSH_BUSY is read-only
   0x010           DEFECTS         RO      revision 2: 23:0 defect count of the current swath, 31:24 its swath number (section 2.1)
   0x014           LAST_DEFECTS    RO      revision 2: DEFECTS as it stood at the end of the previous swath (section 2.1)
   0x100 + 16j+4w  CODEBOOK[j][w]  RW      codes of bands 4w to 4w+3 of class j (w = 0 to 2), band 4w+i in bits 8i+5:8i
   0x400 + 4j      CLASS_SET[j]    RW      19:0 ceiling, 27:20 factor, 29:28 shift code (k = code + 2)
   0x800 + 4j      VARIANCE[j]     RW      23:0 variance of class j; any write clears it
   ==============  ==============  ======  ============================================================================

.. table:: STATUS bits

   ===  ===============  ================================================
   Bit  Name             Set when
   ===  ===============  ================================================
   0    EARLY_TLAST      TLAST arrives before column 511
   1    MISSING_TLAST    column 511 arrives without TLAST
   2    TUSER_MISPLACED  TUSER arrives at a column other than 0
   3    BEATS_DROPPED    input beats were dropped while waiting for TUSER
   4    SHORT_SWATH      a swath ended with fewer than 4 lines
   5    DEFECT_SEEN      revision 3: a result with the defect flag was delivered (section 2.2)
   8    FLUSH_BUSY       a FLUSH is in progress (read-only)
   ===  ===============  ================================================

Bits 0 to 4 are set two core cycles after the edge at which the beat that
causes them is accepted. For a held TUSER beat or an internal beat
(specification, section 2.9), that edge is the one at which an accepted beat
at its place would have been. TUSER_MISPLACED is set by the acceptance of
the TUSER beat itself, before it is held, and SHORT_SWATH by the first beat
of the next swath or of a FLUSH's past-end beats. The bits enter a read as
DEFECT_SEEN does (section 2.2).

.. table:: Reset values

   ============  ==========================================
   Register      Reset value
   ============  ==========================================
   CODEBOOK      0
   CLASS_SET     ceiling 0xFFFFF, factor 0x50, shift code 2
   VARIANCE      0
   STATUS        0
   DEFECTS       0 (revision 2)
   LAST_DEFECTS  0 (revision 2)
   ============  ==========================================

2.1 Defect counts (revision 2)
------------------------------

A result is delivered at a ``clk`` edge at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high, and it is a defect when bit 5 of its
``m_axis_tdata`` is 1. A delivered result with TUSER starts a swath. At
that edge LAST_DEFECTS takes the value that DEFECTS held, the swath number
in DEFECTS rises by 1 (modulo 256), and the count restarts at the new
result's own defect flag. Every other delivered defect adds 1 to the count,
which saturates at 0xFFFFFF. The swath number counts the delivered results
with TUSER since the core reset, so software can pair the two registers and
tell a new LAST_DEFECTS from an old one with the same count.

.. table:: DEFECTS and LAST_DEFECTS

   =====  ============  ====================================================================
   Bits   Field         Contents
   =====  ============  ====================================================================
   23:0   count         defects delivered since the last delivered result with TUSER, that result included
   31:24  swath number  results with TUSER delivered since the core reset, modulo 256
   =====  ============  ====================================================================

A read returns exactly the counts of the deliveries at ``clk`` edges up to
and including the ``axil_clk`` edge of its AR handshake (ARVALID and
ARREADY both high), and of no later one. The slave raises its request at
that edge (edge A). The core takes the request at the next ``clk`` edge
(A + 1) and registers the read word at A + 2, from the counts held after
A + 1. The block registers each delivery at its own edge D and adds it to
the counts at D + 1, so the read holds every delivery with D + 1 <= A + 1.
A delivery at edge D is therefore seen by every read whose request is taken
at D + 1 or later, which includes every delivery more than two core cycles
before the request.

The count of a stream's last swath stays in DEFECTS until the first result
with TUSER of the next stream is delivered. After a FLUSH it is read once
FLUSH_BUSY reads 0, because the FLUSH delivers the swath's last results
first. Results that a core reset discards are never delivered and never
counted.

2.2 Defect seen (revision 3)
----------------------------

STATUS bit 5, DEFECT_SEEN, is set by every delivered result with the
defect flag, so software can poll STATUS between swaths and read DEFECTS
and LAST_DEFECTS only when a defect has been delivered since it last
cleared the bit. Like the other sticky bits, it is cleared by a write of
STATUS with bit 5 set to 1, and writing 0 leaves it as it is.

The bit is set at D + 1 for a delivery at edge D, as the counts are, and
it enters the read word at the same register stage as the counts (A + 2,
from the state held after A + 1). A STATUS read therefore sees exactly the
deliveries that a DEFECTS read at the same request edge counts: bit 5 reads
1 when, and only when, a defect was delivered at an edge D with D + 1 <=
A + 1 and after the last clear. Every delivered defect sets the bit,
including one delivered while the count in DEFECTS is saturated at
0xFFFFFF.

A clear takes effect at the edge after the core takes the write (A + 2,
for a write whose request is raised at A). A defect delivered at A + 1
sets the bit at that same edge, and the bit stays set, as for the other
sticky bits. A defect delivered at A or earlier is cleared by the write.

3 Accesses and requests that meet
=================================

The slave handles one access at a time. When a write (AW and W both valid)
and a read are offered together, the write goes first. The slave raises
AWREADY and WREADY together, or ARREADY, one ``axil_clk`` cycle after it
sees the valid signals, and only when no access is outstanding and the core
has finished the previous request (which it has by the time that request's
response is accepted). Each accepted access becomes one request in one core
cycle, and the response (B or R) is sent after the core has carried it out.
As in section 2.1, the slave raises the request at the ``axil_clk`` edge of
the AW and W or the AR handshake (edge A), and the core takes it at A + 1.
An access takes about five ``axil_clk`` cycles.

A clear or CLEAR_ALL takes effect after the update of the pixel that
reached the tracker two core cycles earlier and before the update of every
later pixel. A VARIANCE clear takes effect at A + 2 and CLEAR_ALL at A + 3.

.. table:: Outcomes where requests meet

   ======================================================  ==========================================================================================================================================================================================================================================================================
   Case                                                    Outcome
   ======================================================  ==========================================================================================================================================================================================================================================================================
   configuration write with pixels in flight               takes effect in one core cycle before BVALID; every beat accepted after BVALID sees the new value, results of beats in flight see old or new (free)
   codebook entry written word by word with pixels moving  pixels between the words see a mixed entry; each word is atomic
   variance read against a same-class update               returns the variance after every update of an earlier core cycle; which in-flight pixel is included is free
   variance clear against a same-class pixel               the clear is atomic: each update of that class falls wholly before it (erased) or after it (starting from 0); the variance used by every result agrees with that order
   CLEAR_ALL                                               as a clear of every class in one core cycle
   FLUSH against input                                     beats accepted up to A + 3 belong to the flushed stream, which is the stream open after the beat accepted at A + 2 (with none open, the FLUSH only clears the flush state). No beat is accepted from A + 4 until the flush ends, and the stream restarts at the next TUSER
   STATUS clear against a new event in the same cycle      the bit stays set
   count read against deliveries (revision 2)              includes exactly the deliveries up to the ``axil_clk`` edge of the AR handshake, that edge included (section 2.1)
   count read against a result with TUSER (revision 2)     a TUSER delivery up to the AR handshake edge is seen whole (new swath number and count in DEFECTS, the old ones in LAST_DEFECTS), a later one not at all
   DEFECTS and LAST_DEFECTS read as a pair (revision 2)    they belong together when their swath numbers differ by 1 (modulo 256); otherwise a swath started between the two reads
   FLUSH or CLEAR_ALL against the counts (revision 2)      the counts are unchanged; the results that a FLUSH delivers are counted in their swath as any other
   write of DEFECTS or LAST_DEFECTS (revision 2)           answered OKAY and ignored
   STATUS read against deliveries (revision 3)             bit 5 is 1 exactly when a DEFECTS read at the same request edge counts a defect delivered since the last clear (section 2.2)
   DEFECT_SEEN clear against a new defect (revision 3)     a defect delivered in the core cycle in which the clear takes effect leaves bit 5 set
   defect delivered with DEFECTS saturated (revision 3)    sets bit 5, although the count stays at 0xFFFFFF
   FLUSH or CLEAR_ALL against DEFECT_SEEN (revision 3)     bit 5 is unchanged; defects among the results that a FLUSH delivers set it
   ======================================================  ==========================================================================================================================================================================================================================================================================

4 Accesses caught by a reset
============================

In revision 4, AWREADY, WREADY, ARREADY, BVALID and RVALID change only at
rising ``axil_clk`` edges and when ``axil_rst_n`` is asserted, so a core
reset never changes them between edges. The table below gives the outcome
of each case.

.. table:: Reset outcomes

   ============================================  ============================================================================================================================================================================================================================================================================================================================================================================
   Case                                          Outcome
   ============================================  ============================================================================================================================================================================================================================================================================================================================================================================
   core reset during an access                   a response not yet presented at the second ``axil_clk`` edge after ``rst_n`` is asserted is answered SLVERR with read data 0, and the reset erases the access's effect, if any
   core reset inside a ready cycle               revision 4: the ready signals stay high to the edge that ends the cycle, and an access handed over at that edge is answered SLVERR with read data 0; in revisions 1 to 3 they fall as soon as ``rst_n`` is asserted, and a master that samples them later than the slave's own flags can take an access as handed over that is never answered (integration notes, section 4)
   response at the first two ``axil_clk`` edges  a response presented at the first or second ``axil_clk`` edge after ``rst_n`` is asserted may be OKAY with undefined read data, because the slave sees the core reset through two flops
   access offered while the core is in reset     not accepted: no ready rises at an ``axil_clk`` edge that ``rst_n``'s assertion precedes by the ready flags' setup time or more, until the core's reset has been released for two ``axil_clk`` edges; at an edge closer to the assertion a ready may still rise, and the access handed over at the next edge is answered SLVERR
   AXI4-Lite reset during an access              ready, BVALID and RVALID fall as soon as ``axil_rst_n`` is asserted and the access gets no response; a write whose AW and W handshake completed is done whole or not at all
   master valid signals in an AXI4-Lite reset    the master drives its valid signals low while ``axil_rst_n`` is low, as AXI requires; a write still offered at the first two edges of the reset may be carried out whole
   access in the first cycle after a reset ends  accepted and carried out normally once the ready signals rise
   core reset and the counts (revision 2)        DEFECTS and LAST_DEFECTS are cleared to 0 as soon as ``rst_n`` is asserted, and the next delivered result with TUSER is swath 1
   AXI4-Lite reset and the counts (revision 2)   the counts are kept and counting goes on
   count read in the first cycle after a reset   accepted once the ready signals rise; after a core reset it returns the counts of deliveries since the reset (0 until the first one), after an AXI4-Lite reset alone the counts as if there had been no reset
   core reset and DEFECT_SEEN (revision 3)       cleared to 0 as soon as ``rst_n`` is asserted; the next delivered defect sets it again
   AXI4-Lite reset and DEFECT_SEEN (revision 3)  kept, and still set by deliveries during the AXI4-Lite reset
   both resets together (revision 3)             as the core reset: DEFECT_SEEN, DEFECTS and LAST_DEFECTS are 0 once both resets are released
   STATUS read in the first cycle after a reset  accepted once the ready signals rise; after a core reset bit 5 reads 0 until a defect is delivered, after an AXI4-Lite reset alone it reads as if there had been no reset
   ============================================  ============================================================================================================================================================================================================================================================================================================================================================================
