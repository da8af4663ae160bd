Clean rebuild and release 1.0
=============================

Release 1.0 is commit 2ec7248. A fresh clone of that commit, with ``build/``
linked to an empty folder under ``/var/cache``, ran ``make signoff RELEASE=1``
at the default 8 threads. The run rebuilt both levels from their sources to
GDS with the route eco, wrote the hand-off views and results, ran
``signoff run signoff/NAME.toml --release`` at the lane and then at the top,
and ran every own script. Each step passed, and both levels end in SIGNOFF
PASS with the release bars, the die area goals included. The whole run took
72 minutes.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``all``: both levels to GDS and the lane's abstract
     - passed
     - 345
   * - ``pictures``
     - passed
     - 13
   * - ``handoff``: views, clock report at both corners, divider simulations, file list
     - passed, every bound met, DIVIDER PASS on the RTL and the routed netlists, 26 files listed
     - 451
   * - ``handoff-faults``
     - passed, 8 of 8 broken copies refused
     - 1
   * - ``signoff-lane``, release
     - SIGNOFF PASS
     - 710
   * - ``signoff-top``, release
     - SIGNOFF PASS
     - 2,800
   * - ``scan-sim``, beside the top's sign-off
     - passed, 36 chains
     - 181
   * - ``scan-sim-faults``
     - passed
     - 324
   * - ``flat-timing``
     - passed, no negative slack in either mode at either corner
     - 720
   * - ``reset-sim-netlist``
     - passed
     - 1
   * - ``check-floorplan``, ``check-floorplan-final``
     - passed
     - 34, 40
   * - ``check-floorplan-faults``
     - passed
     - 116
   * - ``check-constraints``
     - passed, 78 checks
     - 196
   * - ``cell-growth``
     - passed (Top cell growth)
     - 1
   * - ``reset-sim``, ``reset-sim-fault``
     - passed
     - 0

The flow stages took 485 s in all. Both final DEFs are equal byte for byte to
those of the previous build in the working cache, made from the same layout
scripts at 4 threads, and the sign-off's record check found every main figure
equal to its value in ``runs/signoff.csv`` (18 of 18 at the top, 16 of 16 at
the lane), so the file was not renewed.

The hand-off file list (``runs/release_handoff_files.txt``, a copy of the
generated ``build/handoff/FILES.txt``) says that the clone had local changes.
These were the two pictures, which ``make pictures`` had written again with
new date chunks and the same pixels (ImageMagick's compare counted 0
differing pixels). The picture macro has since dropped those chunks, so that
a rebuild gives the committed files.

Verdicts
--------

The lock line is given in brackets in place of its wording, which names the
folder the command looks in.

The lane::

  signoff 1.6d: dss_lane (block, asap7)
  N/A   lock         (no lock folder beside the checkout, so nothing was compared)
  PASS  placement    4 of 4 items passed, 16 s
  PASS  slack        36 of 36 items passed, 96 s
  PASS  lvs          7 of 7 items passed, 109 s
  PASS  routing      5 of 5 items passed, 132 s
  PASS  crossings    2 of 2 items passed, 156 s
  PASS  sdc          21 of 21 items passed, 455 s
  PASS  coverage     3 of 3 items passed, 515 s
  PASS  bench        16 of 16 items passed, 588 s
  PASS  gatesim      24 of 24 items passed, 630 s
  PASS  drc          3 of 3 items passed, 654 s
  PASS  ir           2 of 2 items passed, 672 s
  PASS  mutants      2 of 2 items passed, 689 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dss_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top::

  signoff 1.6d: dss (block, asap7)
  N/A   lock         (no lock folder beside the checkout, so nothing was compared)
  PASS  placement    4 of 4 items passed, 64 s
  PASS  slack        45 of 45 items passed, 345 s
  PASS  crossings    9 of 9 items passed, 356 s
  PASS  lvs          7 of 7 items passed, 679 s
  PASS  bench        16 of 16 items passed, 833 s
  PASS  routing      5 of 5 items passed, 1162 s
  PASS  coverage     3 of 3 items passed, 1167 s
  PASS  sdc          21 of 21 items passed, 1298 s
  PASS  gatesim      24 of 24 items passed, 1416 s
  PASS  macros       19 of 19 items passed, 1529 s
  PASS  ir           2 of 2 items passed, 1715 s
  PASS  mutants      2 of 2 items passed, 2438 s
  PASS  drc          3 of 3 items passed, 2674 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 118 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dss: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Checks not shown passed too (design, size, structure, grid, parasitics,
electrical, corners, equiv, power, clocks, constrained, exceptions, rtl). The
clone has no locked limits beside it, so the lock check had nothing to
compare. ``signoff lock`` in the working checkout, whose limits are those of
the clone, gives LOCK PASS.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Lane
   * - setup slack, ``func``, SS
     - +65.3 ps
     - +14.6 ps
   * - hold slack, FF
     - +2.6 ps
     - +1.1 ps
   * - static drop, VDD / VSS
     - 0.70% / 0.86%
     - 0.42% / 0.52%
   * - die area, against its goal
     - 72,076 um2 (at most 72,077)
     - 5,503.1 um2 (at most 5,504)
   * - synthesized cells
     - 28,679
     - 13,722
   * - cell area
     - 6,767.9 um2
     - 2,254.1 um2
   * - power at the workload, estimate
     - 114.4 mW
     - 15.2 mW
   * - coverage, lines / branches
     - 100% / 99.7%
     - 100% / 100%
   * - mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 30 of 30 / 17 of 20

The drop, power and timing through the SRAMs rest on their typical-only views
and the specification's SRAM power, and are estimates. The deck ran on a
sample of windows (145 of the top's 722 and 36 of the lane's 63). The
mutant survivors are those of Mutant survivors: at the top 4, 7, 16 and 29 of
the first draw and 90, 97 and 107 of the control draw, and in the lane 99,
105 and 109 of the control draw. Flat timing gave setup +57.5 ps at SS and
hold +3.2 ps at FF, and the clock report's figures equal those of Clock report
with lane spines.
