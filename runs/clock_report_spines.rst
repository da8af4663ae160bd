Clock report with lane spines
=============================

The clock report was run again on the routed top and lane of commit 1a9e3a2,
whose top reaches the lanes' clock pins through matched spines (Top clocks and
lane spines) and pairs its tile SRAMs by write word. It read both levels flat,
as in the first clock report, with the function-mode constraints, one session
of ``scripts/clock_report.tcl`` at each corner (``make clock-report``). Every
bound is met at both corners::

  clock report slow: every bound met (build/timing_scripts/clock_report/slow/clock_report.log)
  clock report fast: every bound met (build/timing_scripts/clock_report/fast/clock_report.log)

Latencies count from the clock port after its input driver (29.6 ps at the
slow corner), as the mean of early and late arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, slow (ps)
     - After, slow (ps)
     - After, fast (ps)
     - Limit (ps)
   * - ``clk_core`` insertion, top, latest sink
     - 401.5
     - 347.1
     - 177.7
     - 380
   * - ``clk_half`` insertion, top
     - 397.3
     - 334.0
     - 186.1
     - 450
   * - ``clk_quarter`` insertion, top
     - 395.6
     - 356.3
     - 205.2
     - 450
   * - ``clk_core`` insertion, lanes, from the block's pin
     - 366.3
     - 374.6
     - 219.5
     - 650
   * - ``clk_half`` insertion, lanes, from the block's pin
     - 371.5
     - 339.8
     - 206.2
     - 765
   * - skew within ``clk_core`` / ``clk_half`` / ``clk_quarter`` / ``clk_ring``, top
     - 36.7 / 30.6 / 33.1 / 9.9
     - 39.5 / 26.3 / 46.2 / 13.0
     - 14.9 / 22.7 / 36.2 / 9.1
     - 60
   * - worst pair of one clock across the lane boundary
     - 45.9
     - 59.4
     - 51.9
     - 120
   * - worst pair between ratios, top
     - 31.1
     - 37.7
     - 36.3
     - 60
   * - worst pair between ratios with a lane register
     - 42.8
     - 40.4
     - 41.3
     - 120
   * - ``clk_core`` and ``clk_half`` at one lane's pins, largest difference
     - 49.9
     - 1.7
     - 1.3
     - 30
   * - lane pins, arrival
     - 173 to 224
     - 182.5 to 185.1
     - 112.0 to 114.1
     - 190 +- 15 (slow)

The run counted 3,321 pairs between ratios (SRAM ports included) and 836 pairs
of one clock across the lane boundary, none over its bound. The worst pair
between ratios at the top is a ``clk_half`` register of the tile read
sequencer launching into the ``clk_core`` clock pin of ``u_tile_buffer.u_ram1``
(309.4 ps to 347.1 ps). The ``clk_quarter`` registers spread furthest
(46.2 ps), because their gate still takes the tree's root buffer while the
other two clocks' registers are delayed to sit behind the spines.

The report was seen to fail on a tightened limit in the first clock report.
Pairs with ``clk_ring`` are asynchronous and not listed, and the report reads
the function-mode constraints only. Figures through the SRAMs rest on their
typical-only views and are estimates.
