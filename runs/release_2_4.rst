Release 2.4
===========

Release 2.4 places and routes the top again from the RTL, whose read
sequencer lowers ``shot_ready`` around a held pass from just before the
previous pass lands (Top pipeline in the plan). The lane's RTL, flow and
layout are release 2.3's.

Held pass and a strobe near its start
-------------------------------------

Release 2.3 holds the next pass (B) from the last beat of a pass (A) whose
shot can start before A lands, and lowers ``shot_ready`` for 18 core cycles
from B's start when A's shot has not been strobed by then. A strobe sampled
from two edges before to one edge after the previous shot's last word (L)
slipped past that wait: the sequencer already saw it when B started, or it
was still in the fan-out, or it was sampled before ``shot_ready`` fell. A's
shot then started on L+3 to L+6, just after A was complete, and B, started
about 20 core cycles late, could not be complete when its shot followed. In
a trace of the sequencer with the underrun run's landing case (a tile pause
of 261 cycles from beat 32 of frame 2, shot 4 strobed on L-2), pass A's last
beat ended on edge 5362, the strobe reached the sequencer on 5380 with the
landing count at 4, B started on 5382, and shots 5 and 6 streamed blanked
with ``underrun`` and ``skipped`` set.

The sequencer now lowers ``shot_ready`` while B is held and A's shot is
neither started nor strobed, from the cycle in which the landing count
reaches 7, four cycles before A lands in its copy of the shot timing: a
strobe refused on the next edge would have started its shot in the copy in
the cycle with the count at 3, the first in which A is complete. The 18-cycle
wait takes over when B starts. A strobe taken before the wait still starts
A's shot before A is complete, so a late pass still costs one underrun and
one skip (commit 121d01f). The landing count is loaded on the edge that ends
A's last beat, so during that beat it still held the previous value, zero,
and the first form of the wait lowered ``shot_ready`` for one cycle there; the
port-level measurement below found it in ten cases, and the wait now skips
the last beat (commit fd64a56).

Tests
-----

``make held-pass-sweep`` runs the bench's ``held_pass`` run in parts side by
side (outside the sign-off bench, whose twelve runs share a 40-second limit):
a tile pause of 240 to 290 cycles once beat 0 of frame 4 is taken, or a
density pause of 276 to 326 cycles from sample 100 of map 4, with shot 8
strobed from every edge of L-4 to L+8, 1,326 cases from a core reset each.
Every shot must match the model. Shots 8 and 9 may be blanked, with
``underrun`` and ``skipped`` set, only where shot 8 started before pass A's
landing edge by a port-level model (pass A starts at most 7 core cycles after
the frame's last beat and 126 after the map's last sample, and lands 274
cycles after its start, plan Latencies).

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases failed
     - Cases blanking shots 8 and 9 as a late pass
   * - release 2.3 (8744493)
     - 28: tile pauses 260 and 261 with the strobe on L-2 to L+1, 262 and
       263 on L and L+1, density pauses 295 to 298 on L-2 to L+1; shot 8
       streams whole, shots 9 and 10 blanked, STATUS 0x31
     - 350
   * - release 2.4 (fd64a56)
     - 0
     - 350

The twelve bench runs, ``make underrun-skip-check`` (72 underruns and 72
skips in each lane) and ``make shot-copy-check`` pass on release 2.4's RTL.

Figures at the ports
--------------------

A scratch copy of the testbench (release 2.3's, with a measurement run and
probes at the ports only) measured release 2.2 (5987ebe), release 2.3
(8744493) and release 2.4 (fd64a56), 1,506 runs each. The release 2.3 runs
reproduce every figure of the plan's stall table, its every-256 ranges and
the stall sweeps, and release 2.2's runs its records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
     - Release 2.4
   * - stall table, strobes as soon as ``shot_ready`` is high (8 rows)
     - tile 1,200: 8 to 21, 3,179
     - tile 1,200: 8 to 19, 2,667
     - equal to 2.3 in every row
   * - every 256 cycles, 16 phases (128 runs): strobes that found
       ``shot_ready`` low
     - 0
     - 0
     - 0
   * - every 256 cycles: ranges of blanked shots and recovery
     - tile 1,200: 7 to 14, 1,547 to 3,179
     - tile 1,200: 7 to 12, 1,547 to 2,667
     - equal to 2.3 in every row
   * - tile stalls of 600 to 2,000 (step 50): average and worst recovery
     - 2,779 and 4,989
     - 2,638 and 4,477
     - equal to 2.3 at every length
   * - density stalls of 600 to 2,000 (step 100)
     - 3,448 and 4,830
     - 3,311 and 4,830
     - equal to 2.3 at every length
   * - strobe to word 0 later than max(E+5, previous shot's end + 1)
     - 0 of 35,198 shots
     - 0 of 35,198
     - 0 of 35,198
   * - held-pass cases (1,326) with a blanked shot
     - 350, of which 268 blank shots 8 to 11
     - 378: 350 blank 8 and 9, 28 blank 9 and 10
     - 350, blanking 8 and 9

For the stall table, the every-256 runs and both sweeps, every shot's strobe
edge, start edge and result are equal on releases 2.3 and 2.4 (180 runs). In
the held-pass case the two differ only in the 28 cases that release 2.3
failed: release 2.4 refuses shot 8's strobe until L+21 (L+23 at tile pauses
262 and 263), so that shot and the ones after it start 20 to 23 core cycles
later and stream whole. The first form of the wait differed in ten more
cases (tile pauses 274 to 279, density 311 to 314), which took the strobe one
edge later with the same shots blanked. The measurement failed on bad inputs:
the start rule moved to E+6 reported a violation, a source strobing every 250
cycles lost a strobe per run, and on 6da8e63's RTL the case blanked shots 9
and 10 as the release 2.3 record describes.

Layout and sign-off
-------------------

The top was placed and routed again from the new RTL with release 2.3's flow
(``make all`` at eight threads, about 13 minutes for the top, most of it the
three coupled repair rounds), and the lane was built again from its unchanged
sources; every lane figure of the record equals release 2.3's. The flow's own
final report and the sign-off command agree on the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
   * - top cells at the final stage (spares, feed repeaters included)
     - 37,289 (release 2.2)
     - 37,164
   * - setup slack, slow corner, ``func``
     - +61.4 ps
     - +60.7 ps (``tile_data[11]`` to its sampling register)
   * - hold slack, fast corner
     - +9.7 ps
     - +10.3 ps
   * - cell area, power at the workload
     - 5,417.7 um2, 113.105 mW
     - 5,404.9 um2, 112.897 mW
   * - the top's own cells against 11.33 mW plus the feed repeaters
     - 11.208 mW against 11.676
     - 11.285 mW against 11.798
   * - IR drop, VDD and VSS
     - 0.85% and 0.76%
     - 0.81% and 0.77%
   * - flat timing, setup (slow) and hold (fast)
     - not read again for 2.3
     - +39.8 ps and +10.8 ps
   * - timing with coupling, setup with couplings doubled (lane, top's views,
       flat)
     - +8.6, +14.5, +5.1 ps
     - +8.6, +11.3, +6.2 ps
   * - timing with coupling, hold with none (lane function and scan, views,
       flat)
     - +3.9 / +2.8, +2.3 / +2.4, +3.0 / +3.0 ps
     - +3.9 / +2.8, +3.2 / +3.3, +3.7 / +3.7 ps
   * - clock insertion, ``clk_core`` top and lanes (slow, latest sink)
     - 354.6 and 374.3 ps (release 2.2)
     - 339.6 and 392.2 ps
   * - worst skew within a top domain, between ratios at the top and with a
       lane register
     - 50.2, 43.4 and 44.1 ps (release 2.2)
     - 33.2, 23.7 and 35.9 ps

``make signoff RECORD=1`` ran every step: the hand-off, both whole sign-offs,
the scan, chain order, flat timing, reset, floorplan, constraint, spare,
equivalence and coupling checks with their planted faults, timing with
coupling, the factor bank, underrun-skip, shot-copy and held-pass checks, the
stage figures and the power by kind (28 passed, 0 failed). The mutant draws
leave release 2.3's survivors (Mutant survivors).

Not checked
-----------

The held-pass sweep's landing model takes the pass-start delays as the longest
seen at the ports (plan Latencies), and is one edge lenient on every other
``clk_half`` phase of the tile pause, so a shot blanked on exactly the landing
edge would pass there. The sweep drives one configuration with one seed at
frame 4, and its source strobes only while ``shot_ready`` is high, so it does
not count refused strobes; the port-level measurement above does. The 18-cycle
part of the wait still starts some shots 1 to 3 cycles later than needed
(Release 2.3). A source that strobes regardless of ``shot_ready`` loses a
strobe sent in the window; none of the stall table's runs with strobes every
256 cycles did, but no other free-running pattern was measured.

Clean rebuild and release 2.4
-----------------------------

A clean clone of commit 60f1e48 beside the working checkout, with an empty
build folder, ran ``make signoff RELEASE=1`` (eight threads, about 88
minutes): both levels from the RTL to GDS, the hand-off views, the sign-off
command with the release bars, and every own script.

.. code-block:: text

   SIGNOFF PASS dss_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dss: 31 passed; not applicable: frozen, antenna, rebuilt
   28 passed, 0 failed

The record, the lock and the top's goals were compared and passed. Both final
DEFs and the layout picture are byte-equal to the working checkout's record
run, and timing with coupling read the same figures. ``.ci/run`` on another
clean clone of 60f1e48 passed beside it (6 steps passed, 0 failed, 35
minutes), the held-pass sweep included.
