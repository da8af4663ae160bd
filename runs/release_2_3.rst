Release 2.3
===========

Release 2.3 places and routes both levels again from the RTL (Release 2.3 in
the plan). The RTL mends the recovery after a late pass, and the flow's
coupled repair reads the design as timing with coupling does.

Recovery after a late pass
--------------------------

A pass that was late by less than the underrun's way to the skip credit
(about 23 core cycles) had its successor started on its last beat, before the
underrun of its shot reached the credit. That successor was late by as much
and underran too, and the two credits then skipped the two passes after it,
so one late pass cost two underruns and two skips. With strobes every 256
cycles, the last late pass of a 1,200-cycle tile stall was late by 10 cycles
(last beat on edge 6154, its shot started on 6164 and found the pair empty,
which fills 20 edges after the last beat). Release 2.2's factor bank release
starts maps 64 cycles earlier, which made that case the common one.

The read sequencer now keeps a copy of the lanes' shot timing from lane 0's
strobe and holds the next start while the previous pass's shot has started or
can start before its last beat lands, until the underrun reaches the credit
(Top pipeline in the plan). The held pass is then skipped.

A scratch copy of the testbench swept tile and density stalls from 200 to
3,000 cycles in steps of 37, with strobes as soon as ``shot_ready`` is high,
every 256 cycles and at random, and a bound probe counted every started pass
whose predecessor had started and underrun (456 runs each):

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs with a pass started behind a late pass
     - Runs with an error
   * - release 2.2
     - 72
     - 0
   * - release 2.3
     - 0
     - 0

Recovery, from the end of the stall to word 0 of the first unblanked shot
after the last blanked one, with strobes every 256 cycles (the same with
strobes as soon as ``shot_ready`` is high), on a second scratch copy built on
the committed testbench's stall runs:

.. list-table::
   :header-rows: 1

   * - Stall from frame 4
     - Release 2.2: blanked, recovery
     - Release 2.3: blanked, recovery
   * - tile, 1,200 cycles
     - 8 to 21, 3,179
     - 8 to 19, 2,667
   * - density, 800 to 1,000 cycles, and 1,400 to 2,000
     - as the plan's table
     - unchanged
   * - density, 1,200 cycles
     - 8 to 23, 3,838
     - 8 to 21, 3,326
   * - tile, 600 to 2,000 in steps of 50, average
     - 2,779
     - 2,638

The testbench's underrun run fails on release 2.2's RTL (14 blanked shots,
recovery 3,179) and passes on the new one. ``make underrun-skip-check``
fails on release 2.2's RTL at shots 18 (periodic strobes and the 1,200-cycle
stall), 14 (900), 22 (1,500) and 20 (density, 1,200), and passes with 68
underruns and 68 skips in each lane. ``make shot-copy-check`` passes (214
shots, 146 passes landed in the underrun run) and fails on a copy whose shots
run one cycle short. Sign-off's function checks pass; the mutant draw leaves
one survivor in the new logic (Mutant survivors).

Timing with coupling and the coupled repair
-------------------------------------------

On release 2.2's layouts the coupled repair read the lane's ``rst_n`` path
into ``u_shot_sequencer.select_first`` at +1.1 ps of hold, and timing with
coupling at -2.9 ps. The port budgets take their reference register from the
mean clock arrival when the constraints are read. The repair read them before
its parasitics, on the flow's estimates, and with both corners loaded, and
named ``u_slot_store.fill_limit`` registers other than the check's, whose
launch came 3.9 ps later (238.17 against 234.23 ps). At the top the repair read
``tile_data[10]`` at -4.74 ps of hold and +24.4 ps of setup, the check -3.31
and +20.4. The repair's timer also credits the reference register's clock
path on output ports: it read a lane output's hold at +44.3 ps where the
check reads +0.2. The hold repair could not move these endpoints within its
setup margin.

Each run below is a whole build of both levels from the RTL with four
threads' timing with coupling afterwards (``make coupled-timing``); slack in
ps, the check's worst reading:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane hold (func, scan)
     - Top views setup, hold
     - Flat setup, hold
     - Kept
   * - T1
     - parasitics read ahead of the constraints in the repair
     - -6.9 (lane only)
     - not run
     - not run
     - no; with both corners loaded the budgets named a register 2 ps
       early at the fast corner, and the repair pushed the rst_n paths into
       setup
   * - T2
     - T1 undone; a buffer in front of each endpoint that the repair leaves
       short, on its own reading
     - -0.2 (lane only, ``slot_data[12]``)
     - not run
     - not run
     - no; the output ports read 44 ps apart
   * - T3
     - the fast corner's reference registers pinned; the buffers chosen on
       the check's own readings of each round's input
     - +6.4
     - -13.8, -3.0
     - -18.5, -3.0
     - no; the setup budgets read against the fast corner's register, and
       the top drew 113.73 mW
   * - T4
     - each corner's register for its own budgets; endpoints the repair
       leaves short added; clock leaves aimed at 50 ps at the top
     - -3.8, -3.8
     - +6.2, +2.8
     - +4.5, +2.8
     - partly; the lane margin of 8 ps left ``select_first`` unfinished,
       and a hold repair took a scan net's driver to 0.37 ns of slew
       (sign-off's electrical check failed); the top drew 113.29 mW
   * - T5
     - paths from ports at the ports' margin; a design repair after the hold
       repair
     - +1.0, +1.0
     - +6.6, -2.5
     - +6.6, -2.5
     - partly; a finishing buffer took load off a net shared with another
       SRAM input, and the top drew 113.48 mW
   * - T6
     - a second, buffer-only hold repair after the design repair; clock
       leaves aimed at 50 ps in the lane too
     - +0.9, -5.6 (``scan_in[2]``)
     - +4.6, +3.1
     - +2.1, +3.7
     - the commit's flow

T4 to T6 also carry the shield rule: in the first build with the top's
clock aim, three held nets' routes stopped at 12 violations, all between two
VSS shield pieces that ended 0.032 um apart on one M6 track (end-of-line
spacing), and a shield now stops four spacings short of an earlier one.

T6 layouts: sign-off
--------------------

``make signoff-lane`` and ``make signoff-top`` in the working checkout at the
flow of commit c9d68ac, not recorded:

.. code-block:: text

   SIGNOFF PASS dss_lane: 29 passed
     power_mw=15.172 setup_slack_ns=0.021877 hold_slack_ns=0.003178
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.5577 % (at most 1.5), 10.9 mV at clkbuf_3_4__f_clk_core (245.106, 172.8)
   PASS  goals        4 of 4 items passed
   FAIL  record       17 of 18 items passed
           fail wire_length_um: 4.1072e+05, recorded as 4.0102e+05 (within 8.02e+03)
   SIGNOFF FAIL dss (not signed off): 29 passed; failed: ir, record

The top drew 113.19 mW at the workload (goal 113.4), with setup +83.5 ps and
hold +9.4 ps. The record compares with release 2.2's figures and would be
written again by a recorded run. The drop sits at a clock buffer beside the
density port's registers, on the VSS rail; release 2.2 read 1.18%. The
coupling screen (``make coupling-check``) failed three nets into SRAMs, each
just over the bounds: the lane's ``_02640_`` into a slot SRAM's
``wdata_in[34]`` (10.06 fF, share 0.551) and two top nets into a line buffer's
read address (12.95 fF at 0.531, 11.99 fF at 0.522).

The earlier runs' sign-off: T3's top failed the power goal (113.73 mW); T4's
top passed the goals (113.29 mW) and failed the electrical check; T5's top
failed the power goal (113.48 mW). Every lane run passed.

A held pass against a shot strobed late
---------------------------------------

The hold above blanked two shots of a stream that release 2.2 delivers whole.
With strobes as soon as ``shot_ready`` is high for shots 0 to 7, a tile pause
after beat 0 of frame 4, no strobe while shot 7 streams and the next strobe
three cycles after its last word, pass A of frame 4 sent its last beat 14 core
cycles before shot 7 ended. Shot 7 ended before pass A could land, so the
sequencer held pass B, since a strobe could still come and start shot 8 first.
None came; the hold ended with shot 7's tail, pass B started 19 cycles after
pass A's last beat, and the strobe for shot 8, taken once the lanes held it,
started shot 8 early enough that pass B landed about 10 cycles after shot 9
had to start: shot 9 underran and shot 10 was skipped. Tile pauses of 260 to
275 cycles and density pauses of 295 to 310 from sample 100 of map 4 did the
same on commit 6da8e63's RTL.

Three mends were built and run on the testbench:

.. list-table::
   :header-rows: 1

   * - Mend
     - Result
     - Kept
   * - hold the next pass only for a strobe already taken
     - the case streams whole, but with strobes every 256 cycles the
       1,200-cycle tile stall's last late pass had its strobe taken after the
       next pass's start, and ``make underrun-skip-check`` failed at shot 18
       ("pass 19 was started rather than skipped")
     - no
   * - hold a strobe taken while the next shot's pass lands in the fan-out
       until it has landed
     - every case streams whole, but word 0 of such a shot comes up to 26
       edges later than the strobe rule, and with strobes every 256 cycles
       every later shot keeps that offset; the architecture's six core
       cycles from strobe to first word no longer hold
     - no
   * - keep the hold, and when it ends with no strobe, hold ``shot_ready`` low
       for 18 core cycles from the held pass's start
     - every case streams whole, the periodic case keeps its one skip
     - yes (commit 4548bf0)

The testbench's underrun run sweeps the case at the ports (46 points, 34,574
core cycles): a tile pause at every edge from the pass landing 8 edges before
the previous shot's last word to 20 after, a density pause over every third of
that range, and six strobes taken while the previous shot streams. It fails on
6da8e63's RTL (tile pauses of 261 to 275 cycles) and with the wait cut to 8
cycles, and passes on the mended RTL (commit 611ba62).

A scratch copy of the committed testbench, with probes at the ports only,
measured the mended RTL (commit 4548bf0) against release 2.2 (5987ebe) and
6da8e63, 2,495 runs:

- The case: no shot blanked for tile pauses of 250 to 290 cycles or density
  pauses of 285 to 320 (6da8e63: shots 9 and 10 blanked at 260 to 275 and 295
  to 310; release 2.2: none).
- Stalls from frame 4 with strobes as soon as ``shot_ready`` is high: the
  plan's table, unchanged (tile 1,200: shots 8 to 19, 2,667 core cycles).
  With strobes every 256 cycles over 16 phases the figures spread (tile
  1,200: 7 to 12 shots, 1,547 to 2,667 cycles; density 2,000: 21 to 24,
  4,446 to 5,150), and no free-running strobe found ``shot_ready`` low.
- Tile stalls of 600 to 2,000 in steps of 50: 2,638 core cycles on average,
  4,477 at worst (release 2.2: 2,779 and 4,989); equal at 21 lengths and 512
  cycles faster at 8. Density stalls of 600 to 2,000 in steps of 100: 3,311
  and 4,830 (release 2.2: 3,448 and 4,830). No length recovered more slowly
  than on release 2.2.
- 180 runs over both ports, three strobe styles and stalls of 200 to 3,000
  with the underrun-skip checker bound: no fault, underruns equal to skips in
  every lane (release 2.2: the checker failed 22).
- A tile source of one beat every other cycle with two beats of buffer:
  source A blanked both shots of every other frame from shot 14 or 16 on
  (56 or 58 of 128); source B every shot from shot 14 or 16. At 0.65 samples
  a cycle the density source B needs two samples. The interface gives these.

The base: T7 to T10
-------------------

Each run is a build of both levels from the RTL in the working checkout, with
``make coupling-check`` and ``make coupled-timing THREADS=4`` after it; slack
in ps, the check's worst reading.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - T7
     - mended RTL; M5 straps for each supply with one via stack in a narrow
       row piece; repeaters at the SRAM pins of nets wider than 40 um; the
       lane's hold repair after the tree reads ``scan_in`` 15 ps early
     - coupling screen: lane passes, the top fails one reset net (85 um, both
       ways from a reset pipe register, 10.54 fF at 0.645); timing with
       coupling: lane hold +3.9 (function), +2.9 (scan), lane setup -0.5 on
       ``slot_data[37]``, whose port buffer the hold repair after the tree
       had made a delay cell while the repair's timer, which credits the
       reference register's clock path on ports, read 10 ps of setup; top
       setup -2.1 on the views and -9.0 flat on ``tile_data`` inputs
   * - T8
     - reset nets with loads both ways get half the run each side
     - coupling screen passes at both levels
   * - T9
     - endpoints that the check reads under 5 ps of setup get the buffers on
       their path sized up on the check's readings; the top read flat too;
       straps only between two SRAMs (a first build strapped the channels
       between lanes and stopped at 17 held-net violations where the strap
       crossed a spine's shield above lane 3)
     - coupling screen passes; all readings met but flat setup -13.0 on
       ``tile_data[84]``, whose port path took a hold buffer in the second
       round, after the round's readings
   * - T10
     - a third round at the top
     - timing with coupling met everywhere: setup +8.6 (lane), +14.5 (views),
       +5.1 (flat); hold +3.9 / +2.8 (lane, function / scan), +2.3 / +2.4
       (views), +3.0 / +3.0 (flat); coupling screen passes

Clean rebuild and release 2.3
-----------------------------

Commit 5fa3e5d was cloned beside the working checkout, ``build/`` was linked to
an empty folder under ``/var/cache``, and ``make signoff RELEASE=1`` ran at the
default 8 threads, beside ``.ci/run`` on a clean clone of commit 80f72e6 for
its first 20 minutes. It built both levels from the RTL to GDS (911 s), wrote
the hand-off, and ran the sign-off command with the release bars:

.. code-block:: text

   SIGNOFF PASS dss_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dss: 31 passed; not applicable: frozen, antenna, rebuilt

Both final DEFs are byte for byte those of the record runs (T10), and the
layout picture equals the committed one. The own scripts that followed passed
in order: scan shift and its faults, chain order and its faults, flat timing,
the floorplan checks and their faults, the constraints check, cell growth,
the spare check and its faults, equivalence, the coupling screen and its
faults, the held-net faults, timing with coupling (met, the T10 readings),
the reset simulation and its fault, the factor bank check, the underrun-skip
and shot copy checks and their planted faults, the stage figures, the power by
kind and the register file collision check: 27 steps passed, 0 failed, in
about 98 minutes.
