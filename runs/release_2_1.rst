Clean rebuild and release 2.1
=============================

Commit 2eb1114 was cloned beside the working checkout, ``build/`` was linked to
an empty folder under ``/var/cache``, and ``make signoff RELEASE=1`` ran at the
default 8 threads. It rebuilt release 2.0's base of both levels from the RTL,
checked both final DEFs against ``eco/base_digests.txt``, built both ECOs and
the hand-off, and ran the sign-off command with the release bars on both ECO
configurations, then the project's own scripts on the ECO layouts.

Both ECO configurations end in SIGNOFF PASS under ``--release``, with the lock,
the frozen tables, the goals and the record compared (16 of 16 figures at the
lane, 18 of 18 at the top):

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 94 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dss_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 264 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dss_eco: 32 passed; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``eco-base``: both base levels to GDS and the digest check
     - passed; both final DEFs equal release 2.0's digests
     - 491
   * - ``eco-lane-abstract``, ``eco-top-abstract``: both ECOs and views
     - passed; the lane's LEF equals release 2.0's
     - 51, 75
   * - ``eco-base-unchanged``, ``synth-eco``, ``pictures-eco``
     - passed
     - 0, 7, 12
   * - ``handoff-eco``, ``handoff-eco-faults``
     - passed; 34 files listed, the clock report with every bound met at both
       corners and the divider simulations passed
     - 427, 2
   * - ``signoff-lane-eco``, release
     - SIGNOFF PASS, 30 passed
     - 718
   * - ``signoff-top-eco``, release
     - SIGNOFF PASS, 32 passed
     - 2,600
   * - ``eco-netlist-checks``, beside the top's sign-off: scan shift and its
       faults, chain order and its faults, clock report, flat timing, the
       used-flop clock fault, reset and divider simulations on the ECO
       netlists, floorplan, constraints, spares and their faults
     - 13 passed
     - 2,304 in all
   * - ``equiv-eco-lane``, ``equiv-eco-top``, ``eco-faults``
     - passed
     - 37, 46, 77
   * - ``eco-coupling-check``, ``coupling-faults``
     - passed at both levels
     - 10, 6

The release run's last steps (timing with coupling, the lane's ECO timing,
the figures by stage, power by kind and the register file collision case)
had not ended when the session that ran it stopped, so they were run again in
the same clean clone on its build, at 4 threads, with
``scripts/ci_steps.sh``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``eco-coupled-timing``
     - failed, as in the working checkout: flat setup at the slow corner with
       couplings doubled -3.4 ps on ``tile_data[101]`` (3 endpoints under 0);
       the lane, the top on the lanes' views (+5.7 ps setup, +0.9 ps hold) and
       flat hold (+2.4 ps) met (pending)
     - 3,091
   * - ``eco-lane-timing``
     - passed: no negative slack in any reading
     - 106
   * - ``eco-stage-figures``
     - passed: top 36,637 cells, 5,375.75 um2, setup +66.2 ps, hold +7.4 ps
       fast; lane 16,049 cells, 2,241.56 um2 (the lane's -25.7 ps is the scan
       path with ``scan_mode`` free; Release 2.1 ECO record)
     - 8
   * - ``eco-power-breakdown``
     - passed: top own cells 11.564 mW against 11.703 mW
     - 2
   * - ``regfile-collision``
     - passed
     - 0

Against release 2.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - top setup, hold (ps)
     - +70.1, +11.3
     - +69.7, +11.3
   * - lane setup, hold (ps)
     - +26.5, +0.8
     - +26.5, +0.8
   * - top cell area (um2), power (mW)
     - 5,375.7, 113.20
     - 5,375.7, 113.21
   * - cells added, removed, resized, moved
     - 
     - 0 at both levels
   * - nets rerouted
     - 
     - 96 (top), 3 (lane)
   * - coupling screen
     - top fails ``_07294_``
     - passes at both levels
   * - lane scan hold on ``scan_in[2]``, fast, no coupling
     - -1.0 ps
     - met (+14.4 ps)
   * - flat setup with couplings doubled, ``tile_data`` inputs
     - -2.6 ps
     - -3.4 ps (pending)
