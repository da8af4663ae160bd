Release 1.1 recovery
====================

Release 1.0 grows the top from 28,679 synthesized cells to 53,129 placed and
its cell area from 4,259 to 6,768 um2, while it ends with +65.3 ps of setup
slack. This record finds where that growth comes from, judges each idea for
taking it back at the stage where its cause acts, and keeps those that a
routed run confirms. The interface, register map, latencies, RTL, testbench
and model are as released: the testbench and the model are locked, and the
RTL was not changed.

Baseline by stage
-----------------

The figures come from ``make stage-figures`` (``scripts/stage_figures.sh``)
on the stage databases of release 1.0's clean rebuild (commit 2ec7248,
Clean rebuild and release 1.0). For each saved stage the script counts cells
and area by kind with ``scripts/cell_growth.tcl`` and times the database in
sessions of one corner each: the floorplan without wires, the placement on
estimated wires, both with ideal clocks at the slow corner, and from the clock
tree on with the tree at the slow and the fast corner, the global route stage
on its own global routes and the final stage on the flow's extracted
parasitics. Setup slack leaves out the lockup latches' inputs, which borrow
time and read zero. These are the flow's views of each stage. The sign-off
command's figures for the routed layouts are given separately below, and its
setup slack at the top is lower (+65.3 ps against the flow's +75.5 ps). Cells
and area leave out the SRAMs, the lanes, taps, decap and fill.

Top:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Repair cells
     - Repair (um2)
     - Hold cells
     - Hold (um2)
     - Clock tree cells
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - Floorplan
     - 29,407
     - 4,686.9
     - 0
     - 0
     - 0
     - 0
     - 0
     - +71.4
     -
     -
   * - Placement (repaired, legal)
     - 47,670
     - 6,273.4
     - 17,756
     - 1,524.0
     - 2
     - 0.2
     - 0
     - +107.2
     -
     -
   * - Clock tree
     - 48,854
     - 6,421.9
     - 17,756
     - 1,524.4
     - 879
     - 73.5
     - 307
     - +57.9
     - +22.1
     - +8.1
   * - Global route
     - 53,129
     - 6,767.9
     - 21,488
     - 1,820.9
     - 1,422
     - 122.1
     - 307
     - +73.1
     - +24.5
     - +8.2
   * - Final
     - 53,129
     - 6,767.9
     - 21,488
     - 1,820.9
     - 1,422
     - 122.1
     - 307
     - +75.5
     - +23.3
     - +3.2

Lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Repair cells
     - Repair (um2)
     - Hold cells
     - Hold (um2)
     - Clock tree cells
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - Floorplan
     - 13,984
     - 2,071.0
     - 0
     - 0
     - 0
     - 0
     - 0
     - +8.4
     -
     -
   * - Placement (repaired, legal)
     - 14,742
     - 2,131.1
     - 697
     - 54.1
     - 0
     - 0
     - 0
     - +124.0
     -
     -
   * - Clock tree
     - 15,886
     - 2,239.8
     - 941
     - 77.1
     - 976
     - 75.7
     - 71
     - +11.5
     - +25.7
     - +8.0
   * - Global route
     - 15,976
     - 2,254.1
     - 941
     - 77.1
     - 1,066
     - 89.1
     - 71
     - +13.7
     - +30.2
     - +7.5
   * - Final
     - 15,976
     - 2,254.1
     - 941
     - 77.1
     - 1,066
     - 89.1
     - 71
     - +9.3
     - +30.6
     - +2.6

At the top, the floorplan adds the tie cells (730) and swaps the flops for
scan flops, which is why its area is above the netlist's 4,259 um2. The lane's
floorplan setup figure is low because no wires are counted while the port
budgets are. Hold is not given before the clock tree, since placement runs with
ideal clocks.

Power of release 1.0 by kind
----------------------------

From ``make power-breakdown`` (``scripts/power_breakdown.py``) on the power
listing of release 1.0's sign-off runs (typical corner, the workload's
activity). Kinds follow the cells' names as in the cell count, and registers
are flops, latches and clock gates. The script fails when its kinds do not add
up to the report's power of the level's own cells. The SRAM pins' row is the
switching power of the top's nets that the SRAM outputs drive, which sign-off
counts into the SRAMs' power; the top's ``power_mw`` is the own cells without
that row, plus the lanes and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Kind
     - Top cells
     - Top (mW)
     - Lane cells
     - Lane (mW)
   * - Clock tree
     - 307
     - 2.651
     - 71
     - 1.061
   * - Registers
     - 5,441
     - 4.736
     - 2,261
     - 2.354
   * - Combinational logic
     - 23,218
     - 1.021
     - 11,122
     - 1.191
   * - Setup and design repair
     - 21,488
     - 3.548
     - 941
     - 0.323
   * - Hold repair
     - 1,422
     - 0.273
     - 1,066
     - 0.183
   * - Port buffers
     - 516
     - 0.225
     - 226
     - 0.056
   * - Scan cells and tie cells
     - 737
     - 0.001
     - 289
     - 0.001
   * - SRAM pins
     - 18
     - 0.192
     - 4
     - 0.019
   * - Own cells
     -
     - 12.646
     -
     - 5.186
   * - Lanes and SRAMs
     -
     - 101.938
     -
     - 10.019
   * - ``power_mw``
     -
     - 114.39
     -
     - 15.19

The top's ``power_mw`` of 114.39 mW is the SRAMs' 41.19 mW (41.0 specified
and 0.19 of pin switching), the four lanes' 60.74 mW (4 x 15.19 mW) and the
top's own 12.45 mW without the SRAM pins' row. Of the top's own power the
repair buffers draw 3.55 mW (2.44 mW in ``rebuffer`` cells), the clock tree
2.65 mW and the registers 4.74 mW.

Causes
------

The flow's logs and the cell count by kind name four causes at the top.

- Timing-driven global placement repairs twice while the cells are still
  bunched (overflow 0.47 and 0.19) and keeps both passes: 1,309 um2 and then
  65 um2, 29% over the area of the cells it placed (GPL-0107, GPL-1013). These are 16,370
  of release 1.0's 17,018 ``rebuffer`` cells. The full adders' 8,101 buffers,
  the inverters' 4,038 and the scan flops' 4,702 are mostly of this and the
  next kind: with both taken away (E4) the full adders drive 11 repair
  buffers, the inverters 448 and the scan flops 315.
- After global routing, the router's repair buffers nets into or over the
  lanes and SRAMs for sharper edges (RSZ-9972, 3,435 nets in release 1.0),
  and nets that neighbours may disturb. These noise cures answer a crosstalk
  that no limit of the specification asks about; the sign-off command's
  slack, slew and capacitance checks pass without them (E4, E14). Once placement keeps no early repair they take 15,668 buffers (run
  E1 below); with them off, repair after global routing adds 121.
- ``scan_en`` reaches 5,435 scan flops and the four lanes; repair chained
  589 buffers along it in release 1.0.
- Synthesis builds the vertical filter's tap select as ten inverted copies of
  about 300 loads each, which repair buffered with 19 to 26 buffers a net.

Ideas judged
------------

Each run starts from the same synthesized netlists and the same lane, and
runs the top's flow through routing on 4 to 8 threads (the router's results
do not depend on the thread count). Figures are ``make stage-figures`` at the
stage named, against the same stage of release 1.0, and ``signoff run
signoff/dss.toml --only slack,electrical,power,clocks`` on the routed ones
that were candidates. In those partial runs no lane sign-off report stood
beside the top, so their ``power_mw`` leaves out the lanes; the power given
here is the top's own cells from the listing, and the top's total is that plus
the lanes' 60.74 mW and the SRAMs' specified 41.0 mW, as the whole runs count
it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 10 30

   * - Run
     - Idea
     - Result, against release 1.0 at the same stage
     - Kept
     - Reason
   * - E1
     - Placement keeps none of the timing-driven repair passes
       (``GPL_KEEP_OVERFLOW = 0``)
     - Placement 33,992 cells, 5,258.6 um2 (1.0: 47,670, 6,273.4); clock
       tree 35,662, 5,527.6 (48,854, 6,421.9); global route 51,574,
       6,638.2 (53,129, 6,767.9): repair after global routing found 15,404
       nets into or over blocks that need sharper edges and added 15,668
       buffers on 14,238 nets.
       Final flow setup +51.9 ps, hold +8.2 ps (fast)
     - yes, with E4
     - removes the cause at placement, but the noise cures take most of it
       back after global routing
   * - E2
     - E1 with the flow's stock power recovery after global routing
       (``RECOVER_POWER = 100``)
     - the global route step stopped: the stock recovery reports power, and
       the router refuses that with two corners loaded (STA-0103)
     - no
     - cannot run in a two-corner flow; an own step was tried in E8 and E9
   * - E3
     - E1 with setup repair and placement giving spare slack for area
       (the router's ``spend_slack``)
     - placement 34,764, 5,293.6 (flow setup +16.5 ps); global route
       51,059, 6,604.3; final flow setup +46.7 ps
     - no
     - 34 um2 below E1 for 5 ps of setup; the noise cures still add 14,335
       buffers
   * - E4
     - E1 with the router's noise cures off (``NOISE_CURES = 0``)
     - placement 31,079, 4,867.4; clock tree 32,529, 5,034.1; global route
       and final 33,251, 5,099.9 (1,235 repair cells, 1,806 hold).
       Sign-off: setup +33.5 ps (a scan lockup latch's input), hold +3.8 ps
       (fast), own cells 11.137 mW (1.0: 12.646); electrical failed:
       15 ``scan_out`` ports were driven straight by lane pins
     - yes, with E7 and E10
     - takes the whole cause; the ports need a buffer of their own (E7)
   * - E5
     - E4 with ``spend_slack`` (as E3)
     - final 33,936, 5,151.7; flow setup +45.7 ps; detailed routing took
       21 rounds and 10 minutes
     - no
     - more area than E4
   * - E6
     - E4 with planned trees on every net of over 200 loads (``scan_en`` and
       the ten tap select copies), 24 loads a buffer, ``BUFx4f`` leaves
     - 408 tree buffers; final 33,428, 5,110.7 (E4 +177 cells, +10.8 um2);
       repair buffers on ``scan_en`` 153 to 6, on the tap selects about 6 a
       net to none; flow setup +66.4 ps (E4 +101.6)
     - no
     - on the tap selects repair needs about 6 buffers a net once its
       causes are gone, against the tree's 11 to 13, and the trees cost
       setup; ``scan_en`` is taken again in E7
   * - E7
     - E4 with a buffer at each output port that a lane drives, and a
       planned tree for ``scan_en`` alone, 48 loads a ``BUFx2`` leaf
     - 32 port buffers, 117 tree buffers; placement 31,071, 4,860.5; clock
       tree 32,523, 5,020.5. Detailed routing was stopped after 15 minutes,
       swinging between 1 and 16 violations where the line buffers' pin
       edges face each other across a 12 um channel
     - yes, with E10
     - the routing did not converge in this draw (E8, E10 and later runs of
       the same placement with other changes routed)
   * - E8
     - E7 with an own power recovery after global routing
       (``repair_timing -recover_power 100``, 60 ps setup margin) and hold
       repair again
     - recovery changed nothing, since the worst flow slack (53 ps, a
       lockup latch) lay under the margin; hold repair added 68 buffers.
       Final 33,539, 5,105.6. Sign-off: setup +47.0 ps, own cells
       11.123 mW, electrical passed; slack failed in scan mode: hold at
       ``tile_data[188]`` -14.9 ps and removal at the core reset
       synchronizer -13.4 ps (slow corner)
     - no (recovery)
     - nothing recovered; the scan-mode misses are taken in E10
   * - E9
     - E8 with a 40 ps margin
     - recovery resized nothing and rebuilt 12 cones; final 33,615, 5,112.1
     - no
     - nothing recovered
   * - E10
     - E7 with the flow's hold repair also covering scan mode at the ports:
       minimum input delays 15 ps earlier and the resets timed for removal
       (``flow/dss/scan_port_hold.tcl``)
     - clock tree hold buffers 1,524 (E7 1,168); final 33,747, 5,117.5;
       routing 20 rounds, 6 minutes. Sign-off: slack 45 of 45, setup
       +13.2 ps, hold +2.9 ps, own cells 11.145 mW (top 112.89 mW)
     - yes, with E12 or E13
     - scan mode met; setup falls short of the +20 ps aim at the path into
       lockup latch ``scan_lockup_0``, placed beside the next flop, half a
       cycle with ``clk_quarter``'s 89 ps uncertainty
   * - E11
     - E10 with planned trees for nets that reach six or more SRAM pins
       (the line buffers' shared words and addresses), four pins a buffer,
       so that each channel's pins have a buffer of their own
     - 71 nets, 180 buffers; routing 11 rounds, 1.4 minutes; final 34,653,
       5,199.4 (E10 +906 cells: 650 more hold buffers at the SRAM inputs);
       own cells 11.635 mW (top 113.38 mW)
     - no
     - misses the power target
   * - E12
     - E10 with each lockup latch beside the last flop of the tree that the
       chain leaves
     - final 34,617, 5,173.0; routing 7 rounds, 44 s. Sign-off: slack 45 of
       45, setup +67.7 ps, hold +6.4 ps (fast), own cells 11.342 mW (top
       113.09 mW). The clock tree step's repair added 950 buffers for the
       longer path out of the latch, and the tree came out with 330 cells
       (E10 272)
     - yes, with E14
     - every aim met, power by 0.01 mW; the clock tree step's repair took
       back what the latch gained, and E14 removes it
   * - E13
     - E12 with each lockup latch half way between the two flops
     - the clock tree step's repair added 1,286 buffers; final 33,969,
       5,128.1, routing 35 s. Sign-off: slack 45 of 45; electrical failed on
       one pin (slew 0.3265 ns at ``load_slew14883/A``, limit 0.32 ns)
     - no
     - fails the slew limit, and the repair grew as in E12
   * - E14
     - E12 with the repair after the clock tree changing only the cells of
       failing paths (``-few_cells`` by the router hook, ``FEW_CELL_REPAIR =
       1``)
     - the repair changed one cell where E12's added 950 buffers. Placement
       31,342, 4,866.9; clock tree 33,241, 5,064.7; global route and final
       34,033, 5,129.4 (1,419 repair cells, 2,149 hold, 330 clock tree);
       routing 11 rounds. Sign-off: slack 45 of 45, setup +75.9 ps, hold
       +5.8 ps (fast), electrical 13 of 13, own cells 11.300 mW (top
       113.04 mW)
     - yes
     - every aim met: the flow of release 1.1
   * - L1
     - the lane: placement keeps no timing-driven repair
     - the lane's placement kept 40.5 um2 (1.9%) in release 1.0. Final
       15,983 cells, 2,255.5 um2 (1.0: 15,976, 2,254.1); flow setup
       +19.1 ps (+9.3)
     - no
     - no area gained; the placement's own repair adds it back
   * - L2
     - the lane: noise cures off
     - the lane's repair reports no nets into or over blocks (no RSZ-9972),
       and every figure equals release 1.0's
     - no
     - the cause is not in the lane

Other ideas, not run
--------------------

- Mapping the arithmetic without ``FAx1`` (two XOR2x1 and a MAJx2 a full
  adder, 0.481 um2 against 0.204 um2) would add about 1,400 um2. Once the
  placement kept no early repair and the noise cures were off, the full
  adders drove 11 to 13 repair buffers (8,101 in release 1.0), so the idea
  had nothing left to gain and was not run.
- A fan-out limit in synthesis for the tap select: synthesis would build the
  wide nets as buffer trees, and timing-driven placement takes out such inner
  buffers before it starts, so the limit would not reach the layout. The
  planned tree of E6 was the way that reaches it, and it was not kept.

The flow of release 1.1
-----------------------

The top's flow keeps E4, E7, E10, E12 and E14 (``flow/dss/config.mk``):
placement keeps no timing-driven repair, the router's noise cures are off
(``tools/router_hooks.tcl``), the output ports that a lane drives get a buffer
each, ``scan_en`` gets a planned tree, each lockup latch stands beside the last
flop of the tree that its chain leaves, the hold repair also covers scan
mode's port hold and reset removal (``flow/dss/scan_port_hold.tcl``), and the
repair after the clock tree changes only the cells of failing paths. The
lane's flow is unchanged, and its final DEF equals release 1.0's byte for
byte.

Release 1.1 against release 1.0, by stage (the top, ``make stage-figures``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Repair cells
     - Hold cells
     - Clock tree cells
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - Floorplan
     - 29,407 (29,407)
     - 4,686.9 (4,686.9)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - +71.4 (+71.4)
     -
     -
   * - Placement
     - 31,342 (47,670)
     - 4,866.9 (6,273.4)
     - 1,207 (17,756)
     - 0 (2)
     - 0 (0)
     - +111.7 (+107.2)
     -
     -
   * - Clock tree
     - 33,241 (48,854)
     - 5,064.7 (6,421.9)
     - 1,207 (17,756)
     - 1,569 (879)
     - 330 (307)
     - +57.5 (+57.9)
     - +30.6 (+22.1)
     - +8.3 (+8.1)
   * - Global route
     - 34,033 (53,129)
     - 5,129.4 (6,767.9)
     - 1,419 (21,488)
     - 2,149 (1,422)
     - 330 (307)
     - +48.6 (+73.1)
     - +28.4 (+24.5)
     - +8.2 (+8.2)
   * - Final
     - 34,033 (53,129)
     - 5,129.4 (6,767.9)
     - 1,419 (21,488)
     - 2,149 (1,422)
     - 330 (307)
     - +82.4 (+75.5)
     - +30.1 (+23.3)
     - +3.3 (+3.2)

From the clock tree on, the flow's stage constraints hold the scan port hold's
earlier minimum input delays, so its hold figures for release 1.1 are read
against those.

Power by kind, release 1.1 beside release 1.0 (the top's own cells, from the
sign-off listing of release 1.1's clean rebuild, ``make power-breakdown``,
whose listing equals that of the whole run with the record):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 cells
     - Release 1.1 (mW)
     - Release 1.0 cells
     - Release 1.0 (mW)
   * - Clock tree
     - 330
     - 2.576
     - 307
     - 2.651
   * - Registers
     - 5,441
     - 5.055
     - 5,441
     - 4.736
   * - Combinational logic
     - 23,209
     - 2.016
     - 23,218
     - 1.021
   * - Setup and design repair
     - 1,419
     - 0.607
     - 21,488
     - 3.548
   * - Hold repair
     - 2,149
     - 0.459
     - 1,422
     - 0.273
   * - Planned trees
     - 117
     - 0.001
     - 0
     - 0
   * - Port buffers
     - 629
     - 0.277
     - 516
     - 0.225
   * - Scan cells and tie cells
     - 739
     - 0.001
     - 737
     - 0.001
   * - SRAM pins
     - 18
     - 0.310
     - 18
     - 0.192
   * - Own cells
     -
     - 11.300
     -
     - 12.646

The own cells draw 1.35 mW less. The repair buffers' 2.94 mW are gone, but
part of it comes back where the work moved: a net that a repair buffer drove
now charges its wire from its own driver, so the registers (+0.32 mW), the
combinational logic (+1.00 mW) and the SRAM outputs (+0.12 mW) draw more.
The SRAM pins' row is the switching of the top's wires at the SRAM outputs,
which sign-off counts with the SRAMs; the SRAMs' own specified 41.0 mW is
unchanged, and their figure in the sign-off rises from 41.19 to 41.31 mW for
that row alone. The lanes are unchanged. At the top the workload's power is
113.05 mW (release 1.0: 114.39), against the aim of 113.1 mW.
