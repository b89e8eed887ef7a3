.. ===========================================================================
.. README.rst : revision 2 testbench patch
.. ===========================================================================

==============================
Revision 2 Testbench Additions
==============================

1 Design
========

``bench.patch`` turns release 1.0's testbench and cases into those of
revision 2 (per-swath defect counts, specification section 8). It applies
with ``patch -p1`` to a copy of the sources that already carries
``rtl.patch``, and release 1.0's own ``tb/`` and ``tests/`` stay as they
are. The patched bench keeps every check of release 1.0, and its runs are
the same eleven.

The patch changes or adds the files below.

.. table:: Files of the patch

   ==========================================  ========================================================================
   File                                        Change
   ==========================================  ========================================================================
   ``tb/pns_segmenter_tb.sv``                  ID 0x504E5302, defect count scoreboard, count reads and the checks below
   ``tb/unit/defect_count_tb.sv``              new: unit testbench of ``defect_count``
   ``tb/unit/defect_count.sh``                 new: unit testbench on the RTL and on six faults
   ``tb/unit/defect_faults.sh``                new: top-level runs on faulty copies of the RTL
   ``tb/unit/faults/defect_count_late.patch``  new: fault that counts each delivery one cycle late
   ``tb/reset_xcheck_tb.sv``                   ID 0x504E5302, DEFECTS and LAST_DEFECTS read first after each core reset
   ``tb/unit/clock_gate_tb.sv``                ID 0x504E5302
   ``tb/unit/control_tb.sv``                   ID 0x504E5302
   ``tests/cases/config.*.hex``                revision 2 files, in which only the ID reads change
   ``tests/cases/reset.*.hex``                 revision 2 files, in which only the ID read changes
   ``tests/cases/defects.*.hex``               new case
   ``tests/cases/README.rst``                  the defects case and the generator of revision 2
   ==========================================  ========================================================================

The case files of the patch are written by ``eco/rev2/gen_cases.py``, which
plays the release's config and reset cases and the new defects case
through revision 2 of the reference model. The other cases read nothing
that revision 2 changes and stand as they are. The model tests check both
in a patched copy (``model/tests/test_defects.py``).

The testbench reads its cases from the ``tests/cases`` folder of the tree
that holds its own source file (``__FILE__``), so a patched copy compiled
from the project root plays its own cases and release 1.0's bench is
unaffected.

2 Checks
========

The bench counts every delivered result itself (``m_axis_tvalid`` and
``m_axis_tready`` high at a ``clk`` edge), as the interface description
(section 2.1) defines DEFECTS and LAST_DEFECTS, and keeps the counts of the
last 1,024 edges. Every read of either register answered OKAY, with no core
reset since its handshake, must equal the counts at the ``axil_clk`` edge
of its AR handshake. A read counts as on a step when a delivery at that
edge changed the value, and as by a step when one at the next edge did.
Reads of the case files are compared with the model as well.

The checks are added to the runs below. No run is added.

.. table:: Checks by run

   ========================  ========================================================================================
   Run                       Added checks
   ========================  ========================================================================================
   every run                 ID reads 0x504E5302; DEFECTS and LAST_DEFECTS read from the first cycle after the power-up reset read 0
   ``gaps``                  count reads at random moments, with the output stalled and then random back-pressure across both swaths
   ``edges``, ``realign``    count reads at random moments through short swaths, FLUSH mid-line, misplaced TUSER and dropped beats
   ``resets``                counts read at random moments before a core reset while results leave, both read from the first cycle after it (0); after the AXI4-Lite reset in mid-stream (kept); each reset alone and both together, twice, in random traffic once a swath has started, both read from the first cycle after it
   ``registers``             DEFECTS and LAST_DEFECTS ignore writes and read 0; case defects with ``m_axis_tready`` at 60% and count reads at random moments; at least one read on a step and one by a step
   ========================  ========================================================================================

The defects case (``tests/cases/README.rst``) gives every class a factor of
0, so the pixels with a difference other than 0 are exactly the defects. It
has two consecutive swaths of 300 defects each, which only the swath
numbers tell apart, a swath of defects only, reads while a swath streams, a
FLUSH in the fourth line of a swath, CLEAR_ALL, three swaths without
defects, and a core reset followed by a new stream.

The top-level runs reach neither the saturation of the count nor the wrap
of the swath number, so both are left to the unit testbench, which drives
``defect_count`` through its own ports and checks every read word against
its own counts, and that the word is 0 for every other request. Its steps
are a power-up reset with a read in the first cycle after it, one-sided
handshakes, 40,000 cycles of random deliveries and requests with two
asynchronous resets, 300 swaths through the wrap of the swath number, and
2\ :sup:`24` + 2 defects in one swath for the saturation. Every flop starts
from a random value, so a count that the reset does not reach reads as
garbage.

3 Faults
========

Each check is seen to fail on a faulty copy of the revision 2 RTL. The unit
script plants the faults in the first table, the top-level script those in
the second.

.. table:: Faults of ``tb/unit/defect_count.sh``

   ===================  ===========================================================  ===============================
   Fault                Change                                                       Caught by
   ===================  ===========================================================  ===============================
   ``count_wraps``      the count wraps to 0 instead of saturating                   saturation reads
   ``swath_stops``      the swath number stops at 255                                read words past the wrap
   ``first_flag_lost``  a result with TUSER does not count its own defect            read words against the counts
   ``late``             one more register stage before the counts                    read words against the counts
   ``other_address``    other addresses return the counts                            the word must be 0
   ``gated_reset``      synchronous clear behind gates that stay shut in reset       read after the power-up reset
   ===================  ===========================================================  ===============================

.. table:: Faults of ``tb/unit/defect_faults.sh``

   =====================  ======================================================  ===================
   Fault                  Change                                                  Failing run
   =====================  ======================================================  ===================
   ``id_release``         ID 0x504E5301                                           ``registers``
   ``count_late``         one more register stage before the counts               ``registers``
   ``first_flag_lost``    a result with TUSER does not count its own defect       ``registers``
   ``last_swath_lost``    LAST_DEFECTS loses its swath number                     ``registers``
   ``flush_clears``       FLUSH clears the counts                                 ``registers``
   ``clear_all_clears``   CLEAR_ALL clears the counts                             ``registers``
   ``axil_reset_clears``  the AXI4-Lite reset clears the counts                   ``resets +seed=1``
   ``other_address``      other addresses return the counts                       ``edges``
   ``gated_reset``        as in the unit script, four-state simulator only        ``workload``
   =====================  ======================================================  ===================

The ``gated_reset`` run needs the four-state simulator, which the script
takes from ``SIM``. In two states the counts start at 0 and the fault
does not show at the ports.

4 Running
=========

A copy with both patches is made by the build (``eco/eco.mk``), or by hand
from the project root:

.. code-block:: sh

   mkdir -p build/rev2/src
   cp -a rtl tb tests build/rev2/src/
   for p in eco/rev2/rtl.patch eco/rev2/bench.patch; do
     patch -s -p1 -d build/rev2/src < $p
   done

The top-level runs compile and run from the project root as in
``tb/README.rst`` (section 6), with the copy's files. The scripts run from
any folder inside the copy:

.. code-block:: sh

   build/rev2/src/tb/unit/defect_count.sh
   SIM="$SIM" build/rev2/src/tb/unit/defect_faults.sh

The unit script takes about four minutes, most of it the 16.8 million
cycles of the saturation step in each of its seven runs. The top-level
fault script builds the testbench eight times and takes about twenty
minutes. After a change of the model or of the generator, the case files
are written into a patched copy and the patch is made again from it:

.. code-block:: sh

   python3 eco/rev2/gen_cases.py build/rev2/src/tests/cases
