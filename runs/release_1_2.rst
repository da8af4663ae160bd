Clean rebuild and release 1.2
=============================

Release 1.2 is commit 0ed8e89. A fresh clone of that commit, placed beside the
working checkout so that the sign-off command compares the lock, with
``build/`` linked to an empty folder under ``/var/cache``, ran ``make signoff
RELEASE=1`` at the default 8 threads. The run rebuilt both levels of release
1.1 from their sources to GDS, made release 1.2's ECO on the top (Release 1.2
ECO), wrote both releases' hand-off views and results, ran ``signoff run
signoff/NAME.toml --release`` at the lane, at release 1.1's top and on the ECO,
ran every own script on both tops, and ended with the figures by stage and
the power by kind. Each of the 20 steps passed, and all three configurations
end in SIGNOFF PASS with the release bars: the lock compared (the locked
files and pending list for all three, and the locked limits by name for the
lane and the top, which the ECO's configuration includes), the die area
goals, release 1.1's cell area and power goals at the top, and the ECO's eight
goals included. The whole run took 132 minutes.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``all``: both levels to GDS and the lane's abstract
     - passed
     - 343
   * - ``pictures``, ``pictures-eco``
     - passed
     - 11, 9
   * - ``eco``: patched copies, synthesis, cone plan, edit, placement,
       routing, finishing and abstract
     - passed, 195 cone cells planned, 219 cells added, 53 removed, 377 nets
       routed again with no router violation
     - 169
   * - ``handoff``: release 1.1's views, clock report, divider simulations
     - passed, every bound met at both corners, DIVIDER PASS, 26 files listed
     - 408
   * - ``handoff-eco``: release 1.2's views from the ECO database, its clock
       report and divider simulations
     - passed, every bound met at both corners, DIVIDER PASS, 26 files listed
     - 468
   * - ``handoff-faults``
     - passed
     - 2
   * - ``signoff-lane``, release
     - SIGNOFF PASS
     - 897
   * - ``signoff-top``, release (release 1.1's top)
     - SIGNOFF PASS
     - 2,913
   * - ``netlist-checks``, beside the top's sign-off: scan shift, scan
       faults, chain order, flat timing, reset, floorplan (placed and final)
       and its faults, constraints, cell growth
     - 10 passed; 36 chains, the longest 1,743 flops; flat timing +63.9 ps
       setup (slow), +6.4 ps hold (fast)
     - 1,540 in all
   * - ``signoff-eco``, release (``signoff/dss_per_lane.toml``)
     - SIGNOFF PASS
     - 2,571
   * - ``eco-checks``, beside the ECO's sign-off: scan shift and its faults,
       chain order, clock report, flat timing, reset and divider simulations,
       floorplan, constraints, on the ECO database
     - 9 passed; 36 chains, the longest 1,750 flops; every clock bound met
       at both corners; flat timing with no negative slack; RESET PASS;
       DIVIDER PASS; SLVT 0.2%; constraints 48 passed
     - 1,580 in all
   * - ``equiv-eco``
     - passed: the ECO netlist equals the patched RTL at every output and
       macro input
     - 18
   * - ``eco-faults``
     - passed, 4 of 4 planted faults caught
     - 81
   * - ``reset-sim``, ``reset-sim-fault``
     - passed
     - 0, 0
   * - ``stage-figures``, ``power-breakdown``
     - passed
     - 9, 3

The ECO
-------

The ECO's sign-off in this run gave the frozen table's figures of the record
run (Release 1.2 ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 219
     - at most 390
   * - ``cells_removed``
     - 53
     - each under ``except``
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 462
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Release 1.2 ECO
   * - setup slack, slow corner
     - +75.9 ps
     - +74.2 ps
   * - hold slack, fast corner
     - +5.8 ps
     - +5.8 ps
   * - cell area
     - 5,129.4 um2
     - 5,149 um2
   * - power at the workload
     - 113.05 mW
     - 113.07 mW
   * - static drop, worst rail
     - 1.00%
     - 1.02%
   * - flat timing, setup (slow) and hold (fast)
     - +63.9 ps, +6.4 ps
     - +63.9 ps, +6.4 ps
   * - longest scan chain
     - 1,743
     - 1,750
   * - SLVT share
     - 0.2%
     - 0.2%

All final DEFs are equal byte for byte to those of the working checkout's
record runs (Release 1.2 record in Whole sign-off): the lane's and release
1.1's top to release 1.1's, and the ECO's to the record run's. The pictures
that the run drew equal the committed ones, so the clone had no local
changes. The record check compared each configuration's figures with
``runs/signoff.csv`` and passed.

Not checked here: the deck ran on 145 of each top's 722 windows, as in
release 1.1, and the ECO's coupling was not measured again, since the ECO
rerouted only 462 of the top's nets.
