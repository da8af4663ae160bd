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

Rows marked flow give the flow's own final timing, in which the test inputs
are free, rather than sign-off's.

Cell counts include the SRAMs, and at the placed and routed stages taps (1,217
in the lane, 10,644 at the top), repair buffers, clock buffers and the scan
lockup latches, but not fill. The top's counts count each lane as one block.

Records of the project's own scripts on the routed levels, which are not
flow runs: :doc:`clock_report`, :doc:`clock_report_spines`,
:doc:`flat_timing`, :doc:`flat_timing_spines`, :doc:`mutant_survivors` and
:doc:`top_cell_growth`.

The pictures ``dss_lane.png`` and ``dss.png`` show the routed levels without
their supply straps. They are generated by ``make pictures`` from each level's
final DEF.

``signoff.csv`` is written by the sign-off command (``signoff run
signoff/NAME.toml --record``) at the end of a whole run, and a later whole run
compares its main figures with it. It holds the runs in the Whole sign-off
record, which the release runs matched.
