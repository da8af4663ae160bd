Whole sign-off
==============

Both levels were signed off from the builds of commit 1a9e3a2 (the lane's
layout has not changed since commit 2e323d3), the lane first and then the
top, each with ``signoff run signoff/NAME.toml --record``. Both end in SIGNOFF
PASS, and their main figures are in ``runs/signoff.csv``.

Top
---

The first whole run of the top on these layouts failed three checks::

  fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_lane3.scan_in[7] (clk_core)
  fail rule/V7.M7.EN.1: 8 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (213.60, 187.46) in dss ...
  fail pending/*: nothing fails under the pending row dss:levels: remove the row

The scan inputs of the lane chains are constant in function mode and closed
by ``scan_mode`` inside the lanes, so they are listed as static in function
mode. The V7 markers sat at the top end of the M7 straps, which the grid had
trimmed at the top edge of the last M8 strap, leaving the outermost cut of
each via array without line-end enclosure. The M7 straps now run to the die's
edge, and no cut of the grid lies within 40 nm of a strap's end. The pending
row was stale, since the lane has its own whole run. The top was rebuilt from
its floorplan with the new grid and run again::

  signoff 1.6d: dss (block, asap7); logs in build/signoff/dss
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 80 s
  PASS  size         2 of 2 items passed, 82 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  structure    7 of 7 items passed, 92 s
  PASS  grid         7 of 7 items passed, 137 s
  PASS  parasitics   3 of 3 items passed, 488 s
  PASS  electrical   13 of 13 items passed, 488 s
  PASS  slack        45 of 45 items passed, 491 s
  PASS  corners      11 of 11 items passed, 494 s
  PASS  crossings    9 of 9 items passed, 584 s
  PASS  equiv        6 of 6 items passed, 631 s
  PASS  lvs          7 of 7 items passed, 878 s
  PASS  bench        16 of 16 items passed, 950 s
  PASS  power        4 of 4 items passed, 992 s
  PASS  clocks       16 of 16 items passed, 1197 s
  PASS  constrained  19 of 19 items passed, 1197 s
  PASS  exceptions   3 of 3 items passed, 1197 s
  PASS  sdc          21 of 21 items passed, 1198 s
  PASS  rtl          7 of 7 items passed, 1208 s
  PASS  coverage     3 of 3 items passed, 1330 s
  PASS  gatesim      24 of 24 items passed, 1462 s
  PASS  macros       19 of 19 items passed, 1463 s
  PASS  routing      5 of 5 items passed, 1596 s
  PASS  ir           2 of 2 items passed, 1733 s
  PASS  mutants      2 of 2 items passed, 2602 s
  PASS  drc          3 of 3 items passed, 2965 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       1 of 1 items passed, 142 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_shot_cycles=256 bench_columns=32 synth_cells=28679 die_area_um2=72076 core_area_um2=70851 cell_area_um2=6767.9 wire_length_um=4.0257e+05 power_mw=114.39 period_ns=0.7407 setup_slack_ns=0.065339 hold_slack_ns=0.002617 timed_endpoints=26170 exceptions=26 excepted_endpoints=424 max_delays_ns=15.741 shot_rate_product=8192
  SIGNOFF PASS dss: 30 passed; not applicable: frozen, antenna, rebuilt, record

The static drop at the top was 1.56% on VDD (at the lanes) and 1.65% on VSS
(at the factor store) in an earlier whole run, over the top's 1.5% share, with
M7 straps at a 5.376 um pitch and M8 straps at 21.6 um. Both pitches were
halved, and the drop is now 0.70% on VDD and 0.86% on VSS::

  drop/VDD: 0.70386 % (at most 1.5), 4.93 mV at clkbuf_sram_21 (216.162, 188.19)
  drop/VSS: 0.85843 % (at most 1.5), 6.01 mV at clkbuf_5_1__f_clk_core (245.106, 174.96)

Lane
----

::

  signoff 1.6d: dss_lane (block, asap7); logs in build/signoff/dss_lane
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  grid         7 of 7 items passed, 17 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    7 of 7 items passed, 49 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 91 s
  PASS  crossings    2 of 2 items passed, 115 s
  PASS  lvs          7 of 7 items passed, 126 s
  PASS  parasitics   3 of 3 items passed, 155 s
  PASS  electrical   13 of 13 items passed, 155 s
  PASS  slack        36 of 36 items passed, 155 s
  PASS  corners      11 of 11 items passed, 155 s
  PASS  macros       7 of 7 items passed, 382 s
  PASS  exceptions   3 of 3 items passed, 638 s
  PASS  constrained  19 of 19 items passed, 639 s
  PASS  clocks       16 of 16 items passed, 639 s
  PASS  sdc          21 of 21 items passed, 640 s
  PASS  rtl          7 of 7 items passed, 675 s
  PASS  power        4 of 4 items passed, 717 s
  PASS  coverage     3 of 3 items passed, 744 s
  PASS  routing      5 of 5 items passed, 766 s
  PASS  bench        16 of 16 items passed, 788 s
  PASS  ir           2 of 2 items passed, 800 s
  PASS  gatesim      24 of 24 items passed, 954 s
  PASS  drc          3 of 3 items passed, 1006 s
  PASS  mutants      2 of 2 items passed, 1026 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_shot_cycles=256 bench_columns=32 synth_cells=13722 die_area_um2=5503.1 core_area_um2=5186.3 cell_area_um2=2254.1 wire_length_um=79712 power_mw=15.186 period_ns=0.7407 setup_slack_ns=0.014558 hold_slack_ns=0.001139 timed_endpoints=9824 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS dss_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Lane
   * - setup slack, ``func``, slow corner
     - +65.3 ps
     - +14.6 ps
   * - hold slack, ``func``, fast corner
     - +2.6 ps
     - +1.1 ps
   * - setup slack, ``scan``, slow corner
     - +4,439.3 ps
     - +4,560.0 ps
   * - static IR drop, worse rail
     - 0.86% (VSS)
     - 0.52% (VSS)
   * - placed cells, without taps and fill
     - 53,129 (each lane one block)
     - 15,976
   * - utilization of the core
     - 52.8%
     - 65.8%
   * - power at the workload
     - 114.4 mW
     - 15.2 mW
   * - line and branch coverage
     - 100% / 99.4%
     - 100% / 100%
   * - mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - router and deck violations
     - 0 / 0
     - 0 / 0

The deck runs on a sample of windows, as the command chooses them (145 of
the top's 722 and 36 of the lane's 63). A second draw, ``signoff run
signoff/NAME.toml --only drc --seed 2``, also passed at both levels, so 290
of the top's windows have been checked. Power and the drop through the
SRAMs rest on the specification's SRAM figures, and timing through them on
their typical-only views, so those figures are estimates.

Release 1.1 record
------------------

With the flow of release 1.1 (Release 1.1 recovery), ``make signoff
RECORD=1`` ran the sign-off command with ``--record`` at the lane and then at
the top in the working checkout, on layouts whose final DEFs equal those of
run E14 (top) and of release 1.0 (lane) byte for byte. Both levels ended in
SIGNOFF PASS, the lock compared, and the top's four goals (shot rate, die area,
cell area at most 6,090 um2, power at most 113.1 mW) passed. The record in
``runs/signoff.csv`` was renewed from it. The lane's 14 figures are unchanged.
The top's figures that moved, and why:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Why it moved
   * - ``cell_area_um2``
     - 6,767.92
     - 5,129.42
     - the placement keeps no timing-driven repair and the router's noise
       cures are off: 1,419 repair cells where there were 21,488
   * - ``power_mw``
     - 114.392
     - 113.046
     - the top's own cells draw 11.30 mW (12.65); the repair buffers' share
       fell by 2.94 mW, and the drivers that now charge their own wires draw
       1.4 mW more (Power by kind in Release 1.1 recovery)
   * - ``setup_slack_ns``
     - 0.065339
     - 0.07586
     - the worst path is now the one out of lockup latch ``scan_lockup_1``
       into ``u_reset_pipe.lane_rst_n[0]``; the latches stand beside the
       flop that launches into them, so the half-cycle path into each latch
       no longer binds
   * - ``hold_slack_ns``
     - 0.002617
     - 0.005775
     - hold repair now also covers scan mode's port hold, and the worst end is
       ``u_factor_fetch.fac_valid[3]`` at the fast corner
   * - ``wire_length_um``
     - 402,573
     - 385,356
     - fewer repair buffers, whose connections went to and from the nets'
       paths

The static drop at the top rose from 0.86% to 1.00% (VSS, at most 1.5%), and
the mutants, coverage and RTL checks gave release 1.0's figures, since the RTL
and the testbench are those of release 1.0.

Release 1.2 record
------------------

For release 1.2, ``make signoff-lane RECORD=1``, ``make signoff-top RECORD=1``
and ``make signoff-eco RECORD=1`` ran the sign-off command with ``--record``
at the lane, at release 1.1's top and on the ECO (Release 1.2 ECO), one after
another in the working checkout. All three ended in SIGNOFF PASS. The lane's
14 and the base top's 16 figures came out equal to release 1.1's, since both
layouts are release 1.1's byte for byte, so their rows of ``runs/signoff.csv``
did not change. The ECO's 16 figures are new rows under ``dss_per_lane``.
Against the base top they moved as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Release 1.2 ECO
     - Why it moved
   * - ``cell_area_um2``
     - 5,129.42
     - 5,148.99
     - 195 cone cells and 24 registers added, 53 cells of the old cones
       removed
   * - ``power_mw``
     - 113.046
     - 113.074
     - the new registers (0.017 mW) and their clock (0.010 mW)
   * - ``setup_slack_ns``
     - 0.07586
     - 0.074237
     - the worst path, out of lockup latch ``scan_lockup_1`` into
       ``u_reset_pipe.lane_rst_n[0]``, is unchanged, and the ``clk_half``
       edge at the latch comes 1.7 ps later: the ``clk_core`` tree, which
       also drives the half-rate clock gate, has eight new sinks
   * - ``synth_cells``
     - 28,679
     - 28,772
     - the resynthesized patched RTL
   * - ``timed_endpoints``
     - 26,170
     - 26,266
     - the new registers' data, scan and enable inputs
   * - ``excepted_endpoints``
     - 424
     - 456
     - the exceptions on the crossing from the held registers, which name
       them by pattern, take in the eight new bits
   * - ``wire_length_um``
     - 385,356
     - 388,287
     - the 462 rerouted nets

Hold (+5.8 ps at the fast corner, ``u_factor_fetch.fac_valid[3]``) and the
die, core, period, port delay and throughput figures are unchanged. The
mutants (26 of 30, 17 of 20 in control) and coverage (100% of lines, 99.7%
of branches) of the patched RTL with the patched testbench meet release 1.1's
bars with the same survivors.

Release 2.4 record
------------------

For release 2.4, ``make signoff RECORD=1`` ran in the working checkout with the
RTL of commit fd64a56, the testbench of ccb8750 and release 2.3's flow: the
lane built again from unchanged sources and the top placed and routed again.
Both levels ended in SIGNOFF PASS, the top with its four goals, and all 28
steps passed, the held-pass sweep and timing with coupling included.

.. code-block:: text

   SIGNOFF PASS dss_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dss: 30 passed; not applicable: frozen, antenna, rebuilt, record
   28 passed, 0 failed

Every lane figure equals release 2.3's record. The top's moved as follows;
the die, core, period, bench, exceptions, endpoints and throughput figures are
equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
     - Why it moved
   * - top ``power_mw``
     - 113.105
     - 112.897
     - a new placement and route; the top's IR drop 0.81% on VDD and 0.77%
       on VSS
   * - top ``cell_area_um2``, ``synth_cells``
     - 5,417.7, 29,026
     - 5,404.9, 28,995
     - a new synthesis and placement; the wait adds one term to the
       sequencer's readiness
   * - top ``setup_slack_ns``, ``hold_slack_ns``
     - 0.061417, 0.009658
     - 0.060731, 0.010341
     - a new placement and route
   * - top ``wire_length_um``
     - 395,388
     - 397,550
     - a new placement and route

Release 2.3 record
------------------

For release 2.3, ``make signoff-lane RECORD=1`` and ``make signoff-top
RECORD=1`` ran one after the other in the working checkout on the T10 layouts
(Release 2.3), with the RTL of commit 4548bf0, the testbench of 611ba62 and
the flow of 80f72e6. Both ended in SIGNOFF PASS, the top with its four goals.

.. code-block:: text

   SIGNOFF PASS dss_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dss: 30 passed; not applicable: frozen, antenna, rebuilt, record

Against release 2.2's record the figures moved as follows; the die, core,
period, bench, exceptions and throughput figures are equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
     - Why it moved
   * - top ``power_mw``
     - 113.318
     - 113.105
     - a new placement and route; the top's IR drop 0.85% on VDD and 0.76%
       on VSS (1.18% on VSS before)
   * - top ``cell_area_um2``, ``synth_cells``
     - 5,389.1, 28,799
     - 5,417.7, 29,026
     - the read sequencer's hold and readiness wait, the SRAM input
       repeaters and the setup finishing of the coupled repair
   * - top ``setup_slack_ns``, ``hold_slack_ns``
     - 0.081076, 0.004978
     - 0.061417, 0.009658
     - a new placement and route, three coupled repair rounds
   * - top ``timed_endpoints``, ``wire_length_um``
     - 26,294, 401,016
     - 26,410, 395,388
     - the sequencer's new registers; a new placement and route
   * - lane ``cell_area_um2``, ``power_mw``
     - 2,244.46, 15.2774
     - 2,236.81, 15.153
     - a new placement and route with repeaters at SRAM pins
   * - lane ``setup_slack_ns``, ``hold_slack_ns``
     - 0.034506, 0.001594
     - 0.02004, 0.002963
     - a new placement and route; the output ports' buffers sized on the
       check's setup readings
   * - lane ``wire_length_um``
     - 80,384.3
     - 79,933
     - a new placement and route

Release 2.2 record
------------------

For release 2.2, ``make signoff-lane RECORD=1`` and ``make signoff-top
RECORD=1`` ran one after the other in the working checkout on the new base of
both levels (Release 2.2 base), on the layouts of commit d81b9c0, which
holds the record. Both
ended in SIGNOFF PASS, the top with its four goals. The lane was signed again
after its GDS had been written anew with equal geometry, since the top's
``levels`` check takes a lane's power only from a lane run on the same GDS.

.. code-block:: text

   SIGNOFF PASS dss_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dss: 30 passed; not applicable: frozen, antenna, rebuilt, record

The first whole run of the top, on run 5 of Release 2.2 base, failed only its
power goal (113.47 mW against 113.4). Against release 2.0's record the
figures moved as follows; the die, core, period, bench, exceptions and
throughput figures are equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.2
     - Why it moved
   * - top ``power_mw``
     - 113.201
     - 113.318
     - each lane 15.277 mW against 15.161, from the lane's new synthesis;
       the top's own cells 11.208 mW against 11.555, with delay cells in the
       coupled repair's hold round
   * - top ``cell_area_um2``
     - 5,375.75
     - 5,389.1
     - a new placement and route, the reset tree's repeaters by every load
       and the longer held runs into the reset pins
   * - top ``setup_slack_ns``, ``hold_slack_ns``
     - 0.070113, 0.011317
     - 0.081076, 0.004978
     - a new placement and route
   * - top ``synth_cells``, ``timed_endpoints``
     - 28,758, 26,266
     - 28,799, 26,294
     - ``RING_CUTS``'s count and ``frames_released``
   * - top ``wire_length_um``
     - 400,821
     - 401,016
     - a new placement and route
   * - lane ``cell_area_um2``, ``power_mw``
     - 2,241.56, 15.1613
     - 2,244.46, 15.2774
     - the lane's new synthesis: 13,668 cells against 13,722, with 301 more
       combinational cells after the repairs (0.057 mW more) and 0.043 mW
       more in the same count of 1,088 hold cells
   * - lane ``setup_slack_ns``, ``hold_slack_ns``
     - 0.02651, 0.000809
     - 0.034506, 0.001594
     - a new placement and route
   * - lane ``wire_length_um``
     - 79,610.9
     - 80,384.3
     - a new placement and route

Release 2.1 record
------------------

For release 2.1, ``signoff run --record`` ran on the two ECO configurations
(``dss_lane_eco``, ``dss_eco``), one after the other in the working checkout,
on the ECO layouts of commit b866ee6. Both ended in SIGNOFF PASS with their
goals: 0 cells added, removed, resized or moved, 3 and 96 nets rerouted
against bounds of 6 and 192, setup at least +20 ps, hold met, and at the top
cell area and power within release 2.0's goals. The first whole run of the
top, before the patch's spare buffers, failed only ``electrical``, on 19
pins over the slew limit (Release 2.1 ECO); its ``levels`` item also failed
while the lane's ECO configuration had no passing run.

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 83 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dss_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS dss_eco: 31 passed; not applicable: antenna, rebuilt, record

Against release 2.0's record the figures moved as follows; every other
figure is equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Why it moved
   * - top ``setup_slack_ns``
     - 0.070113
     - 0.069655
     - 0.5 ps on the worst path, from the parasitics of the changed nets'
       new wiring; the path was not traced further
   * - top ``hold_slack_ns``
     - 0.011317
     - 0.011303
     - as for setup
   * - top ``power_mw``
     - 113.201
     - 113.21
     - the patch's 55 spares and its wires in the ring domain, and the spare
       buffer on the SRAM address branch
   * - top ``wire_length_um``
     - 400,821
     - 404,122
     - the 96 changed nets, routed again whole on M2 to M5
   * - lane ``wire_length_um``
     - 79,610.9
     - 79,628.9
     - the 3 changed nets
   * - lane ``hold_slack_ns``
     - 0.000809
     - 0.000808
     - the parasitics of the rerouted tie net


Release 2.0 record
------------------

For release 2.0, ``make signoff-lane RECORD=1`` and ``make signoff-top
RECORD=1`` ran the sign-off command with ``--record`` at the new base of both
levels, one after the other in the working checkout, on the build of commit
d498e8f. Both ended in SIGNOFF PASS, the top with its goals (cell area
5,375.7 um2 against 6,090, power 113.2 mW against 113.4, die area and shot
rate). Two earlier runs of the top on this release's builds had failed. On
the build of commit 5a503d4 ``ir`` read 1.625% on VSS under the clock root
region, which two more M5 pairs in its channel brought to 1.16% (commit
487fcc0, Layers and power grid, in the plan). On the build of commit 487fcc0
``gatesim`` failed: from one of the three random starts, lane 2's slot store
read and wrote word 0 on one edge at 2.0 ns, before the reset pipe's three
unreset stages had brought the reset to the lane, and the register file model
stopped the run. The model now judges collisions from each port's 16th clock
edge on (commit 2937e00, ``make regfile-collision``), and gatesim passes 24 of
24.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 645 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dss: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS dss_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop reads 0.89% on VDD and 1.16% on VSS at the top. Against
releases 1.1 and 1.2, whose lane and base top are the same, the figures moved
as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 and 1.2
     - Release 2.0
     - Why it moved
   * - top ``cell_area_um2``
     - 5,129.42
     - 5,375.75
     - 800 spare cells (105 um2), 1,315 feed repeaters, the held nets'
       moved buffers, and the coupled repair's hold and setup cells
   * - top ``power_mw``
     - 113.046
     - 113.201
     - the feed repeaters (0.372 mW) and more hold cells at the top
       (2,863 at 0.504 mW), less in each lane (15.161 against 15.186 mW);
       the top's own cells draw 11.555 mW against 11.33 mW plus the
       repeaters' 0.372 mW
   * - top ``setup_slack_ns``
     - 0.07586
     - 0.070113
     - a new placement and route
   * - top ``hold_slack_ns``
     - 0.005775
     - 0.011317
     - a new placement and route, with the coupled repair's hold round at
       the fast corner without coupling
   * - top ``synth_cells``
     - 28,679
     - 28,758
     - release 1.2's RTL change, now in the RTL
   * - top ``timed_endpoints``, ``excepted_endpoints``
     - 26,170 and 424
     - 26,266 and 456
     - the same change's registers, as in release 1.2's ECO
   * - top ``wire_length_um``
     - 385,356
     - 400,821
     - feed repeaters, held runs and spares
   * - lane ``cell_area_um2``
     - 2,254.05
     - 2,241.56
     - 64 spare cells (8.4 um2), and delay cells for hold in place of
       stacked buffers (1,088 hold cells against 1,446)
   * - lane ``power_mw``
     - 15.1864
     - 15.1613
     - the delay cells (hold 0.167 against 0.229 mW)
   * - lane ``setup_slack_ns``
     - 0.014558
     - 0.02651
     - a new placement and route, with the coupled repair's setup round
       at the slow corner with couplings doubled
   * - lane ``hold_slack_ns``
     - 0.001139
     - 0.000809
     - a new placement and route
   * - lane ``wire_length_um``
     - 79,711.9
     - 79,610.9
     - a new placement and route

The die, core, period, bench and throughput figures are unchanged.
