.. ===========================================================================
.. integration.rst : notes for placing the macro in the image processor
.. ===========================================================================

==========================================
Pattern-Noise Segmenter Integration Notes
==========================================

1 Views
=======

``make views`` writes the hand-off views of the routed macro into
``build/pnr/views/``, and ``make gds`` the merged GDS. The views are made
from the same routed database as the GDS, one corner per session, from
constraints without the driving cells of the slow library.

.. table:: Hand-off views

   ============================  =============================================
   View                          File
   ============================  =============================================
   GDS                           ``build/pnr/final.gds``
   LEF abstract                  ``build/pnr/views/pns_segmenter.lef``
   Liberty, slow and fast        ``build/pnr/views/pns_segmenter_slow.lib``,
                                 ``build/pnr/views/pns_segmenter_fast.lib``
   Netlist                       ``build/pnr/final.v``
   Parasitics                    ``build/pnr/views/pns_segmenter.spef``
   Constraints by mode           ``constraints/pns_segmenter.func.sdc``,
                                 ``constraints/pns_segmenter.shift.sdc``
   ============================  =============================================

2 Placement in the chip
=======================

The macro is 2148.48 x 1341.90 um. Pixel input pins are on the west edge,
pixel output pins on the east edge below the keep-out, AXI4-Lite pins on
the south edge, clocks and resets at the south centre and test pins on the
north edge, west half. The 250 um square at the north-east corner is free of
cells and of routing below TopMetal1, for the chip's process monitor; the
chip may route TopMetal1 and TopMetal2 over it.

The supply pins are the TopMetal1 vertical straps of ``VDD`` and ``VSS``.
The chip joins them from its TopMetal2 grid. TopMetal2 is not used inside
the macro. The macro's static drop was measured fed over all its TopMetal1
pins, so the chip's own drop down to those pins adds to it, and the chip
must hold the total within its budget.

3 Clocks and resets
===================

``axil_clk`` must be ``clk`` divided by two, with rising edges aligned at
the macro's pins, since the paths between the two domains are timed as
synchronous 6.25 ns paths. Port delays count from the mean clock arrival at
the macro's registers, which the Liberty views include.

Each reset is asserted asynchronously and must stay low for at least 50 ns.
Either domain may be reset alone; the interface description gives the
outcome of accesses caught by a reset. In ``test_mode`` the reset ports
drive the internal resets directly.

4 Test
======

The 16 scan chains shift at 25 MHz with ``scan_en`` and ``test_mode`` at 1:
chains 0 to 14 on ``clk`` (704 or 705 flops) and chain 15 on ``axil_clk``
(95 flops). The SRAMs are not on the chains and have no built-in self test
enabled; their BIST ports are tied off.
