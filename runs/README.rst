Runs
====

Each row is one run of the flow at full size. Times are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the SDC's uncertainty, and hold is given
at the worse of the slow and fast corners. Placement timing uses ideal clocks,
so its hold figures only show what the clock tree has to preserve, and its
overflow is the global placer's. Routed rows give the global router's final
overflow (gcell edges over capacity) and the detailed router's violations,
and their timing comes from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lane_synthesis`
     - lane
     - synthesis
     - 13,833
     - met (estimate)
     -
     -
     -
     -
     - 2,998
   * - :doc:`lane_placement`
     - lane
     - detailed placement
     - 16,045
     - +82.5 (clk_half), +86.7 (clk_core)
     - 0
     - -10.2 (ideal clocks)
     - 0.099
     - not run
     - 3,289 (63%)
   * - :doc:`top_placement`
     - top
     - synthesis
     - 27,264
     - met (estimate)
     -
     -
     -
     -
     - 25,074
   * - :doc:`top_placement`
     - top
     - detailed placement, before the SDC was read again after the scan swap
     - 58,825
     - -84.8 (clk_core), -329.9 (clk_ring)
     - -3,370 (clk_core), -2,503 (clk_ring)
     - -5.1 (ideal clocks)
     - 0.097
     - not run
     - 36,792 (52%)
   * - :doc:`top_placement`
     - top
     - detailed placement
     - 57,489
     - -26.7 (clk_core), +89.7 (clk_half), +1,519 (clk_ring)
     - -40.8 (clk_core)
     - -5.8 (ideal clocks)
     - 0.097
     - not run
     - 36,617 (52%)
   * - :doc:`lane_route`
     - lane
     - GDS
     - 17,665
     - +28.7 (clk_core), +10.0 (clk_half)
     - 0
     - -41.6 (fast), 145 endpoints, mostly from rst_n
     - 1
     - 0
     - 3,450 (67%)
   * - :doc:`top_route`
     - top
     - GDS
     - 65,721
     - -7.6 (clk_core), -67.2 (clk_half), +11.7 (clk_quarter)
     - -92.7
     - +9.9 (fast)
     - 14
     - 0
     - 37,519 (53%)
   * - :doc:`lane_port_hold`
     - lane
     - whole sign-off, SIGNOFF PASS
     - 17,197
     - +14.6
     - 0
     - +1.1 (fast)
     - 0
     - 0
     - 3,413 (66%)
   * - :doc:`top_congestion`
     - top
     - GDS, with lane clock spines and gated scan chains
     - not counted
     - -2.6 (clk_core, flow)
     - -15.1 (flow)
     - +9.3 (fast, flow)
     - 18
     - 0
     - not counted
   * - :doc:`top_congestion`
     - top
     - GDS, tile pins over the channels
     - not counted
     - +65.3 (clk_core, flow)
     - 0
     - -9.3 (slow, flow, a scan path)
     - 26
     - 0
     - not counted
   * - :doc:`top_congestion`
     - top
     - GDS, centre channel open, spine run in the strip
     - not counted
     - +2.0 (clk_quarter, flow)
     - 0
     - +9.2 (fast, flow)
     - 16
     - 0
     - not counted
   * - :doc:`top_congestion`
     - top
     - GDS, M6 cut over the SRAMs
     - not counted
     - not read
     - not read
     - not read
     - 1,108
     - not read
     - not counted
   * - :doc:`top_clocks`
     - top
     - GDS and sign-off's timing checks
     - 67,700
     - +24.0
     - 0
     - +6.4 (fast)
     - 17
     - 0
     - 37,675 (53%)
   * - :doc:`top_congestion`
     - top
     - GDS, tile SRAMs paired by write word, before the route eco
     - not counted
     - +38.6 (clk_quarter, flow)
     - 0
     - +3.2 (fast, flow)
     - 1
     - 6, then 0 after the eco
     - not counted
   * - :doc:`signoff`
     - lane
     - whole sign-off, SIGNOFF PASS (layout unchanged since the port hold run)
     - 17,197
     - +14.6
     - 0
     - +1.1 (fast)
     - 0
     - 0
     - 3,413 (66%)
   * - :doc:`signoff`
     - top
     - whole sign-off: crossings, drc (8 V7 markers) and levels failed
     - 63,777
     - +62.4
     - 0
     - +2.6 (fast)
     - 1
     - 0
     - 37,423 (53%)
   * - :doc:`signoff`
     - top
     - whole sign-off, SIGNOFF PASS, M7 straps to the die's edge
     - 63,791
     - +65.3
     - 0
     - +2.6 (fast)
     - 2
     - 0
     - 37,424 (53%)
   * - :doc:`release`
     - lane
     - clean rebuild, release sign-off, SIGNOFF PASS
     - 17,197
     - +14.6
     - 0
     - +1.1 (fast)
     - 0
     - 0
     - 3,413 (66%)
   * - :doc:`release`
     - top
     - clean rebuild, release sign-off, SIGNOFF PASS
     - 63,791
     - +65.3
     - 0
     - +2.6 (fast)
     - 2
     - 0
     - 37,424 (53%)

   * - :doc:`signoff` (Release 1.1 record)
     - lane
     - whole sign-off with the record, SIGNOFF PASS, layout of release 1.0
     - 17,197
     - +14.6
     - 0
     - +1.1 (fast)
     - 0
     - 0
     - 3,413 (66%)
   * - :doc:`signoff` (Release 1.1 record)
     - top
     - whole sign-off with the record, SIGNOFF PASS, goals of release 1.1 met
     - 44,695
     - +75.9
     - 0
     - +5.8 (fast)
     - 14
     - 0
     - 35,786 (51%)
   * - :doc:`release_1_1`
     - lane
     - clean rebuild, release sign-off, SIGNOFF PASS
     - 17,197
     - +14.6
     - 0
     - +1.1 (fast)
     - 0
     - 0
     - 3,413 (66%)
   * - :doc:`release_1_1`
     - top
     - clean rebuild, release sign-off, SIGNOFF PASS, goals of release 1.1 met
     - 44,695
     - +75.9
     - 0
     - +5.8 (fast)
     - 14
     - 0
     - 35,786 (51%)
   * - :doc:`release_1_2`
     - lane
     - clean rebuild, release sign-off, SIGNOFF PASS
     - 17,197
     - +14.6
     - 0
     - +1.1 (fast)
     - 0
     - 0
     - 3,413 (66%)
   * - :doc:`release_1_2`
     - top, release 1.1
     - clean rebuild, release sign-off, SIGNOFF PASS, goals of release 1.1 met
     - 44,695
     - +75.9
     - 0
     - +5.8 (fast)
     - 14
     - 0
     - 35,786 (51%)
   * - :doc:`release_1_2`
     - top, release 1.2 ECO
     - clean rebuild, release sign-off, SIGNOFF PASS, goals of the ECO met
     - 44,861
     - +74.2
     - 0
     - +5.8 (fast)
     - 2
     - 0
     - 35,806 (51%)
   * - :doc:`eco_1_2`
     - top
     - release 1.2 ECO on release 1.1's routed top, whole sign-off with the
       record, SIGNOFF PASS, goals of the ECO met
     - 44,861
     - +74.2
     - 0
     - +5.8 (fast)
     - 2
     - 0
     - 35,806 (51%)
   * - :doc:`coupling_2_0`, :doc:`coupled_timing`
     - lane, release 2.0 working build (commit 3e3151c)
     - GDS (flow), spares, coupled repair; no whole sign-off yet; cells as the
       stage figures count them
     - 16,369
     - +26.4
     - 0
     - +3.9 (fast)
     - 0
     - 0
     - 3,417 (66%)
   * - :doc:`coupling_2_0`, :doc:`coupled_timing`
     - top, release 2.0 working build (commit 3e3151c)
     - GDS (flow), spares, held and shielded nets, feed repeaters, coupled
       repair; coupling screen fails two nets; no whole sign-off yet; cells
       as the stage figures count them
     - 36,747
     - +73.0
     - 0
     - +7.9 (fast)
     - 13
     - 0
     - 35,973 (51%)
   * - :doc:`release_2_2`
     - both levels, release 2.2 (commit 5987ebe, clean clone)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at both levels with the
       release bars, goals and record compared; 22 of 23 steps passed,
       timing with coupling failed (pending); both final DEFs equal the
       working checkout's
     - 37,289 and 15,967
     - +81.1 and +34.5
     - 0
     - +5.0 and +1.6 (fast)
     - 8 and 5
     - 0
     - 5,389.1 and 2,244.5
   * - :doc:`base_2_2`
     - top, release 2.2 run 1 (the new RTL, release 2.0's flow)
     - GDS (flow); the coupling screen fails two reset-tree nets and the ring
       reset synchronizer's reset-pin net; flow's own report
     - 
     - +77.3
     - 0
     - +3.1 (fast)
     - 
     - 0
     - 
   * - :doc:`base_2_2`
     - top, release 2.2 run 5 (40 um runs into reset pins, reset repeaters
       by every load)
     - whole sign-off: every check passes but the power goal, 113.47 mW
       against 113.4
     - 
     - +80.9
     - 0
     - +4.6 (fast)
     - 
     - 0
     - 5,425.5
   * - :doc:`release_2_4`
     - both levels, release 2.4 (commit 60f1e48, clean clone)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at both levels with the
       release bars, goals and record compared; both final DEFs equal the
       record run's; 28 steps passed
     - 37,164 and 16,031
     - +60.7 and +20.0
     - 0
     - +10.3 and +3.0 (fast)
     - 
     - 0
     - 5,404.9 and 2,236.8
   * - :doc:`release_2_4`
     - top from RTL (commit fd64a56), lane rebuilt from release 2.3's
       sources, working checkout
     - ``make signoff RECORD=1``: SIGNOFF PASS at both levels, the top with
       its four goals (112.897 mW); 28 steps passed, timing with coupling met
       at every level and view
     - 37,164 and 16,031
     - +60.7 and +20.0
     - 0
     - +10.3 and +3.0 (fast)
     - 
     - 0
     - 5,404.9 and 2,236.8
   * - :doc:`release_2_3`
     - both levels, release 2.3 run T6 (flow of commit c9d68ac), working
       checkout
     - whole sign-off of each level, not recorded: SIGNOFF PASS at the lane;
       the top meets its goals (113.19 mW) and fails the IR drop bound
       (1.56% against 1.5%)
     - 
     - +83.5 and +21.9
     - 0
     - +9.4 and +3.2 (fast)
     - 
     - 0
     - 5,448.4 and 2,237.7
   * - :doc:`release_2_3`
     - both levels, release 2.3 (commit 5fa3e5d, clean clone)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at both levels with the
       release bars, goals and record compared; both final DEFs equal the
       record runs'
     - 
     - +61.4 and +20.0
     - 0
     - +9.7 and +3.0 (fast)
     - 
     - 0
     - 5,417.7 and 2,236.8
   * - :doc:`release_2_3`
     - both levels, release 2.3 runs T7 to T9 (flow changes one by one),
       working checkout
     - coupling screen and timing with coupling; T9's top whole sign-off,
       not recorded: every check passes but the record (113.1 mW, IR drop
       0.86% and 0.77%); T9 flat setup with couplings doubled -13.0 ps
     - 
     - +61.6 and +20.0
     - 0
     - +9.7 and +3.0 (fast)
     - 
     - 0
     - 5,416.3 and 2,236.8
   * - :doc:`release_2_3`
     - both levels, release 2.3 run T10 (flow of 80f72e6), working checkout
     - whole sign-off of each level with the record: SIGNOFF PASS at both,
       the top with its four goals (113.105 mW); timing with coupling met at
       every level and view; coupling screen passes
     - 
     - +61.4 and +20.0
     - 0
     - +9.7 and +3.0 (fast)
     - 
     - 0
     - 5,417.7 and 2,236.8
   * - :doc:`base_2_2`
     - both levels, release 2.2 run 8 (delay cells in the top's coupled
       repair), working checkout
     - whole sign-off of each level with the record: SIGNOFF PASS at both,
       the top with its four goals (113.32 mW)
     - 37,289 and 15,967
     - +81.1 and +34.5
     - 0
     - +5.0 and +1.6 (fast)
     - 8 and 5
     - 0
     - 5,389.1 and 2,244.5
   * - :doc:`release_2_1`
     - both ECO levels, release 2.1 (commit 2eb1114, clean clone)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at both ECO configurations
       with the release bars, goals and record compared
     - 36,637 and 16,049
     - +69.7 and +26.5
     - 0
     - +11.3 and +0.8 (fast)
     - 
     - 0
     - 36,032 (51%) and 3,381 (65%)
   * - :doc:`eco_2_1`
     - lane, release 2.1 ECO (build of commit b866ee6)
     - metal-only ECO and whole sign-off with the record, SIGNOFF PASS; 3 nets
       rerouted, 0 cells added, removed, resized or moved
     - 16,049
     - +26.5
     - 0
     - +0.8 (fast)
     - 
     - 0
     - 3,381 (65%)
   * - :doc:`eco_2_1`
     - top, release 2.1 ECO (build of commit b866ee6)
     - metal-only ECO and whole sign-off with the record, SIGNOFF PASS; 96 nets
       rerouted, 0 cells added, removed, resized or moved; timing with
       coupling misses flat setup by 3.4 ps (pending)
     - 36,637
     - +69.7
     - 0
     - +11.3 (fast)
     - 
     - 0
     - 36,032 (51%)
   * - :doc:`release_2_0`
     - both levels, release 2.0 (commit 11dd505, clean clone)
     - ``make signoff RELEASE=1``: SIGNOFF PASS at both levels with the
       release bars, goals and record compared; 19 of 21 steps passed, the
       coupling screen and timing with coupling failed (pending)
     - 36,637 and 16,049
     - +70.1 and +26.5
     - 0
     - +11.3 and +0.8 (fast)
     - 20 and 21
     - 0
     - 36,032 (51%) and 3,381 (65%)
   * - :doc:`signoff` (Release 2.0 record), :doc:`spares_2_0`
     - lane, release 2.0 (build of commit d498e8f)
     - whole sign-off with the record, SIGNOFF PASS; coupling screen passed,
       timing with coupling missed in scan hold by 1.0 ps
     - 16,049
     - +26.5
     - 0
     - +0.8 (fast)
     - 21
     - 0
     - 3,381 (65%)
   * - :doc:`signoff` (Release 2.0 record), :doc:`coupling_2_0`,
       :doc:`coupled_timing`, :doc:`spares_2_0`
     - top, release 2.0 (build of commit d498e8f)
     - whole sign-off with the record, SIGNOFF PASS, goals met; coupling
       screen fails one SRAM input, timing with coupling met on the lanes'
       views and 2.6 ps short flat
     - 36,637
     - +70.1
     - 0
     - +11.3 (fast)
     - 20
     - 0
     - 36,032 (51%)
   * - :doc:`signoff` (Release 2.0 record), :doc:`coupled_timing`
     - top, build of commit 487fcc0
     - whole sign-off with the record, goals met, gatesim failed on a
       collision before reset in a RAM model (mended in commit 2937e00);
       timing with coupling -179.3 ps on the reset pipe's fixed repeaters
     - 36,507
     - +65.9
     - 0
     - +11.3 (fast)
     - 20
     - 0
     - 36,023 (51%)
   * - :doc:`signoff` (Release 2.0 record)
     - top, build of commit 5a503d4
     - partial whole sign-off, stopped after ir failed on VSS at 1.625%
       under the clock root region (mended in commit 487fcc0)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`coupling_2_0` (Release 2.0 build)
     - top, second checkout
     - GDS (flow); a repeater half way to the driver for SRAM inputs on nets
       over 40 um: SRAM inputs pass, one reset net fails; not kept
     -
     -
     -
     -
     -
     - 0
     -
   * - :doc:`coupling_2_0` (Release 2.0 build)
     - top, second checkout
     - GDS (flow); as above, with the feed repeaters again after the
       post-route repair: another reset net fails; not kept
     -
     -
     -
     -
     -
     - 0
     -
   * - :doc:`coupled_timing` (Release 2.0 build)
     - top, second checkout
     - coupled repair stopped on 4 router violations; twice the spacing for
       the ``tile_data`` nets, SRAM-input repeaters on long nets, the lane's
       scan hold round: not kept
     -
     - -35.7 (coupled)
     -
     -
     -
     - 4
     -
   * - :doc:`recovery` (E1)
     - top
     - routed (flow); placement keeps no early repair: kept, with E4
     - 62,236
     - +51.9 (flow)
     - 0
     - +8.2 (flow)
     -
     - 0
     - 37,294 (53%)
   * - :doc:`recovery` (E2)
     - top
     - global route stopped: stock power recovery cannot run on two corners; not kept
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`recovery` (E3)
     - top
     - routed (flow); E1 with spend_slack: not kept, 34 um2 for 5 ps
     - 61,721
     - +46.7 (flow)
     - 0
     - +5.0 (flow)
     -
     - 0
     - 37,261 (53%)
   * - :doc:`recovery` (E4)
     - top
     - routed, partial sign-off; E1 with noise cures off: kept (electrical failed at 15 lane-driven ports, mended in E7)
     - 43,913
     - +33.5
     - 0
     - +3.8 (fast)
     -
     - 0
     - 35,756 (50%)
   * - :doc:`recovery` (E5)
     - top
     - routed (flow); E4 with spend_slack: not kept, more area
     - 44,598
     - +45.7 (flow)
     - 0
     - +4.6 (flow)
     -
     - 0
     - 35,808 (51%)
   * - :doc:`recovery` (E6)
     - top
     - routed (flow); E4 with trees on all nets over 200 loads: not kept, more cells and less slack
     - 44,090
     - +66.4 (flow)
     - 0
     - +7.3 (flow)
     -
     - 0
     - 35,767 (50%)
   * - :doc:`recovery` (E7)
     - top
     - detailed routing stopped after 15 min without converging; port buffers and scan_en tree: kept
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`recovery` (E8)
     - top
     - routed, partial sign-off; E7 with own power recovery: not kept, nothing recovered (scan-mode hold failed)
     - 44,201
     - +47.0
     - 0
     - -14.9 (scan, slow)
     -
     - 0
     - 35,762 (50%)
   * - :doc:`recovery` (E9)
     - top
     - routed (flow); recovery with 40 ps margin: not kept, nothing recovered
     - 44,277
     - +56.5 (flow)
     - 0
     - +3.4 (flow)
     -
     - 0
     - 35,768 (50%)
   * - :doc:`recovery` (E10)
     - top
     - routed, partial sign-off; E7 with scan-mode port hold: kept (setup +13.2 ps short of the aim)
     - 44,409
     - +13.2
     - 0
     - +2.9 (fast)
     -
     - 0
     - 35,774 (50%)
   * - :doc:`recovery` (E11)
     - top
     - routed, partial sign-off; E10 with trees at shared SRAM pins: not kept, 113.38 mW
     - 45,315
     - +80.9
     - 0
     - +5.0 (fast)
     -
     - 0
     - 35,856 (51%)
   * - :doc:`recovery` (E12)
     - top
     - routed, partial sign-off; E10 with lockup latches at the launching flop: kept, with E14
     - 45,279
     - +67.7
     - 0
     - +6.4 (fast)
     -
     - 0
     - 35,829 (51%)
   * - :doc:`recovery` (E13)
     - top
     - routed, partial sign-off; latches half way: not kept, one slew over its limit
     - 44,631
     - +90.1
     - 0
     - +2.5 (fast)
     -
     - 0
     - 35,784 (51%)
   * - :doc:`recovery` (E14)
     - top
     - routed, partial sign-off; E12 with few-cell repair after the tree: kept, the flow of release 1.1
     - 44,695
     - +75.9
     - 0
     - +5.8 (fast)
     -
     - 0
     - 35,786 (51%)

Rows marked flow give the flow's own final timing, in which the test inputs
are free, rather than sign-off's. The rows of Release 1.1 recovery (E1 to E14)
are the top's flow runs that judged each idea, kept or not, with the reason in
the row; their partial sign-off runs ran the slack, electrical, power and
clock checks alone. Overflow is not given for them.

Cell counts include the SRAMs, and at the placed and routed stages taps (1,217
in the lane, 10,644 at the top), repair buffers, clock buffers and the scan
lockup latches, but not fill. The top's counts count each lane as one block.

Records of the project's own scripts on the routed levels, which are not
flow runs: :doc:`clock_report`, :doc:`clock_report_spines`,
:doc:`flat_timing`, :doc:`flat_timing_spines`, :doc:`coupling`, :doc:`coupling_2_0`,
:doc:`coupled_timing`, :doc:`mutant_survivors`,
:doc:`top_cell_growth` and :doc:`top_cell_growth_1_1`. :doc:`port_figures` holds
the ports' figures measured in simulation for the interface. :doc:`recovery` holds
release 1.0's figures by stage and power by kind, and the ideas of release 1.1
with their runs.

The pictures ``dss_lane.png`` and ``dss.png`` show the routed levels of
release 2.2 (run 8 of Release 2.2 base) without their supply straps, and
``dss_eco.png`` release 1.2's top. ``make pictures`` draws the first two from
each level's final DEF, and release 1.2's commit drew the third.
``dss_2_1.png`` shows release 2.1's ECO top (``make pictures-eco``, build of
commit b866ee6).

``signoff.csv`` is written by the sign-off command (``signoff run
signoff/NAME.toml --record``) at the end of a whole run, and a later whole run
compares its main figures with it. It holds the runs in the Whole sign-off
record, which the release runs matched.
