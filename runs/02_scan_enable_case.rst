.. ===========================================================================
.. 02_scan_enable_case.rst : function mode holds the test pins low
.. ===========================================================================

====================================
Run 02: Test Pins Held in Function
====================================

1 Failing paths
===============

After run 01 the 16 worst placed setup ends were the ``SCE`` pins of the
line-buffer capture registers, reached from ``scan_en`` with its 1.5625 ns
input budget through a buffer tree over the whole die (-0.22 ns, TNS
-2.58 ns over 22 ends).

2 Diagnosis and fix
===================

In function the scan enable and the test mode are held low by the system,
and the shift mode holds both high by case analysis. Timing a 10,659-load
scan enable as a 160 MHz data input in function checks a path that never
switches there. The function constraints now hold ``scan_en`` and
``test_mode`` at 0 by case analysis, with a comment, and keep their port
budgets. The shift mode still times every scan path at 40 ns. The commit
that changes the constraints is the one that adds this record.

3 Result
========

Slow corner (1.08 V, 125 C), 5% OCV, ideal clocks, placement parasitics,
``make place`` with 4 threads.

.. table:: Placed timing before and after

   ================================  ========  ========  ===============  =================
   Run                               WNS (ns)  TNS (ns)  Loop slack (ns)  Utilization
   ================================  ========  ========  ===============  =================
   01, test pins timed in function   -0.22     -2.58     0.742            63.7%
   02, test pins held low            +0.33     0.00      0.931            64%
   ================================  ========  ========  ===============  =================

The worst end is now ``u_row_transform/coef[83]`` (+0.33 ns). The loop runs
from ``u_noise_tracker/loop_variance[3]`` to ``loop_variance[22]`` with
0.931 ns to spare. ``make check-floorplan`` passes every target (starting
utilization, outline, keep-out, pin edges, macro orientation, region
densities, 16 chains over all 10,659 scan flops, routing layers).

4 Not checked
=============

Hold, the fast corner and the clock tree are not part of this run.
