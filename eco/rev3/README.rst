.. ===========================================================================
.. README.rst : revision 3 testbench patch
.. ===========================================================================

==============================
Revision 3 Testbench Additions
==============================

1 Design
========

``bench.patch`` turns revision 2's testbench and cases into those of
revision 3 (STATUS bit 5 DEFECT_SEEN and ID 0x504E5303, interface
description, section 2.2). It applies with ``patch -p1`` to revision 2's
patched copy once ``rtl.patch`` of revision 3 is on it, as
``eco/rev3.mk`` makes it. Every check of revision 2's bench stays, and the
top-level testbench gains one run, ``defect_seen``, which the design file
of revision 3 lists as its twelfth.

The patch changes or adds the files below.

.. table:: Files of the patch

   ==================================================  ==========================================================================
   File                                                Change
   ==================================================  ==========================================================================
   ``tb/pns_segmenter_tb.sv``                          ID 0x504E5303, DEFECT_SEEN scoreboard, STATUS reads after each reset, run ``defect_seen``
   ``tb/unit/defect_seen_tb.sv``                       new: unit testbench of ``defect_count`` and ``control_regs`` together
   ``tb/unit/defect_seen.sh``                          new: unit testbench on the RTL and on five faults
   ``tb/unit/defect_seen_faults.sh``                   new: top-level runs on ten faulty copies of the RTL
   ``tb/unit/faults/defect_seen_joined_late.patch``    new: fault that joins bit 5 at the response register
   ``tb/unit/faults/defect_seen_set_late.patch``       new: fault that sets bit 5 one cycle after the counts
   ``tb/unit/faults/defect_seen_axil_reset.patch``     new: fault in which the AXI4-Lite reset clears bit 5
   ``tb/unit/control_tb.sv``                           ID 0x504E5303, six sticky bits with bit 5 on ``defect_delivered``
   ``tb/unit/control.sh``                              its clear-wins fault written for revision 3's line
   ``tb/unit/clock_gate_tb.sv``                        ID 0x504E5303
   ``tb/reset_xcheck_tb.sv``                           ID 0x504E5303, STATUS read first after the first two resets
   ``tests/cases/{workload,edges,realign}.*.hex``      revision 3 files, in which bit 5 of STATUS reads changes
   ``tests/cases/{config,reset}.*.hex``                revision 3 files, in which the ID and bit 5 of STATUS reads change
   ``tests/cases/defects.*.hex``                       revision 2's case with STATUS reads and clears of bit 5
   ``tests/cases/README.rst``                          the cases of revision 3 and their generator
   ==================================================  ==========================================================================

The case files of the patch are written by ``eco/rev3/gen_cases.py``,
which plays them through revision 3 of the reference model. The codebook
and same_class_runs cases read neither the ID nor STATUS and stand as they
are. The model tests check both (``model/tests/test_defect_seen.py``).

2 Checks
========

The testbench keeps, for every ``clk`` edge, the edge of the last defect
delivered since the core reset (``m_axis_tvalid``, ``m_axis_tready`` and
bit 5 of ``m_axis_tdata`` high), and the AW and W handshake edge of the
last write of STATUS with bit 5 set. Every STATUS read answered OKAY with
no core reset since its handshake must read bit 5 as 1 exactly when that
defect lies at or before the edge of its AR handshake and after that
clear, which is the rule of the interface description (section 2.2). A
clear that the AXI4-Lite reset cuts off after its handshake leaves the bit
unjudged until the next clear or core reset. Reads of the case files are
compared with the model as well. In the config run, whose extra accesses
change the flags of the results, bit 5 of the case's STATUS reads is left
to the scoreboard.

The checks are added to the runs below.

.. table:: Checks by run

   ===============  ==========================================================================================
   Run              Added checks
   ===============  ==========================================================================================
   every run        ID reads 0x504E5303; STATUS bit 5 of every read against the scoreboard; STATUS read after the power-up reset reads bit 5 as 0
   ``resets``       STATUS read after DEFECTS and LAST_DEFECTS from the first cycle after each reset in mid-traffic: bit 5 is 0 after a core reset or both, and as the scoreboard gives after the AXI4-Lite reset alone
   ``registers``    the defects case with STATUS reads: bit 5 set by delivered defects, kept by a write of the other sticky bits, by FLUSH and by CLEAR_ALL, cleared by writing 1, still 0 after a stream without defects, 0 after a core reset
   ``defect_seen``  new, the steps of the next table
   ===============  ==========================================================================================

The ``defect_seen`` run gives every class factor 0, so exactly the pixels
with a difference other than 0 are defects, and delivers single results by
raising ``m_axis_tready`` for one cycle at a chosen ``clk`` edge. It first
measures the handshake edges of an aligned read and write (4 edges after
the offer in both) and places each delivery from them, at edges around the
AR handshake edge A of a read or the AW and W handshake edge Aw of a
clear. Every delivery's offset from the handshake is checked after the
fact.

.. table:: Steps of the defect_seen run

   ================================================  ===========================================================================================================================  ======================================
   Step                                              Check                                                                                                                        Outcome covered
   ================================================  ===========================================================================================================================  ======================================
   STATUS first after both resets                    reads 0                                                                                                                      first access after a reset
   STATUS and DEFECTS, a defect at A - 3 to A + 3    bit 5 reads 1 exactly when the DEFECTS read at the same offset counts the defect, both exactly when the offset is 0 or less  STATUS read against deliveries
   clear, a defect at Aw - 2 to Aw + 3               bit 5 stays set exactly when the defect comes at Aw + 1 or later                                                             DEFECT_SEEN clear against a new defect
   flushed defects, CLEAR_ALL, FLUSH with no stream  bit 5 stays 1 after each                                                                                                     FLUSH or CLEAR_ALL against DEFECT_SEEN
   FLUSH that delivers no defect                     bit 5, set before the FLUSH, stays 1                                                                                         FLUSH or CLEAR_ALL against DEFECT_SEEN
   clear, then a stream without defects              bit 5 stays 0                                                                                                                set by a defect only
   core reset in mid-traffic, bit 5 set              STATUS first after it reads bit 5 as 0, then DEFECTS and LAST_DEFECTS 0                                                      core reset and DEFECT_SEEN
   first defect after the core reset                 bit 5 reads 1                                                                                                                core reset and DEFECT_SEEN
   AXI4-Lite reset, bit 5 set, output held           STATUS first after it reads bit 5 as 1                                                                                       AXI4-Lite reset and DEFECT_SEEN
   AXI4-Lite reset after a clear, defects during it  STATUS first after it reads bit 5 as 1                                                                                       AXI4-Lite reset and DEFECT_SEEN
   both resets together in mid-traffic               STATUS first after them reads bit 5 as 0, then both counts 0                                                                 both resets together
   ================================================  ===========================================================================================================================  ======================================

The top-level runs cannot reach a saturated count, so the unit testbench
``defect_seen_tb.sv`` drives ``defect_count`` and ``control_regs`` through
their own ports and judges every STATUS and DEFECTS read against its own
reference. Its steps are a STATUS read in the first cycle after the
power-up reset, the same read and clear sweeps as the top-level run,
4,000 random reads, clears and other STATUS writes against random
deliveries with two core resets among them, a core reset with bit 5 set,
and 2\ :sup:`24` defects in one swath, after which a clear is followed by
one defect with DEFECTS at 0xFFFFFF, which must set bit 5. Every flop
starts from a random value. The control unit testbench sweeps a clear of
each of the six sticky bits against an event of that bit from before the
clear's core cycle to after it, bit 5 included.

3 Faults
========

Each new check is seen to fail on a faulty copy of the revision 3 RTL. The
unit script plants the faults in the first table, the top-level script
those in the second.

.. table:: Faults of ``tb/unit/defect_seen.sh``

   ===================  ================================================================  ==========================================
   Fault                Change                                                            Caught by
   ===================  ================================================================  ==========================================
   ``set_from_enable``  bit 5 set by the count's enable, which stops at saturation        defect delivered with DEFECTS saturated
   ``joined_late``      bit 5 joins the response register, one edge after the counts      read sweep, defect at A + 1
   ``set_late``         bit 5 set one cycle after the counts                              read sweep, defect at A
   ``clear_wins``       a clear wins over a defect in its own core cycle                  clear sweep, defect at Aw + 1
   ``reset_kept``       the core reset does not clear bit 5                               first read after a core reset
   ===================  ================================================================  ==========================================

Each fault of the top-level script fails its run at a STATUS read, and in
all but the ID fault the scoreboard is the first check to see it, so the
script requires the scoreboard's message. The table gives the read.

.. table:: Faults of ``tb/unit/defect_seen_faults.sh``, all in run ``defect_seen``

   =====================  ======================================================  ==============================================================
   Fault                  Change                                                  First failing read
   =====================  ======================================================  ==============================================================
   ``id_revision_2``      ID left at 0x504E5302                                   ID read at the start of the run
   ``joined_late``        as in the unit script                                   read with a defect at A + 1
   ``set_late``           as in the unit script                                   read with a defect at A
   ``clear_wins``         as in the unit script                                   read after a clear with a defect at Aw + 1
   ``any_delivery``       bit 5 set by every delivered result                     STATUS read after a stream without defects
   ``reset_kept``         as in the unit script                                   STATUS first after a core reset
   ``axil_reset_clears``  the AXI4-Lite reset clears bit 5                        STATUS first after an AXI4-Lite reset
   ``axil_reset_blocks``  deliveries during the AXI4-Lite reset do not set bit 5  STATUS first after defects delivered during an AXI4-Lite reset
   ``clear_all_clears``   CLEAR_ALL clears bit 5                                  STATUS after CLEAR_ALL
   ``flush_clears``       FLUSH clears bit 5                                      STATUS after a FLUSH
   =====================  ======================================================  ==============================================================

Revision 2's top-level fault script (``tb/unit/defect_faults.sh``) plants
its ID fault by the text of revision 2's ID, so it runs on revision 2's
copy only. Its count faults are caught by the same count checks, which
revision 3 keeps as they are.

4 Running
=========

The copy with revision 2's patches and both patches of revision 3 is made
by ``make rev3-src``. The make targets below run in it (``eco/rev3.mk``
and ``eco/rev3/bench.mk``).

.. table:: Make targets

   =========================  ======================================================================
   Target                     Runs
   =========================  ======================================================================
   ``rev3-unit-benches``      ``defect_seen.sh``, ``defect_count.sh``, ``control.sh`` and ``clock_gates.sh``, each on the RTL and its faults
   ``rev3-bench-faults``      ``defect_seen_faults.sh``, four builds at a time
   ``rev3-xcheck``            the four-state reset check of the copy
   ``rev3-bench-signoff``     the sign-off command's source checks of the copy
   =========================  ======================================================================

In the development build of release 2.1 (run 15), the four unit scripts
of ``make rev3-unit-benches`` together took 273 s, most of it the 16.8
million cycles of the saturation step in each of the six runs of
``defect_seen.sh``, and ``make rev3-bench-faults`` took 506 s at four
builds at a time; every fault failed its run. In the same build the
sign-off command's mutants check left two survivors, the two of revision
2's bench that no port can tell apart (``tb/README.rst``), numbered 3 and
109 on revision 3's copy. After
a change of the model or of the generator, the case files are written
into a patched copy and the patch is made again from it:

.. code-block:: sh

   python3 eco/rev3/gen_cases.py build/rev3/src/tests/cases
