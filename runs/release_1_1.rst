Clean rebuild and release 1.1
=============================

Release 1.1 is commit 0e8f782. A fresh clone of that commit, placed beside the
working checkout so that the sign-off command compares the lock, with
``build/`` linked to an empty folder under ``/var/cache``, ran ``make signoff
RELEASE=1`` at the default 8 threads. The run rebuilt both levels from their
sources to GDS with the route eco, wrote the hand-off views and results, ran
``signoff run signoff/NAME.toml --release`` at the lane and then at the top,
ran every own script, and ended with the figures by stage and the power by
kind. Each of the 13 steps passed, and both levels end in SIGNOFF PASS with
the release bars: the lock compared, the die area goals and, at the top, the
cell area and power goals of release 1.1 included. The whole run took 69
minutes.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``all``: both levels to GDS and the lane's abstract
     - passed
     - 325
   * - ``pictures``
     - passed
     - 13
   * - ``handoff``: views, clock report at both corners, divider simulations, file list
     - passed, every bound met at both corners, DIVIDER PASS on the RTL and the routed
       netlists, 26 files listed
     - 406
   * - ``handoff-faults``
     - passed, 8 of 8 broken copies refused
     - 1
   * - ``signoff-lane``, release
     - SIGNOFF PASS
     - 739
   * - ``signoff-top``, release
     - SIGNOFF PASS
     - 2,644
   * - ``scan-sim``, beside the top's sign-off
     - passed, 36 chains, the longest 1,743 flops
     - 164
   * - ``scan-sim-faults``
     - passed
     - 308
   * - ``flat-timing``
     - passed, no negative slack in either mode at either corner: setup +63.9 ps (slow),
       hold +6.4 ps (fast)
     - 644
   * - ``reset-sim-netlist``
     - passed
     - 1
   * - ``check-floorplan``, ``check-floorplan-final``
     - passed
     - 32, 35
   * - ``check-floorplan-faults``
     - passed
     - 87
   * - ``check-constraints``
     - passed
     - 70
   * - ``cell-growth``
     - passed (Top cell growth, release 1.1)
     - 1
   * - ``reset-sim``, ``reset-sim-fault``
     - passed
     - 1, 0
   * - ``stage-figures``, ``power-breakdown``
     - passed (Release 1.1 recovery)
     - 10, 2

Both final DEFs are equal byte for byte to those of the whole sign-off run
with the record in the working checkout (Release 1.1 record in Whole
sign-off), and the top's to that of run E14 (Release 1.1 recovery). The
lane's is release 1.0's. The pictures that ``make pictures`` wrote equal the
committed ones, so the clone had no local changes. The sign-off's record
check found every main figure within its bounds of ``runs/signoff.csv`` at
both levels.

Verdicts
--------

The lane::

  signoff 1.6d: dss_lane (block, asap7); logs in /var/cache/dss/release11/build/signoff/dss_lane
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 13 s
  PASS  grid         7 of 7 items passed, 18 s
  PASS  macros       7 of 7 items passed, 21 s
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 102 s
  PASS  parasitics   3 of 3 items passed, 110 s
  PASS  electrical   13 of 13 items passed, 111 s
  PASS  corners      11 of 11 items passed, 111 s
  PASS  slack        36 of 36 items passed, 112 s
  PASS  crossings    2 of 2 items passed, 129 s
  PASS  lvs          7 of 7 items passed, 135 s
  PASS  routing      5 of 5 items passed, 150 s
  PASS  exceptions   3 of 3 items passed, 362 s
  PASS  constrained  19 of 19 items passed, 362 s
  PASS  clocks       16 of 16 items passed, 362 s
  PASS  sdc          21 of 21 items passed, 363 s
  PASS  coverage     3 of 3 items passed, 568 s
  PASS  bench        16 of 16 items passed, 586 s
  PASS  rtl          7 of 7 items passed, 626 s
  PASS  power        4 of 4 items passed, 662 s
  PASS  gatesim      24 of 24 items passed, 683 s
  PASS  ir           2 of 2 items passed, 700 s
  PASS  drc          3 of 3 items passed, 720 s
  PASS  mutants      2 of 2 items passed, 734 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dss_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

  signoff 1.6d: dss (block, asap7); logs in /var/cache/dss/release11/build/signoff/dss
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 56 s
  PASS  size         2 of 2 items passed, 58 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  design       14 of 14 items passed, 98 s
  PASS  parasitics   3 of 3 items passed, 259 s
  PASS  grid         7 of 7 items passed, 261 s
  PASS  electrical   13 of 13 items passed, 269 s
  PASS  slack        45 of 45 items passed, 272 s
  PASS  corners      11 of 11 items passed, 276 s
  PASS  crossings    9 of 9 items passed, 279 s
  PASS  equiv        6 of 6 items passed, 496 s
  PASS  bench        16 of 16 items passed, 497 s
  PASS  lvs          7 of 7 items passed, 624 s
  PASS  exceptions   3 of 3 items passed, 747 s
  PASS  clocks       16 of 16 items passed, 748 s
  PASS  constrained  19 of 19 items passed, 748 s
  PASS  sdc          21 of 21 items passed, 750 s
  PASS  coverage     3 of 3 items passed, 847 s
  PASS  rtl          7 of 7 items passed, 943 s
  PASS  macros       19 of 19 items passed, 1022 s
  PASS  power        4 of 4 items passed, 1038 s
  PASS  routing      5 of 5 items passed, 1196 s
  PASS  gatesim      24 of 24 items passed, 1236 s
  PASS  ir           2 of 2 items passed, 1660 s
  PASS  mutants      2 of 2 items passed, 2432 s
  PASS  drc          3 of 3 items passed, 2488 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 148 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dss: 31 passed; not applicable: frozen, antenna, rebuilt

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Aim
     - Release 1.1
     - Release 1.0
   * - top ``cell_area_um2``
     - at most 6,090 (goal)
     - 5,129.4
     - 6,767.9
   * - top ``power_mw`` at the workload
     - at most 113.1 (goal)
     - 113.05
     - 114.39
   * - the top's own cells
     - 1.26 mW less than 12.65
     - 11.30 mW (1.35 less)
     - 12.65 mW
   * - lanes and SRAMs
     - unchanged or lower
     - lanes 15.19 mW each, unchanged; SRAMs 41.31 mW against 41.19, the
       0.12 mW being the top's wires at the SRAM outputs, which sign-off
       counts with them (the SRAMs' specified 41.0 mW is unchanged)
     - 15.19, 41.19 mW
   * - setup, slow corner
     - top at least +20 ps, lane at least +14.6 ps
     - top +75.9 ps, lane +14.6 ps
     - +65.3, +14.6 ps
   * - hold, both corners
     - met
     - top +5.8 ps, lane +1.1 ps (fast)
     - +2.6, +1.1 ps
   * - SLVT share
     - at most 32% of cells
     - top 0.2%, lane 4.0%
     - 1.1%, 4.0%
   * - outline
     - as frozen
     - 72,076 and 5,503.1 um2
     - the same

The power of the top's own cells by kind, beside release 1.0's, is in
Release 1.1 recovery (Power by kind), from this run's listing (``make
power-breakdown``; its figures equal those of the record run). The cells that
the flow added, by kind, are in Top cell growth, release 1.1 (``make
cell-growth`` and ``make stage-figures`` of this run give the same counts).

The RTL check and the equivalence check
---------------------------------------

The sign-off command's ``rtl`` check compares each level's synthesized
netlist with its RTL. As in release 1.0, synthesis being unchanged, it proves
every output, every macro input and every register's clock, edge, reset and
set, but not every register's next state: 468 of the top's 19,283 compare
points (``u_density_path.u_factor_unit.denominators``) and 714 of the lane's
7,436 (``u_dose.dose_value``) rest on 20,000 random cycles in 64 runs, which
found no difference. These are not a full proof.

The project's own equivalence check (``make equiv``, in CI and in ``make
ci-flow``) proves each routed netlist equal to the RTL with eqcheck, whose
certificate a Lean checker accepts. It compares every output (276 at the top,
69 in the lane) and every macro input (2,688 and 584) with registers free
rather than paired one to one, the RTL starting in whichever state serves,
``scan_en`` held at 0, the lanes as boxes at the top, and glitches on clocks
and resets not looked for. For the registers above it therefore proves what
they do at the block's pins and the SRAMs' inputs, but not each register's
next state by itself. The weakness is listed in the plan (Known weaknesses)
and in the integration notes.
