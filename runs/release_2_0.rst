Clean rebuild and release 2.0
=============================

Release 2.0 is commit 11dd505. A fresh clone of that commit, placed beside
the working checkout so that the sign-off command compares the lock, with
``build/`` linked to an empty folder under ``/var/cache``, ran ``make signoff
RELEASE=1`` at the default 8 threads. The run rebuilt both levels from the RTL
to GDS, wrote the hand-off views, the clock report and the divider
simulations, ran ``signoff run signoff/NAME.toml --release`` at the lane and
at the top, ran every own script on both levels, and ended with the coupling
screen, timing with coupling, the figures by stage and the power by kind.
Both levels end in SIGNOFF PASS with the release bars: the lock compared (the
locked files and pending list, and the locked limits by name), the record
compared with ``runs/signoff.csv`` (16 figures at the lane and 18 items at
the top), and the top's four goals met. Of the 21 steps, 19 passed. The two that failed are
the project's own coupling screen and timing with coupling, which
``signoff/pending`` lists with their figures and attempts; the run reports
them as failed and goes on. The whole run took 66 minutes.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``all``: both levels to GDS and the lane's abstract
     - passed
     - 290
   * - ``pictures``
     - passed; the pictures equal the committed ones
     - 8
   * - ``handoff``: views, clock report, divider simulations
     - passed, every clock bound met at both corners, DIVIDER PASS
     - 231
   * - ``handoff-faults``
     - passed
     - 1
   * - ``signoff-lane``, release
     - SIGNOFF PASS, 29 passed
     - 354
   * - ``signoff-top``, release
     - SIGNOFF PASS, 31 passed
     - 1,396
   * - ``netlist-checks``, beside the top's sign-off: scan shift and its
       faults, chain order and its faults, flat timing, reset on the
       netlists, floorplan (placed and final) and its faults, constraints,
       cell growth, spares and their faults
     - 13 passed; 36 chains at the top, the longest 1,746 flops, and 8 in
       the lane; flat timing +53.4 ps setup (slow), +11.8 ps hold (fast);
       SLVT 0.2% at the top and 4.3% in the lane; 800 and 64 spares intact
     - 1,002 in all
   * - ``equiv``
     - passed
     - 37
   * - ``coupling-check``
     - failed: the lane passes, the top fails one SRAM input (pending)
     - 6
   * - ``coupling-faults``
     - passed
     - 5
   * - ``held-nets-faults``
     - passed, 4 of 4 planted faults caught
     - 84
   * - ``coupled-timing``
     - failed: flat setup -2.6 ps on two ``tile_data`` endpoints and the
       lane's scan hold -1.0 ps on ``scan_in[2]``; every other view and mode
       met, the top on the lanes' views at +5.3 ps setup and +0.9 ps hold
       (pending)
     - 1,525
   * - ``reset-sim``, ``reset-sim-fault``
     - passed
     - 0, 0
   * - ``stage-figures``, ``stage-figures-faults``
     - passed; no repair buffer on the planned ``scan_en`` tree at any stage
     - 9, 7
   * - ``power-breakdown``, ``power-breakdown-fault``
     - passed; the top's own cells 11.555 mW within 11.702 mW, and the bound
       fails at 5 mW
     - 1, 1
   * - ``regfile-collision``
     - passed
     - 0

The coupling screen's and timing with coupling's lines were:

.. code-block:: text

   FAIL _07294_: coupling 11.19 fF of 21.09 fF, share 0.531, driver _35796_/Y (AO32x2_ASAP7_75t_L), loads u_tile_buffer.u_ram1.u_macro/addr_in[7]
   COUPLING FAIL dss: sram_inputs 1
   coupled timing: negative slack, lane scan fast hold coupled -1.0 ps; flat func slow setup coupled -2.6 ps

Both final DEFs are equal byte for byte to those of the working checkout's
build on which the record runs were made.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release run)
     - Release 2.0 (release run)
   * - top setup slack, slow corner
     - +74.2 ps
     - +70.1 ps
   * - top hold slack, fast corner
     - +5.8 ps
     - +11.3 ps
   * - lane setup and hold slack
     - +14.6 ps, +1.1 ps
     - +26.5 ps, +0.8 ps
   * - top cell area
     - 5,149 um2
     - 5,375.7 um2
   * - lane cell area
     - 2,254.1 um2
     - 2,241.6 um2
   * - power at the workload
     - 113.07 mW
     - 113.2 mW
   * - lane power
     - 15.19 mW
     - 15.16 mW
   * - static drop, worst rail, top
     - 1.02%
     - 1.16%
   * - flat timing, setup (slow) and hold (fast)
     - +63.9 ps, +6.4 ps
     - +53.4 ps, +11.8 ps
   * - longest scan chain
     - 1,750
     - 1,746
   * - SLVT share, top and lane
     - 0.2%, 4.0%
     - 0.2%, 4.3%
   * - spare cells, top and lane
     - none
     - 800 and 64
   * - coupling screen, top
     - 183 nets over the limits
     - one net over the limits
   * - timing with coupling, worst
     - setup -103.9 ps (top), -23.2 ps (lane); hold -7.8 and -9.8 ps
     - setup -2.6 ps (flat), hold -1.0 ps (lane, scan)

The record check compared both levels' figures with ``runs/signoff.csv``,
written by the working checkout's record runs on the same flow inputs
(Release 2.0 record in Whole sign-off), and passed. The pictures that the run
drew equal the committed ones, so the clone had no local changes.
