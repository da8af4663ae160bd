Release 2.2 base
================

Release 2.2 places and routes both levels again from the RTL (Release 2.2 in
the plan). The RTL takes release 2.1's ``RING_CUTS`` and ``REVISION`` 2 from the
ECO patches, and mends two faults at the ports:

- A lane's readiness counted a stream whose last request had gone out, so the
  top's ``shot_ready`` stayed high one edge after the last word had left the
  output register, and a strobe sampled on the second edge after the last word
  started an idle shot that underran. The lane now registers
  ``!queued && ((active && !last) || found)``.
- Map n waited at its first sample until frame n-2 had finished both passes,
  so the 37 spare ``clk_quarter`` cycles of a frame were spent with
  ``dens_ready`` low and a density stream with gaps inside that budget blanked
  shots. Frame n-2 now releases factor bank n mod 2 when its pass B starts or
  is skipped (``frames_released``).

The testbench's two new phases fail on the RTL before the mends and pass after
them, each on one mend alone:

.. code-block:: text

   double_strobe, before: ERROR ... core edge 7308: shot_ready high on the edge on which
                          slot_valid fell after shot 1, with no shot to follow
   backpressure, before:  ERROR ... 12 of 40 shots matched the model / 28 shots streamed blanked
   both, after:           BENCH PASS

The factor bank check (``make factor-bank-check``) binds a checker into the
density path that fails on a factor read of a bank that a map is still
writing. On the mended RTL the workload, underrun, back-pressure and
strobe256 runs read 640 to 2,240 factor words each with no overlap. A copy of
the RTL that releases the bank when pass A starts fails it
(``make factor-bank-fault``). Traced on every map of eight runs, the first
factor write of map n came 138 core cycles or more after frame n-2's last
read, against the 136 that the bounds give.

The function checks of the sign-off command on the new RTL (``make
signoff-function``) pass, with the same seven mutant survivors as before
(Mutant survivors): 26 of 30 and 17 of 20 at the top, and coverage passes.

Layout
------

Both levels went to GDS with the flow unchanged in about five minutes. The
lane's LEF is byte for byte release 2.0's. The sign-off command's layout and
timing checks passed at both levels (placement, macros, grid, routing, slack,
constraints). The project's coupling screen failed three top nets:

.. code-block:: text

   dss reset: 124 nets of the reset tree, 2 with share over 0.5 and coupling over 10 fF
     FAIL net12130: coupling 12.36 fF of 19.94 fF, share 0.620, driver load_slew12130/Y (BUFx3_ASAP7_75t_R)
     FAIL net12121: coupling 13.41 fF of 24.03 fF, share 0.558, driver load_slew12121/Y (BUFx5_ASAP7_75t_R)
   dss async_reset: 4 nets into asynchronous set and reset pins, 1 with share over 0.3
     FAIL net760: coupling 1.99 fF of 4.98 fF, share 0.400, driver input760/Y (BUFx2_ASAP7_75t_R)

``net760`` runs from ``rst_ring_n``'s input buffer to the ring reset
synchronizer's two reset pins. The ring node's new logic moved the
synchronizer to 15 um from the buffer (78 um in release 2.0), so the held and
shielded run was 13.5 um and the pin stacks at its ends, with 2 fF of
coupling spread over many neighbours, set the share. The held-net step moved
only buffers driven by a cell and only below a 10 um run. ``net12130`` and
``net12121`` come from buffers that the repair after global routing added on
the reset tree, driving synchronous-reset gates 55 to 68 um away. The
reset-tree repeater pass measured only the tree's own cells (pipe registers,
buffers, gates into the pipe), not the gates that take the reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Coupling screen at the top
     - Flow setup / hold (ps)
   * - 1
     - the RTL alone
     - reset 2, async 1 (above)
     - +77.3 / +3.1
   * - 2
     - a 30 um run into reset pins, a reset port's buffer movable towards its
       pin
     - ``net12130`` 0.582 at 12.06 fF; ``net760`` passes (38 um run)
     - not kept
   * - 3
     - run 2 and the repeater pass once more after global routing's repair
     - three reset nets fail (``net12872`` 0.745, ``net12130`` 0.652,
       ``net12121`` 0.547); not kept
     - not kept
   * - 4
     - run 2 and the reset pass measuring every load (35 nets cut after
       placement, 42 repeaters)
     - reset tree passes; ``net760`` 0.308 (2.54 of 8.25 fF, 38 um run)
     - +79.8 / +3.0
   * - 5
     - run 4 with a 40 um run into reset pins (59 um reached)
     - passes at both levels
     - +82.6 / +1.5

Flow setup and hold are the flow's own final report at the slow and fast
corners, for the top.

Power
-----

The whole sign-off of run 5 (``make signoff-top RECORD=1``) passed every check
but the top's goals: power at the workload read 113.47 mW against the goal of
at most 113.4 mW (release 2.0: 113.20). The top's own cells drew 11.356 mW
(release 2.0: 11.555) and each lane 15.277 mW (15.161), so the four lanes
account for the rise. By kind (``make power-breakdown``, with release 2.0's lane
read by the same script from a power-only run on its rebuilt layout):

.. list-table::
   :header-rows: 1

   * - Lane, own cells
     - Release 2.0 (mW, cells)
     - Run 5 (mW, cells)
   * - combinational logic
     - 1.165, 11,054
     - 1.222, 11,355
   * - hold
     - 0.167, 1,088
     - 0.210, 1,088
   * - registers
     - 2.358
     - 2.380
   * - clock tree
     - 1.077, 113
     - 1.060, 71
   * - repair
     - 0.320, 1,006
     - 0.322, 666

The lane's RTL differs from release 2.0's in one term of the sequencer's
readiness, but synthesis maps the lane differently (13,668 cells against
13,722), and placement, tree and repairs follow. At the top, 3,434 hold cells
drew 0.637 mW against release 2.0's 2,863 at 0.504 mW. Of them the coupled
repair's hold round at the fast corner without coupling added 1,060, against
about 800 in release 2.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 6
     - run 5 with the delay cells (``HB1xp67`` to ``HB4xp67``) in the top's
       hold repair after the tree and in the coupled repair, as in the lane
     - the tree's repair placed 907 hold cells against 1,622, but the held
       nets' own routes stopped with 24 cut-spacing violations between the
       VSS shield vias on V5 along y = 174.27 um and their neighbours; not
       kept
   * - 7, 8
     - run 5 with the delay cells in the coupled repair alone, so that the
       stages up to the held routes are run 5's
     - the coupled repair adds 830 hold cells (run 5: 1,060); the whole
       sign-off is in the Release 2.2 record of Whole sign-off

Timing with coupling
--------------------

``make coupled-timing`` on the layouts of runs 5 and 8, four threads; slack in
ps, the plain reading in brackets:

.. list-table::
   :header-rows: 1

   * - Reading
     - Run 5
     - Run 8 (release 2.2)
   * - lane, setup doubled / hold uncoupled
     - +18.6 / -2.9 (+1.5)
     - +18.6 / -2.9 (+1.5), ``rst_n`` into ``u_shot_sequencer.select_first``
   * - top on the views, setup / hold
     - +8.9 / -3.3 (+4.9)
     - -0.4 / -3.3 (+5.4), ``tile_data[10]`` into its sampling register
   * - top flat, setup / hold
     - +3.9 / +2.2
     - -0.4 (``tile_data[109]``) / +2.9

Flat setup on the ``tile_data`` inputs, release 2.1's open item, is met on
run 5 and misses by 0.4 ps on run 8, whose coupled repair uses the delay
cells. The hold misses are on input ports at both levels and stay with the
same figures in both runs (``signoff/pending``).

Source figures
--------------

The figures that the interface and the plan give for the port sources were
measured on the mended RTL with a copy of the testbench whose tile and
density sources make beats or samples at a fixed rate into a buffer of a
given depth, which they offer while ``tile_ready`` or ``dens_ready`` is high,
with strobes as soon as ``shot_ready`` is high and seed 1. The copy is not
kept; the testbench's own check covers 0.70 samples a cycle with eight
samples (``backpressure``).

.. list-table::
   :header-rows: 1

   * - Source
     - Result over 32 frames
   * - density, 0.67 to 1.0 samples a cycle
     - no shot blanked with a buffer of one sample
   * - density, 0.64 to 0.66
     - none blanked with two samples
   * - density, 0.635
     - none blanked with three samples
   * - density, 0.62 and 0.63
     - blanked shots with 16 samples, none with 400 over the 32 frames
   * - tile, one beat every other cycle
     - 18 of 32 blanked with one beat, none with two or more

The interface asks for at least three beats of a tile source, which kept up
here as well.

Density stalls, tile stalls and the reload after a core reset were measured
the same way, with strobes every 256 core cycles: the tables in Known
weaknesses of the plan, and 30 to 67 core cycles from the release of
``rst_core_n`` to ``cfg_loaded`` over 16 reloads (``core_reset`` and
``reload`` with seeds 1 to 8). Over tile stalls of 600 to 2,000 cycles in
steps of 50 the recovery averaged 2,700 core cycles (2,938 before the bank
mend); a pass late by less than about 23 core cycles has its successor
started before its underrun's skip credit arrives, and that successor
underruns too.
