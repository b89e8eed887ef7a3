.. ===========================================================================
.. README.rst : revision 4 testbench patch
.. ===========================================================================

==============================
Revision 4 Testbench Additions
==============================

1 Design
========

``bench.patch`` turns revision 3's testbench into that of revision 4, in
which a core reset never moves an AXI4-Lite ready or valid output between
``axil_clk`` edges (interface description, section 4). It applies with
``patch -p1`` to revision 3's patched copy once ``rtl.patch`` of revision 4
is on it, as ``eco/rev4.mk`` makes it. The register map and the ID stay
revision 3's, so no case file changes. The top-level testbench gains the
reset handshake cases of section 3. Run ``resets`` plays them after its own
phases with both seeds, and ``+test=reset_handshake`` plays them alone for
the fault script. The design file of revision 4 keeps revision 3's twelve
runs, the most that the sign-off command's design check accepts.

The patch changes or adds the files below.

.. table:: Files of the patch

   =====================================  =============================================================================================================
   File                                   Change
   =====================================  =============================================================================================================
   ``tb/pns_segmenter_tb.sv``             edge check of the handshake outputs, ready rule of a core reset, reset sweep outcome, reset handshake cases
   ``tb/unit/control_tb.sv``              ready rule of a core reset, as in the top-level testbench
   ``tb/unit/reset_handshake_faults.sh``  new: the cases on this copy's RTL, on revision 3's and on a faulty copy of it
   =====================================  =============================================================================================================

2 Checks
========

Every check of revision 3's testbench stays. Two of them held revision 3's
behaviour, in which the ready outputs fall as soon as ``rst_n`` is
asserted, and now hold revision 4's. One check is new and acts in every
run. The testbench ties ``test_mode`` to 0, so every run is in function
mode.

.. table:: Checks in every run

   ========================  ==================================================================================  ===================================================================================================================================================================================
   Check                     Revision 3                                                                          Revision 4
   ========================  ==================================================================================  ===================================================================================================================================================================================
   handshake output edges    none                                                                                new: AWREADY, WREADY, ARREADY, BVALID and RVALID change only in the time step of a rising ``axil_clk`` edge or of a falling ``axil_rst_n``; the error names the signal and the time
   ready in a core reset     no ready is high at any ``clk`` edge while ``rst_n`` is low                         no ready is high in an ``axil_clk`` cycle that began 1 ns or more after ``rst_n`` fell, so a ready cycle open at the assertion runs to its next edge
   ready after a core reset  no ready is high in the cycles that begin at the first two edges after the release  unchanged
   ========================  ==================================================================================  ===================================================================================================================================================================================

The 1 ns allowance covers the ready flags' setup time, within which an
assertion may or may not stop the ready of the next edge (interface
description, section 4). The plusarg
``+no_edge_check`` turns the edge check off, which only the fault script
uses. The control unit testbench applies the same ready rule 0.01 ns after
every change of ``rst_n`` or a ready and after every ``clk`` edge.

The reset sweep of run ``resets`` asserts the core reset in every ``clk``
cycle of a write and of a read, so one point in each falls inside the ready
cycle. Its outcome table gains the row below, and the register written by
such an access must read its reset value afterwards.

.. table:: Outcome added to the reset sweep

   ===========================================================  ===================================================================================================================================
   Case                                                         Expected
   ===========================================================  ===================================================================================================================================
   core reset inside the ready cycle, handed over in the reset  handed over within one ``axil_clk`` period and 1 ns of the assertion, answered SLVERR with read data 0, register at its reset value
   ===========================================================  ===================================================================================================================================

The sweep fails when none of its points is handed over in this way.

3 Reset handshake cases
=======================

The master of these cases sees the slave's outputs through 3.0 ns of
outside delay, as a transport delay on AWREADY, WREADY, ARREADY, BVALID,
BRESP, RVALID, RRESP and RDATA, and samples that view at each ``axil_clk``
edge. Its own valid and ready signals reach the slave at once. It offers a write of
STATUS (0x3F, all strobes) with AWVALID, WVALID and BREADY high, or a read
of ID with ARVALID and RREADY high, and keeps the valid signals high until
its view shows the handshake. The core reset is held 66 ns and
``axil_rst_n`` stays high. Every access that the master takes as handed
over must be answered within 300 ``axil_clk`` cycles, because AXI4-Lite
has no time-out and a missed handshake hangs the port.

The cases start with a measurement, with no reset, of the edge at which
the ready rises after an aligned offer. The cases below follow for the
write and for the read in that order, the first two before the last four.

.. table:: Reset handshake cases

   ==============================================  ======================  ===============================================================================================
   Case                                            ``rst_n`` falls before  Pass rule
   ==============================================  ======================  ===============================================================================================
   reset in the cycle before the ready would rise  2.0 ns                  no handshake in the reset; taken after it, OKAY, ID reads 0x504E5303
   reset in the cycle before the ready would rise  0.5 ns                  as above, or handed over at the edge after the ready's and answered SLVERR with read data 0
   reset inside the ready cycle                    2.0, 0.5, 5.0, 8.0 ns   handed over at the edge that ends the cycle, answered SLVERR with read data 0 within 300 cycles
   ==============================================  ======================  ===============================================================================================

The time in the second column is counted back from the edge named in the
first. At 175 MHz the assertions 8.0 and 5.0 ns before the edge fall before
and after the ``clk`` edge in the middle of the ready cycle. After every
case a write of STATUS and a read of ID are offered in the first
``axil_clk`` cycle after the reset ends, and both must be answered OKAY,
the read with 0x504E5303. The checks of every run act throughout, so a
ready that rises in the reset or a response with no access outstanding
also fails the run. The testbench prints the number of cases of each kind
and how many accesses were handed over in the reset.

Run ``resets`` plays the cases with both seeds, after its last phase (the
AXI4-Lite reset in case ``reset``) has passed and with the pixel ports
idle. The cases take no random value, so both seeds play them alike. The
run ``reset_handshake`` plays them alone after the power-up reset. The
design file does not list it, and the fault script runs it.

4 Faults
========

``tb/unit/reset_handshake_faults.sh`` builds the testbench on three copies
of the RTL at 175 MHz. The run must pass on this copy's RTL and fail on the
others with the message given below. Revision 3's copy fails at the edge
check first, so two further runs turn the edge check off to show the
checks behind it.

.. table:: Runs of the fault script

   ==================  ==========================================================  ===================================  =================================================================
   Name                RTL                                                         Run                                  Required result
   ==================  ==========================================================  ===================================  =================================================================
   ``own``             this copy's                                                 ``reset_handshake``                  pass
   ``edge``            revision 3's                                                ``reset_handshake``                  ``s_axil_awready changed to 0 at ... between axil_clk edges``
   ``unanswered``      revision 3's                                                ``reset_handshake``, edge check off  ``handed over at ... but not answered in 300 axil_clk cycles``
   ``sweep``           revision 3's                                                ``resets``, edge check off           ``no access was handed over at the edge that ends a ready cycle``
   ``ready_in_reset``  revision 3's with a write ready that rises in a core reset  ``reset_handshake``                  ``an AXI4-Lite ready is high while the core is in reset``
   ==================  ==========================================================  ===================================  =================================================================

In the faulty copy the ready register is reset by ``axil_rst_n`` alone and
``start_write`` no longer waits for ``core_running``. A run that fails for
another reason, or passes, fails the script.

5 Running
=========

The copy with revision 3's patches and both patches of revision 4 is made
by ``make rev4-src``. The make targets below run in it (``eco/rev4.mk`` and
``eco/rev4/bench.mk``).

.. table:: Make targets

   ======================  =================================================================================================
   Target                  Runs
   ======================  =================================================================================================
   ``rev4-bench-fault``    ``reset_handshake_faults.sh`` with revision 3's RTL from its patched copy, three builds at a time
   ``rev4-unit-benches``   the unit scripts of revision 3 on the copy, ``control.sh`` with the changed ready rule
   ``rev4-bench-signoff``  the sign-off command's source checks of the copy
   ======================  =================================================================================================

The sign-off command's mutants check of revision 4's copy leaves three
survivors. Numbers 3 and 109 are the two of revision 2's bench that no port
can tell apart (``tb/README.rst``). Number 107 removes the reset of the
first flop of the slave's view of the core reset
(``u_axil_slave.u_core_view``), which then releases one ``axil_clk`` edge
early. An access held through a core reset is then taken 4.4 instead of
5.4 ``axil_clk`` cycles after the release, still later than the two edges
that the interface description requires, and no port rule fixes that edge,
so no check pins it.
