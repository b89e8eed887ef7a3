.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

==========
Run Table
==========

Each row is one run of the flow at full size, with the stage it reached.
Timing is at the slow corner with 5% OCV; before the clock tree it uses
ideal clocks and placement parasitics. Routed runs use the flow's own
extraction, and their hold figure is the worst hold slack at the fast corner.
Overflow is the global router's, in tracks. A dash marks a figure that the
stage does not give.

.. table:: Runs

   ===  ======================  =========  ========  ========  ========  ========  =====  ==========  ===============================
   Run  Commit or change        Stage      WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Record
   ===  ======================  =========  ========  ========  ========  ========  =====  ==========  ===============================
   00   ad66ce1                 synthesis  \-        \-        \-        \-        \-     1,585,309   00_trial_synthesis.rst
   01   a6fc2bf                 placement  -0.22     -2.58     \-        \-        \-     \-          01_first_placement.rst
   02   test pins held low      placement  +0.33     0.00      \-        \-        \-     1,788,251   02_scan_enable_case.rst
   03   first route             route      +0.054    0.00      +0.070    186       0      1,855,629   03_first_route.rst
   04   balanced clock trees    route      +0.111    0.00      +0.085    2         0      1,860,147   04_balanced_clock_trees.rst
   05   5e2361d, layout 04      sign-off   +0.238    0.00      +0.104    2         0      1,365,260   05_signoff.rst
   06   8399d1d, designed tree  sign-off   +0.428    0.00      +0.092    0         0      1,367,816   06_designed_clock_tree.rst
   07   44ae713, release 1.0    release    +0.428    0.00      +0.092    0         0      1,367,816   07_release.rst
   08   2827155, release 1.0.1  release    +0.428    0.00      +0.092    0         0      1,367,816   08_release_1_0_1.rst
   09   3d4c036, release 1.1    release    +0.163    0.00      +0.092    \-        0      1,377,175   09_release_1_1.rst
   10   9e10a96, release 1.2    release    +0.156    0.00      +0.078    \-        0      1,359,889   10_release_1_2.rst
   11   e7a3965, release 1.2    release    +0.341    0.00      +0.078    \-        0      1,360,858   11_release_1_2_repair.rst
   12   d7e2a67, 1.2 at 175     analysis   -0.180    \-        +0.079    \-        \-     \-          12_grade_175_analysis.rst
   13   98af1c4, grade 175      sign-off   +0.145    0.00      +0.115    6         0      1,386,420   13_grade_175.rst
   14   df012df, release 2.0    release    +0.145    0.00      +0.115    6         0      1,386,420   14_release_2_0.rst
   15   10f1bee, release 2.1    sign-off   +0.144    0.00      +0.115    \-        0      1,386,420   15_release_2_1.rst
   16   81add28, release 2.1    release    +0.144    0.00      +0.115    \-        0      1,386,420   16_release_2_1.rst
   17   ca244fc, release 2.2    sign-off   +0.144    0.00      +0.116    \-        0      1,386,423   17_release_2_2.rst
   18   7ba0b8c, release 2.2    release    +0.144    0.00      +0.116    \-        0      1,386,423   18_release_2_2.rst
   ===  ======================  =========  ========  ========  ========  ========  =====  ==========  ===============================
