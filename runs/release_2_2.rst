Clean rebuild and release 2.2
=============================

Commit 5987ebe was cloned beside the working checkout, ``build/`` was linked to
an empty folder under ``/var/cache``, and ``make signoff RELEASE=1`` ran at the
default 8 threads. It built both levels from the RTL to GDS, wrote the
hand-off, ran the sign-off command with the release bars at both levels, and
then the project's own scripts on the routed layouts.

Both levels end in SIGNOFF PASS under ``--release``, with the lock, the goals
and the record compared (16 of 16 figures at the lane, 18 of 18 at the top).
Both final DEFs are byte for byte those of the working checkout's record runs,
and the pictures equal the committed ones.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dss_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dss: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - ``all``: both levels to GDS and the lane's abstract
     - passed
     - 320
   * - ``pictures``
     - passed; the pictures equal the committed ones
     - 6
   * - ``handoff``, ``handoff-faults``
     - passed; the clock report with every bound met at both corners, the
       divider simulations passed
     - 183, 1
   * - ``signoff-lane``, release
     - SIGNOFF PASS, 29 passed
     - 410
   * - ``signoff-top``, release
     - SIGNOFF PASS, 31 passed
     - 1,346
   * - ``netlist-checks``, beside the top's sign-off: scan shift and its
       faults, chain order and its faults, flat timing, reset simulation on
       the netlists, floorplan on the placed and final layouts and its
       faults, constraints, cell growth, spares and their faults
     - 13 passed
     - 894 in all
   * - ``equiv``
     - passed at both levels
     - 29
   * - ``coupling-check``, ``coupling-faults``, ``held-nets-faults``
     - passed
     - 4, 4, 65
   * - ``coupled-timing``
     - failed, as in the working checkout (``signoff/pending``): hold with
       no coupling -3.3 ps on ``tile_data[10]`` at the top's views and
       -2.9 ps on the lane's ``rst_n``, setup with couplings doubled -0.4 ps
       at the top on the views and flat; flat hold +2.9 ps
     - 1,290
   * - ``reset-sim``, ``reset-sim-fault``
     - passed
     - 1, 0
   * - ``factor-bank-check``, ``factor-bank-fault``
     - passed; 0 overlaps in four runs, and the early release caught
     - 67, 69
   * - ``stage-figures``, ``stage-figures-faults``
     - passed; no repair buffer on the top's ``scan_en`` tree at any stage
     - 7, 6
   * - ``power-breakdown``, ``power-breakdown-fault``
     - passed; the top's own cells 11.208 mW against 11.676 mW
     - 1, 0
   * - ``regfile-collision``
     - passed
     - 0

Of the 23 steps 22 passed. The whole run took 66 minutes.
