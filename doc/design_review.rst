.. ===========================================================================
.. design_review.rst : review findings against the plan
.. ===========================================================================

=============================
Design Review of the Plan
=============================

1 Findings
==========

The plan was read against the requirements before design work by readers
who had no part in it, a second reading added cases C1 and C2, and the
reading of the clock-tree change added K1 to K4, the reading of the
revision 2 change added E1 to E5, the reading of the power recovery
added P1 to P5, the reading of the 175 MHz grade added S1 to S5, the
reading of the metal-only change of revision 3 added M1 to M5, and the
reading of revision 4's change of the slave at a core reset added H1 to
H8. Each row
gives the failing case, its severity, the fix taken into the specification,
the testbench run or flow run that covers it, and the result on the frozen
RTL. Bench results are from the sign-off command's bench check, whose runs
all pass.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 7 25 18 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Line L overwrites difference word j+1 at (L, 2j+3) while d(L-3, 2j+2) is needed at (L, 2j+5), so one held pair loses every difference.
     - medium
     - A queue of three difference pairs.
     - bench runs ``workload`` and ``edges`` (bit-exact squared difference of every result)
     - pass: both runs in the sign-off bench check
   * - R2
     - A FIFO and credit count sized without the pipeline latency give about 0.44 pixels per cycle.
     - medium
     - Only triggering beats take a credit, and ``D = 32`` is at least ``P + 2``.
     - bench run ``workload`` (``FIGURE pixels_per_kcycle``) and run ``gaps``
     - pass: 1000 pixels per kcycle, and ``gaps`` loses no beat under back-pressure
   * - R3
     - A variance clear is lost when a same-class pixel sits in the pre-read stage (class 3 at 1600 is cleared, then rewritten to 1400).
     - high
     - Forward only from the previous cycle's loop stage, and apply every clear to the register file, the forwarded value and the pre-read value.
     - bench run ``config``
     - pass: about 140 clears and reads meet the stream in ``config``
   * - R4
     - The slave accepts transfers for up to 25 ns after the core enters reset.
     - medium
     - The slave's view of the core reset asserts asynchronously and releases through two flops.
     - bench run ``resets`` (AW/W at the first ``axil_clk`` edge after ``rst_n`` falls)
     - pass
   * - R5
     - One domain's asynchronous reset corrupts a flop that the running domain samples.
     - medium
     - Crossing flops take their own domain's synchronized reset as a synchronous clear.
     - bench run ``resets``, four-state reset simulation
     - pass, and the four-state reset check passes
   * - R6
     - After a mid-line reset or FLUSH the block never realigns (TLAST lands at column 210 from then on).
     - medium
     - TLAST and TUSER realign the counters, short lines are completed, beats are dropped until TUSER.
     - bench run ``realign``
     - pass
   * - R7
     - The transform region starts at about 82% density with 80 um pin channels.
     - high
     - Pin channels of 40 to 60 um, logic beside the two-SRAM columns, regions sized at no more than 70% local density.
     - floorplan check script at placement, global-route overflow
     - starting densities 51, 70, 70 and 47%; global route ends with no overflow and detailed routing is clean once each SRAM pin edge stands just past a router cell boundary (run 06)
   * - R8
     - Two carry-propagate adders in series leave the loop 0.07 ns short before wires.
     - high
     - The one-adder form for each k in parallel, selected after the adders.
     - placed and signed-off loop slack by name, bench run ``same_class_runs``
     - loop slack +0.689 ns over all 672 loop registers on sign-off parasitics (run 06, loop check); ``same_class_runs`` passes
   * - C1
     - A synchronous clear driven by an asynchronously asserted reset reaches the crossing flops at different times, so valid captures 1 while address bits capture 0.
     - medium
     - The crossing flops' clear also asserts through two flops of its own clock, and the minimum reset length covers it.
     - bench run ``resets``
     - pass: the AXI4-Lite reset is swept over every cycle of a write
   * - C2
     - FLUSH after an early TLAST at column 99 stops at column 99, so results 100 to 511 and the line's TLAST never leave.
     - medium
     - FLUSH first completes the partial line, then injects past-end beats until the last line's column 511 result is triggered.
     - bench run ``edges``, model test of FLUSH after an early TLAST
     - pass
   * - K1
     - Delay below a gate grows with its group (0.20 ns for 2 registers to 1.04 ns for 1,000 at slow), so the loop loses about 0.39 ns between its gates.
     - medium
     - Equal depth below every head (gate buffer, middles, leaves), small groups padded, sizes balanced by measured arrival; loop registers balanced to the same aim.
     - clock tree report of depth by gate group; loop slack by name on sign-off parasitics
     - every register 8 cells below the pin, 3 below its gate; loop slack +0.689 ns against +0.410 ns on the stock tree (run 06)
   * - K2
     - The same spread costs hold at the fast corner, most on scan hops.
     - medium
     - As K1; hold cells reported by path class in both modes.
     - hold slack of both modes at fast in sign-off; ``make clock-report`` hold cells by class
     - hold +0.092 ns in both modes; 183 hold cells (94 on scan hops, 30 between clocks, 59 other) against 1,680 (1,143, 131, 406) (run 06)
   * - K3
     - The ``s_axis_tready`` register alone under its gate sits about 0.55 ns before the mean arrival.
     - medium
     - Registers on port paths balanced to the common arrival with all others.
     - sign-off clocks check (port skew) in both modes
     - port skew 0.081 ns against 0.123 ns (run 06); the check passes
   * - K4
     - ``sg13g2_slgcp_1`` can't drive a group spread over 670 um (0.44 pF against 0.3 pF).
     - medium
     - Each gate drives one ``sg13g2_buf_16`` alone; gates whose registers span over 300 um are cloned by region (221 gates become 451).
     - sign-off electrical check; equivalence with each copy checked against its original
     - electrical passes (19 of 19 items); the routed netlist is proved equal to the RTL (run 06)

   * - E1
     - The incremental route of the ECO moves neighbouring wires and the clock trunk, which FIXED wiring and dont_touch don't stop, and a moved trunk shows only as changed arrivals against a skew target of 0.158 ns.
     - high
     - Only the changed nets are routed, in a scratch session in which every other net is special wiring, and their wiring is spliced back; the clock tree stays frozen with the new tree cells excepted; the ECO's own route check compares the rerouted nets with the changed-net list.
     - ``make rev2-route-check`` and its failing case; sign-off frozen check and ``nets_rerouted`` goal; skew and hold at sign-off
     - 785 nets rerouted, exactly the listed ones, and the check fails on one held net moved; frozen passes with clock tree and TopMetal1 kept (run 09)
   * - E2
     - 62 taps at a fan-out limit of 8 hold 490 heads, so a new gate on the nearest tap gives 10 loads, and a far slot adds a long net above the new groups.
     - medium
     - Free tap and branch slots found by query (six tap slots, two branch slots); the count gate on a tap slot 69 um away, the swath gate on one 317 um away, the ungated group on a new tap in a free branch slot; new groups balanced by sizing new cells only.
     - sign-off electrical and clocks checks; the ECO's clock report of every new group's arrival
     - every new ``clk`` pin 8 cells from the port; new groups at 1.557 to 1.592 ns against a mean of 1.573 ns at slow (run 09)
   * - E3
     - With gates that open only on a delivery, a reset held from power-up leaves the counters unknown, and a read in the first cycle after it returns X.
     - medium
     - Asynchronous clear by the core reset, and the counters' gates also open while ``rst_n`` is low.
     - bench run ``resets`` (reads in the first cycle after each reset, alone and in mid-traffic); four-state reset check of the patched copy; unit bench fault with a synchronous clear behind closed gates
     - pass in the sign-off bench check of revision 2 and in ``make rev2-xcheck``; the unit bench fault is caught
   * - E4
     - Two swaths with equal counts read the same, so a slow poll loses a swath without trace.
     - medium
     - An 8-bit swath number in bits 31:24 of both registers, loaded with the counts.
     - bench run ``registers`` (case ``defects``: two consecutive swaths of 300 defects); unit bench of saturation and swath wrap
     - pass in the sign-off bench check of revision 2; the unit bench passes and its six faults fail
   * - E5
     - Chain 15 holds 95 flops against 704 or 705, and 80 new flops in two chains give 745 against 704 (5.8%).
     - low
     - The target binds the 15 ``clk`` chains, chain 15 is unchanged, and the new flops spread over four chains.
     - chain lengths of the ECO; scan shift simulation of the ECO's layout (``make rev2-scan-sim``)
     - chains 11 to 14 hold 730, 729, 729 and 730 against 704 and 705 (3.7%); chain 15 holds 95; all 16 chains shift (run 09)

   * - P1
     - A removed delay cell makes its group 0.28 to 0.57 ns early at slow and 0.11 to 0.23 ns at fast: every path launched from it, and its scan link, loses that much hold against +0.092 ns, and setup into it loses more than +0.163 ns.
     - high
     - A delay cell could go only where hold from its group keeps the floor plus its fast delay and setup into it the floor plus its slow delay, port and SRAM-data groups excluded. The analysis found 181 such cells at the 0.035 ns hold floor, worth 0.32 mW of internal power, each leaving its group 0.21 to 0.36 ns early at slow against the 0.158 ns skew bound, so every delay cell is kept.
     - tree analysis of release 1.1 (``make tree-analysis``); sign-off slack in both modes at all corners, port skew, scan shift simulation of release 1.2
     - no delay cell removed; hold +0.078 ns at fast in both modes, port skew within its bound, all 16 chains shift (run 11)
   * - P2
     - A smaller leaf costs 0.02 to 0.08 ns at slow: the counter path would fall to +0.079 ns, SRAM hold to +0.057 ns, and a ``sg13g2_buf_4`` at 127 fF gives 0.22 ns of slew.
     - medium
     - Every tree move is timed on sign-off's parasitics at both corners and in both modes before it is kept: the clock pins below its driver stay within their windows of release 1.1's arrival, within 0.2 ns of slew at slow, and every path below the floor stays at least as good; two further rounds on the routed layout's own extraction put back the cells where rerouting broke that.
     - the ECO's logs and reports (``1_resize.timing.rpt``, ``1_resize.reverted.rpt``); sign-off slack and electrical checks
     - skew 0.149 ns, slew at slow 0.190 ns, hold +0.078 ns; the counter path, which release 1.1 left below the floor, raised to +0.341 ns by the setup repair (run 11)
   * - P3
     - A floor set on release 1.1 undercounts fill on the stages that recovery downsizes, since fill adds delay in proportion to the driver's resistance.
     - medium
     - The floor covers the downsized clock stages by a factor of 2.03 on hold, the ECO's later rounds time the slow corner with the fill's capacitance for clock slew and skew, and the fill-aware timing, slew and skew included, is run again on the recovered layout.
     - ``make fill-timing-rev2`` and ``make lp-fill-timing``
     - with fill, release 1.2 reads +0.059 ns of setup, +0.088 ns of hold and 0.197 ns of clock slew, all passing, and 0.161 ns of ``clk`` skew against 0.158 ns, listed in ``tb/pending`` (run 11; release 1.1 reads -0.082 ns and 0.169 ns)
   * - P4
     - Downsizing logic cells one at a time adds up on a path: ten ``sg13g2_buf_4`` to ``sg13g2_buf_2`` changes at 45 fF leave +0.07 ns of +0.40 ns.
     - medium
     - No logic cell is downsized: the tree alone meets both power targets, and a resized logic cell reroutes nets on paths that the setup floor already binds. The setup repair makes cells larger only, each timed on every endpoint below 0.350 ns before it is kept.
     - sign-off slack by mode and corner against the floor
     - 0 logic cells downsized, 1 upsized; 71.3 mW and 16.7 mW of clock power against 72.0 and 18.0 (run 11)
   * - P5
     - Smaller leaves move the mean ``clk`` arrival later by up to 0.084 ns at slow and 0.035 ns at fast, and removed delay cells make groups early, while the chip balances four segmenters against 1.651 and 0.741 ns.
     - medium
     - Mean register arrival within 50 ps of release 1.1's at slow and 25 ps at fast, as sign-off goals, with the new figures in the integration notes.
     - sign-off clock figures and goals; the views' latencies
     - mean arrival 1.663 ns at slow and 0.742 ns at fast (run 11)
   * - S1
     - Spare scan flops with a tied clock are unclocked registers for sign-off's timing and unchained flops for the floorplan check.
     - high
     - Each spare flop takes ``clk`` from the tree like any register, with only its data input tied, and is stitched into a ``clk`` chain by location; equivalence and the scan shift simulation run on the netlist with the spares.
     - floorplan check (chains and spares), sign-off timing and constraint checks, equivalence of the grade's routed netlist, scan shift simulation
     - pass: 59 spare flops on 9 of the 15 ``clk`` chains (5 to 12 a chain, not about four on each), chains of 714 or 715 flops; sign-off PASS, equivalence exit 0, all 16 chains shift (run 13)
   * - S2
     - The class-noise loop misses the grade's fill-aware target on the scaled figures (any start +0.016 ns plain, -0.079 ns with fill).
     - high
     - Three attempts in order, each recorded: synthesis at the new period with the loop, its pre-read stage and the variance file as one region; cloned pre-read registers and the loop in one branch; the delayed register-file write as a patch.
     - loop check plain and with fill on sign-off's parasitics; the locked testbench
     - pass on sign-off's Liberty at attempt (a): synthesis at 5.714 ns closed the loop, and the region cost 0.21 ns and was dropped; loop proper +0.347 / +0.239 ns, any start +0.250 / +0.136 ns plain / with fill; attempts (b) and (c) not run (run 13). On the kit's later cell Liberty, which the loop check of releases 1.0.1 to 1.2 reads, any start reads +0.004 ns plain and -0.105 ns with fill (``runs/13_grade_175_classes.rst``), listed in ``tb/pending``
   * - S3
     - A tree sized by load alone leaves the ``clk`` skew and the clock slew with fill over their bounds.
     - medium
     - Balance and size the tree at slow on the plain and the fill-raised estimates, with a plain skew aim of 0.145 ns; on the routed database, bring the groups into a 60 ps band on sign-off's extraction with fill before timing repair.
     - the grade's fill-aware timing, skew and slew plain and with fill
     - pass: ``clk`` spread 0.142 ns plain and 0.149 ns with fill, clock slew 0.178 and 0.184 ns; the tree alone left 0.169 ns at detailed route in the flow and 0.262 ns with fill at sign-off, before the band (run 13)
   * - S4
     - The insertion aim of 1.5 ns and "the same slot" disagree: the chip balances against release 1.2's latency.
     - medium
     - The slot is physical only: outline, pins, pin order, keep-out and TopMetal1; latency, chain lengths and timing views are the grade's own and stand in the integration notes.
     - sign-off frozen check against release 1.2, footprint check of the abstract, views check, integration notes (section 8)
     - pass for the footprint (frozen 5 of 5, FOOTPRINT PASS); latency 1.605 / 0.728 ns at slow / fast in the notes; the insertion aim of 1.5 ns is missed by 0.105 ns (run 13)
   * - S5
     - Moving the output FIFO's gates down one level leaves ``m_axis_tready`` to the gate enables at about +0.04 ns, which fails once its widely loaded net feels the fill.
     - low
     - Each FIFO gate copy drives at most eight registers through one gate buffer, hung at the middles' level, with the enable net's fan-out and the fill in its budget.
     - sign-off setup; the class tables of the grade's layout, plain and with fill (``runs/13_grade_175_classes.rst``)
     - pass: 231 enable endpoints, worst +0.143 ns plain and +0.057 ns with fill at slow, none failing; the path is the grade's worst setup path at sign-off, +0.145 ns (run 13)
   * - M1
     - A goal of 0 on every frozen figure fails every run: the ID change alone reroutes at least four nets.
     - medium
     - Cells added, removed, resized and moved are bounded at 0; ``nets_rerouted`` is bounded at both ends by the number of nets in the ECO's list.
     - sign-off run of ``pns_segmenter-rev3`` (frozen check and goals); the ECO's route check
     - pass: 0 cells added, removed, resized and moved, 25 nets rerouted against 25 listed; the route check finds exactly the listed nets rerouted (run 15)
   * - M2
     - DEFECT_SEEN joined at the response register reads 1 while the count word of the same request still holds the old count.
     - medium
     - The bit enters the core's own read word (``own_rdata``), the stage of the counts (specification, section 11.1).
     - bench run ``defect_seen``: deliveries at A - 3 to A + 3 around a read's AR handshake with STATUS and DEFECTS read at the same request, and the scoreboard on every STATUS read; its fault ``joined_late``; equivalence of the ECO's routed netlist with the RTL
     - pass: the bench check, the unit scripts and the ten top-level faults (``joined_late`` fails at the read with a defect at A + 1); equivalence exit 0 (run 15)
   * - M3
     - Revision 3 patched onto revision 2's copy would fail equivalence if release 2.0 had used its reserve patch.
     - low
     - The base is release 2.0's own source set, which is revision 2's patched copy, as release 2.0 closed without the reserve patch.
     - equivalence of the ECO's routed netlist with revision 3's patched RTL, and of release 2.0's with its own
     - pass: both exit 0 (run 15)
   * - M4
     - Routing the changed nets on Metal1 breaks the rule that keeps Metal1 for the rails.
     - low
     - Metal2 to Metal5, Metal1 only for pin access.
     - floorplan check's layer item on the ECO's layout, the layer comparison of the GDS, sign-off DRC
     - pass: signals on Metal2 to Metal5, no wire on Metal1; Metal1 differs from release 2.0 only by the Via1 landing shapes at the pins, with no area of difference; DRC passes (run 15)
   * - M5
     - The set taken from the count's enable misses defects while DEFECTS is saturated.
     - low
     - The set is ``delivery_valid``, ``delivery_ready`` and ``delivery_defect`` all high.
     - unit bench ``defect_seen_tb.sv``: 2\ :sup:`24` defects in one swath, then a clear and one defect with DEFECTS at 0xFFFFFF; its fault ``set_from_enable``
     - pass: bit 5 set after the saturated swath, and the fault fails the step (run 15)
   * - H1
     - With the grade's clocks and 3.0 ns between the macro's outputs and the master, ``rst_n`` falling 2.0 or 0.5 ns before the edge that ends a ready cycle drops AWREADY, WREADY and ARREADY between edges; the master takes a STATUS write or ID read as handed over, the slave never records it, and the port hangs (revisions 1 to 3).
     - high
     - No asynchronous clear of the ready flags, the port ready and ``request_valid`` by the core reset; the ports show the flags; an access handed over at that edge is answered SLVERR (specification, section 12.1).
     - bench run ``resets`` (its reset handshake cases, both seeds) and check of the handshake outputs' edges in every run; ``make rev4-bench-fault`` on revision 3's RTL; equivalence of the ECO's routed netlist
     - pass on revision 4; revision 3 fails with AWREADY falling between edges and, with that check off, with the write unanswered after 300 cycles (run 17)
   * - H2
     - Port ready flops beside the flags, each capturing a next state that the asynchronous core reset view changes, can settle differently when ``rst_n`` falls within their setup time, which is the hang of H1 again.
     - medium
     - AWREADY and WREADY are ``write_ready``, and ARREADY ``read_ready``, each gated by the AXI4-Lite reset view; the port flops drive only their scan chain.
     - map simulation of the patched netlist, equivalence, sign-off port budgets
     - pass: the three outputs equal to revision 4's netlist for every input combination; equivalence exit 0 (run 17)
   * - H3
     - An access handed over at the edge that ends a ready cycle open at the assertion is accepted while the core is in reset, up to one ``axil_clk`` period after ``rst_n`` falls.
     - medium
     - Unavoidable without dropping ready between edges; the slave, which is not in reset, takes it only to answer SLVERR with read data 0, and no request of it reaches the core (specification, sections 4 and 12.1).
     - bench run ``resets``: handed-over accesses answered SLVERR with read data 0, registers at their reset values after the reset
     - pass (run 17)
   * - H4
     - With ``rst_n`` inside the flags' setup time before edge E0, a ready may still rise at E0 and the request of the access handed over at E1 ends at E3, more than three periods after the assertion.
     - low
     - The bound is three ``axil_clk`` periods plus the flags' setup time (about 34.5 ns at 175 MHz and 37.7 ns at 160 MHz), inside the 50 ns minimum; the interface row allows that ready and its SLVERR.
     - reasoning; bench run ``resets`` with ``rst_n`` 0.5 ns before the edge
     - pass (run 17)
   * - H5
     - A flag whose next state the asynchronous view changes within its setup time can go metastable and be read differently by the port gate and by the slave.
     - low
     - The flag is one register, the only one that samples the view as data, with the rest of the period to settle before its readers; the crossing's written reason says so.
     - sign-off crossings check; worst setup slack of the flags' paths at slow
     - pass; the flags' paths keep at least +3.0 ns at slow with fill before routing (run 17)
   * - H6
     - Two rows of the reset table disagree: a response not yet presented at the assertion is SLVERR, yet one presented at the first two edges may be OKAY.
     - low
     - The SLVERR row covers responses not yet presented at the second edge after the assertion.
     - testbench scoreboard of run ``resets``
     - pass (run 17)
   * - H7
     - The minor rule that every ``s_axil_*`` output leaves an ``axil_clk`` register no longer holds for the ready outputs, which pass a spare gate with a longer path to the pins.
     - low
     - The rule allows one gate with the AXI4-Lite reset view; the port paths are estimated before routing and judged by sign-off's port budgets.
     - ``make rev4-estimate``; sign-off port budgets; the views check
     - pass: +2.7 ns estimated with fill; the views give 2.649 ns late clock-to-output for ARREADY at slow against 1.958 ns in release 2.1, within the 6.8 ns budget (run 17)
   * - H8
     - Under an AXI4-Lite reset the ports drop ready at once while the flags follow the synchronous clear, so master and slave need not agree at the first two edges.
     - low
     - The agreement is claimed for the core reset only; a write still offered at the first two edges of an AXI4-Lite reset may be carried out, as the reset table states.
     - bench run ``resets`` (AXI4-Lite reset swept over every cycle of a write)
     - pass (run 17)

2 Minor findings
================

The minor findings were fixed in the plan and are covered as listed.

.. table:: Minor findings

   =======================================================================================================================================  ================================================================
   Finding                                                                                                                                  Covered by
   =======================================================================================================================================  ================================================================
   REN low on every write; A_BM tied high                                                                                                   RTL assertion on read and write enables; bench bit-exact compare
   FLUSH ending on an even column read in consecutive cycles                                                                                RTL read-spacing assertion, across internal beats
   every ``s_axil_*`` output from an ``axil_clk`` register, in revision 4 the ready outputs through one gate with the AXI4-Lite reset view  sign-off port budgets
   turned SRAMs' Metal4 supply pins parallel to Metal5 straps                                                                               sign-off grid and IR drop
   the 3% drop is the block's whole budget                                                                                                  sign-off IR drop at 3%
   =======================================================================================================================================  ================================================================
