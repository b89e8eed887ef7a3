.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

==========
Run Table
==========

Each row is one run of the flow at full size, with the stage it reached.
Timing is at the slow corner with 5% OCV; before the clock tree it uses
ideal clocks and placement parasitics. A dash marks a figure that the stage
does not give.

.. table:: Runs

   ===  ======================  =========  ========  ========  ========  ========  =====  ==========  ===============================
   Run  Commit or change        Stage      WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Record
   ===  ======================  =========  ========  ========  ========  ========  =====  ==========  ===============================
   00   ad66ce1                 synthesis  \-        \-        \-        \-        \-     1,585,309   00_trial_synthesis.rst
   01   a6fc2bf                 placement  -0.22     -2.58     \-        \-        \-     \-          01_first_placement.rst
   02   test pins held low      placement  +0.33     0.00      \-        \-        \-     1,788,251   02_scan_enable_case.rst
   ===  ======================  =========  ========  ========  ========  ========  =====  ==========  ===============================
