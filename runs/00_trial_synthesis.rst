.. ===========================================================================
.. 00_trial_synthesis.rst : first full-size synthesis and the class count
.. ===========================================================================

================================
Run 00: Trial Synthesis, CLASSES
================================

1 Purpose
=========

The first synthesis of the whole RTL sets the sizing parameter ``CLASSES``
within its accepted range of 8 to 26, to bring the synthesized standard-cell
count nearest the planned 110,000 cells.

2 Runs
======

Both runs used ``tools/synth.tcl`` at the slow corner (1.08 V, 125 C) with
``constraints/pns_segmenter.func.sdc``, registers kept, on the RTL of commit
ad66ce1. The 24-class run changed only the top's default parameter in a
copy outside the repository. Cell counts include the ten SRAM macros and the
clock gates, and exclude buffers, which synthesis leaves to layout.

.. table:: Cells and area by unit

   ================  ===========  ===========  ==============  ==============
   Unit              Cells (24)   Cells (26)   Area um2 (24)   Area um2 (26)
   ================  ===========  ===========  ==============  ==============
   pixel_input       467          472          9,480           9,431
   line_buffers      1,938        1,939        532,438         532,525
   column_transform  1,281        1,293        22,441          22,499
   window            4,378        4,377        107,182         106,926
   row_transform     13,087       13,124       175,852         174,968
   band_energy       7,176        7,211        92,150          91,924
   classifier        24,726       26,215       354,494         381,604
   noise_tracker     7,146        7,626        127,122         135,272
   defect_flag       1,036        963          15,567          14,978
   pixel_output      3,426        3,433        98,592          98,523
   axil_slave        379          380          6,997           7,017
   control_regs      334          340          7,858           7,872
   top level         227          246          1,646           1,769
   total             65,601       67,619       1,551,818       1,585,309
   ================  ===========  ===========  ==============  ==============

The line-buffer area holds the ten SRAMs (494,890 um2). Synthesis reported
10,347 registers at 24 classes and 10,659 at 26, and met 6.25 ns with 0.11
and 0.08 ns to spare by its own layout estimate.

3 Decision
==========

Each class costs about 1,000 cells, so even the largest accepted depth stays
well below 110,000 synthesized cells. The plan's estimate of 110,000 held
25,000 cells for the transforms and 20,000 for buffers and repair; the
hand-built transforms came out at about 14,400 cells, and buffers are not in
this count. ``CLASSES`` is set to 26, the accepted value nearest the target.
No logic is added to reach a size.

4 Not checked
=============

Timing here is the synthesis estimate only; placed timing follows in the
layout runs.
