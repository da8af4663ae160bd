Clock report, flat
==================

The clock trees were measured on the routed top of 2026-12-21 08:33 with the
routed lane of 2026-12-21 09:34 in all four lane places, read flat: the top's
netlist and parasitics, the lane's netlist four times with its parasitics under
each instance, and the top's function-mode constraints of 09:31. The top's
tree was built against the lane of 08:31, which the lane of 09:34 replaced with
the same ports. ``scripts/clock_report.sh`` (``make clock-report``) ran one
session of ``scripts/clock_report.tcl`` at each corner.

A sink is a register clock pin or an SRAM clock pin. Its latency counts from
the clock port, after the input driver that the constraints model (25.5 ps at
the slow corner, 12.3 ps at the fast one), through the clock gate for the
divided clocks. It is the mean of the early and late arrival, so the 5% derate
is left out here and stays in the timing checks. A register pair is every pair
joined by a timed path whose launch and capture clocks are different ratios,
in both directions, and every pair of one clock across the lane boundary. The
two ports of each SRAM whose write and read clocks differ count as one pair.
The run found 3,321 pairs between ratios (18 of them SRAM ports) and 836 pairs
of one clock across the boundary, listed with both arrivals in
``build/timing_scripts/clock_report/CORNER/clock_pairs.tsv``.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ps)
     - Fast (ps)
     - Limit (ps)
   * - ``clk_core`` insertion, top, latest sink
     - 401.5
     - 212.1
     - 380
   * - ``clk_half`` insertion, top
     - 397.3
     - 226.4
     - 450
   * - ``clk_quarter`` insertion, top
     - 395.6
     - 229.2
     - 450
   * - ``clk_core`` insertion, lanes, from the block's pin
     - 366.3
     - 206.1
     - 650
   * - ``clk_half`` insertion, lanes, from the block's pin
     - 371.5
     - 212.0
     - 765
   * - ``clk_core`` insertion inside a lane, from its pin
     - 152.7 to 170.1
     - 82.7 to 95.9
     -
   * - ``clk_half`` insertion inside a lane, from its pin
     - 136.2 to 148.1
     - 73.4 to 84.7
     -
   * - skew within ``clk_core`` / ``clk_half`` / ``clk_quarter`` / ``clk_ring``, top
     - 36.7 / 30.6 / 33.1 / 9.9
     - 23.7 / 27.3 / 28.2 / 13.7
     - 60
   * - worst pair of one clock across the lane boundary
     - 45.9
     - 20.0
     - 120
   * - worst pair between ratios, top
     - 31.1
     - 23.0
     - 60
   * - worst pair between ratios with a lane register
     - 42.8
     - 30.7
     - 120
   * - ``clk_core`` and ``clk_half`` at one lane's pins, largest difference
     - 49.9 (``u_lane1``)
     - 31.0 (``u_lane0``)
     - 30
   * - lane pins, farthest from the lane's planned arrival
     - 224.0 (``u_lane2`` ``clk_half``)
     -
     - 190 +- 15

Every pair between ratios and every pair across the boundary meets its bound
at both corners. Three limits are missed: the top's ``clk_core`` insertion at
the slow corner, the difference between the two clock pins of ``u_lane0`` and
``u_lane1`` at both corners, and the lanes' planned pin arrival at the slow
corner.

Top insertion
-------------

The latest ``clk_core`` sinks are the tile SRAMs' clock pins (401.5 ps at
``u_tile_buffer.u_ram3``, 21.5 ps over the specification's 380 ps), and the
latest register follows at 388.7 ps, 8.7 ps over. The mean of the top's 1,020
``clk_core`` sinks is 378.1 ps. The tree has seven buffer levels from the pin
to the tile SRAMs, and its second level is a ``BUFx2`` that drives a trunk in
68 ps (late arrivals at the slow corner, with the derate)::

  28.90   28.90 ^ clk_core (in)
  70.07   98.97 ^ clkbuf_0_clk_core/Y (BUFx8_ASAP7_75t_R)
  67.66  166.63 ^ clkbuf_2_1_0_clk_core/Y (BUFx2_ASAP7_75t_R)
  ...
  53.70  387.86 ^ clkbuf_6_5__f_clk_core/Y (BUFx24_ASAP7_75t_R)
  67.31  455.18 ^ clkbuf_sram_23/Y (BUFx8_ASAP7_75t_R)
   2.39  457.57 ^ u_tile_buffer.u_ram3.u_macro/clk (fakeram_256x128)

Each tile SRAM has a leaf buffer of its own, which adds 11 to 13 ps over the
latest register. The depth comes from balancing the top's registers against the
lanes' registers, which sit 150 to 170 ps inside the lanes. A stronger trunk
at the second level, or the SRAM leaves driven from the level above, would
bring the latest sink under 380 ps.

Lane pins
---------

``clk_half`` reaches every lane pin through the gate and four buffers, at 222
to 224 ps. ``clk_core`` reaches ``u_lane0`` and ``u_lane1`` after three buffers
at 173 ps, and the other two lanes at 196 ps. The tree builder balances the
registers, not the pins, and inside a lane the ``clk_core`` tree is about 20 ps
longer than the ``clk_half`` tree (153 to 170 ps against 136 to 148 ps)::

  lane       clk_core   clk_half   offset     limit
  u_lane0    173.7      223.2      49.5       30
  u_lane1    172.9      222.8      49.9       30
  u_lane2    195.8      224.0      28.2       30
  u_lane3    196.1      221.8      25.6       30

The lane balanced its two trees against each other when it was timed alone,
with the constraints' input driver on both clock pins. That driver adds 15 to
19 ps before the large ``clk_half`` root and 3 to 4 ps before the small delay
buffer at the ``clk_core`` pin, so the balance does not hold once the top's leaf
buffers drive the pins. The lanes' registers of both clocks still land between
326 and 372 ps, and the pairs with a lane register stay within their bound
(42.8 ps), but the lane's own sign-off times its crossings with both pins at
one arrival, which the top does not deliver. Driving both pins of each lane
from one matched spine, and balancing the lane's trees without the driver on
its clock pins, would remove the offset.

The lane's constraints of 09:22 take both pins at 165 to 215 ps, so the top
must deliver them at 190 +- 15 ps at the slow corner. Every ``clk_half`` pin misses that by 17 to 19 ps, and
the ``clk_core`` pins of ``u_lane0`` and ``u_lane1`` by 1 to 2 ps. The layout
was built against the earlier window of 346 to 414 ps.

Not checked
-----------

The report reads the function-mode constraints only. Pairs with ``clk_ring``
are asynchronous and not listed. The planned pin arrival is held at the slow
corner alone, because the lane's constraints give one window for both corners.
Figures through the SRAMs rest on their typical-only views and are estimates.

The report was seen to fail on a tightened limit::

  CLOCK_REPORT_DIR=build/timing_scripts/faults/clock_report CLOCK_LIMITS="skew_top 20" scripts/clock_report.sh fast
  MISS skew of clk_core in the top: 36.2 ps from u_strobe_fanout.strobe_sampled$_DFF_P_/CLK (163.4) to ...
  clock report: 329 misses
  clock report fast: failed, exit 1
