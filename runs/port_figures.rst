Port figures
============

Three statements about the ports were measured again on release 2.2's RTL
and testbench (commit 5987ebe), because each was given in a form that the
block does not meet or that a reader could take two ways. The interface gave a
map's time at the density port for one phase of ``clk_quarter`` only, and the
spacing at the filter as the spacing at the port. The plan and the
integration notes gave two different bounds for the reload after a core
reset, and the block meets neither when a commit's transfer ends just after
the release. The source buffer table did not say whether a buffer counts the
sample on the port, which decides between one sample a cycle and one every
other cycle for a buffer of one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - a map after a pause at the density port, first to last sample
     - 360 core cycles
     - 357 to 360, by the ``clk_quarter`` phase of its first sample
   * - maps sent back to back
     - 364 core cycles apart at the port
     - the next map's first sample on the edge after the last sample, so 358
       to 361 apart at the port, and 364 at the filter
   * - release of a core reset to ``cfg_loaded``
     - 10P + 2T, 70 core cycles (plan), 10P + 3T, 71 (integration notes)
     - 12P + T, 82 core cycles, in the plan only
   * - density source buffers
     - 1 sample at 0.67 to 1.0, 2 at 0.64 to 0.66, 3 at 0.635, counting not
       stated
     - counting the sample on the port, 1 at 0.6525 to 1.0, 2 at 0.6425 to
       0.65 and 3 at 0.635 to 0.64 for source A, and one more in each row
       for source B
   * - tile source of one beat every other cycle with one beat
     - about half of the shots blanked
     - every shot blanked from the fifth frame on (source A) or the second
       (source B)

The interface (Tile port, Density port), the plan (Latencies, Density rate)
and the integration notes (Clocks and resets) now give these figures.

Testbench copy
--------------

A copy of ``tb/dss_tb.sv`` was built with the testbench's own command (the
bench target of ``checks.mk``, four threads) into a scratch folder, and is not
kept. It adds three runs, and the twelve runs of the testbench still pass on
it:

- ``map_timing`` starts tiles, density and strobes as soon as ``shot_ready``
  is high, 0 to 11 core cycles after the load that follows a core reset, and
  prints for each map the edge that takes every line's first sample, the
  ``clk_quarter`` phase at its first sample, and the core edges on which its
  words reach the filter.
- ``reload_phase`` holds ``rst_core_n`` low for 6 to 90 core cycles and
  releases it at a random picosecond within a core cycle, so the release
  falls at every phase of ``clk_ring``. With ``+commit_window=80`` it also
  posts a commit 0 to 80 core cycles before the release. It prints the core
  edge, counted from the pin, on which ``cfg_loaded``, ``tile_ready`` and
  ``dens_ready`` rise, and when the ring domain takes the first status word
  with the loaded bit.
- ``source`` drives the density or tile port from the testbench's
  rate-limited source, with the rate in steps of 0.0001, a tile source built
  the same way, and a switch for source B. Every run covers 32 frames (64
  shots) with strobes as soon as ``shot_ready`` is high, after a start delay
  of 0 to 7 core cycles.

The testbench's source (``dens_rate_percent``, ``dens_buffer_depth``,
``dens_buffer_count``) makes samples at its rate into its count while the
count is below the depth, offers a sample while the count is not 0, and takes
one off the count in the cycle whose edge takes the sample on the port. A
sample on the port therefore counts until the edge that takes it, and the next
sample is on the port for the next edge. That is source A of the interface.
Source B takes the sample off the count one edge later.

Map timing
----------

Over 48 runs (seeds 1 to 4, start delays 0 to 11), map 0's duration at the
port followed the core edge that took its first sample, counted from the last
``clk_quarter`` edge:

.. list-table::
   :header-rows: 1

   * - First sample, core edges after a ``clk_quarter`` edge
     - Runs
     - Map 0, second line (core cycles)
     - Map 0, first to last sample (core cycles)
     - Map 1, first sample after map 0's (core cycles)
   * - 0
     - 11
     - 28
     - 360
     - 361
   * - 1
     - 11
     - 27
     - 359
     - 360
   * - 2
     - 13
     - 26
     - 358
     - 359
   * - 3
     - 13
     - 25
     - 357
     - 358

In every run the first line of map 0 took 25 core cycles and every later line
28, and map 1's first sample was taken on the edge after map 0's last. Map 1
took 28 core cycles for every line and 363 from first sample to last. Map 2
waited for its bank. Its first sample came 16 core cycles after map 1's last,
on a ``clk_quarter`` edge, and it took 360. Maps 3 to 5 started 512 core
cycles apart and took 360 each. At the filter, every map's 91 words came on
consecutive ``clk_quarter`` edges, 360 core cycles from first to last, with
maps 0 and 1 364 core cycles apart, maps 1 and 2 376, and later maps 512.

::

  MAP offset 0 map 0 phase 2 first 795 last 1153 passes 359 ... lines 25 26 28 28 28 28 28 28 28 28 28 28 28
  MAP offset 0 map 1 phase 1 first 1154 last 1517 passes 364 ... lines 28 28 28 28 28 28 28 28 28 28 28 28 28
  FILTER offset 0 map 0 first 801 last 1161 span 360 consecutive 1
  FILTER offset 0 map 1 first 1165 last 1525 span 360 consecutive 1

(The copy prints ``passes`` as last minus first plus one.)

Reload after a core reset
-------------------------

The bound is derived in the plan (Latencies). A status word captured up to
the release asks for no reload, and the status request rises every 6P, so the
load comes at most 10P + T after the release. A commit whose transfer request
reaches the core before the release loads nothing, and the end of that
transfer drops a reload request raised meanwhile, which adds 2P. The worst
case without a commit was reached, and with a commit the load came within one
core cycle of the bound:

::

  RELOAD 36 ... loaded_edge 72 tile_edge 73 dens_edge 73 ... loaded_after_C4 68 ... captures '{'h4, 'h2d, 'h55}
  RELOAD 73 requests_from_pin 1.26 82.26
  RELOAD 73 ... loaded_edge 85 tile_edge 86 dens_edge 86 ... loaded_after_C4 81 ...

In the first, the status word captured on the release's own edge (edge 4
after the pin) asked for no reload, and the next one, on edge 45 (``'h2d``),
did. In the second, the commit's request rose 1.26 core cycles after the pin
and was acknowledged without a load, and the reload's request rose 82.26 core
cycles after the pin, one status word later than without the commit. P is
5 ns and T 0.7407 ns, so 10P + T is 68.5 and 12P + T 82.0 core cycles.

.. list-table::
   :header-rows: 1

   * - Resets (4 x 300, seeds 11 to 14 and 21 to 24)
     - ``cfg_loaded`` after the release (core edges)
     - ``tile_ready``, ``dens_ready`` after the pin (core cycles)
     - Loaded bit taken by the ring domain after the load
   * - 1,200 with no commit near the release
     - 28 to 68
     - 32.0 to 72.9
     - 4.6P to 4.7P
   * - 1,200 with a commit 0 to 80 core cycles before the release
     - 1 to 81 (43 above 68)
     - 5.0 to 85.8
     - 3.6P to 8.7P
   * - bound
     - 12P + T, 82
     - 12P + 6T, 87
     - 9P

``tile_ready`` and ``dens_ready`` rose on the edge after ``cfg_loaded`` in
every reset. ``shot_ready`` was not measured, since it also waits for a
complete shot. In 67 resets of the second set the commit's own transfer
loaded the configuration on the fifth to eighth core edge after the pin, and
the testbench's check that the ports stay closed for eight edges after the
release failed on them (153 errors in the four runs). The interface closes
the ports only while the core is in reset or waits for a configuration, so
this check is stricter than the specification. The testbench's own runs pass,
so none of them loads that early.

Source buffers
--------------

Shots blanked of 64 over 32 frames, seed 1. Start delays of 0 to 7 core
cycles, tried at 15 of the density rates, gave the same counts, and 48 or 50
at the tile port with two beats. Seeds 2 and 3 gave the same counts at 0.635,
0.64, 0.65, 0.66, 0.67, 0.70, 0.75, 0.80, 0.90 and 1.0, and 48 or 50 at the
tile port with two beats.

.. list-table::
   :header-rows: 1

   * - Port, rate (a core cycle)
     - Buffer
     - Source A
     - Source B
   * - density, 0.6525 to 1.0
     - 1
     - 0
     - 62
   * - density, 0.65 to 1.0
     - 2
     - 0
     - 0
   * - density, 0.65
     - 1
     - 60
     - 62
   * - density, 0.6425 to 0.6475
     - 1, 2, 3
     - 62, 0, 0
     - 62, 62, 0
   * - density, 0.64
     - 2, 3, 4
     - 56, 0, 0
     - 60, 56, 0
   * - density, 0.6375
     - 2, 3
     - 48, 0
     - 60, 0
   * - density, 0.635
     - 2, 3, 4
     - 62, 0, 0
     - 62, 58, 0
   * - tile, 0.5
     - 1, 2, 3, 4
     - 56, 48 or 50, 0, 0
     - 62, 48 or 50, 0, 0

The density rates were 0.635 to 0.67 in steps of 0.0025, then 0.68, 0.69,
0.70, 0.75, 0.80, 0.90 and 1.0. Once a source falls behind, every later shot
is blanked, so the counts grow with the run. The first blanked shot was 8
(tile, one beat, source A), 2 (source B), and 14 or 16 (two beats). With three
beats no shot was blanked over 64 frames either, with source A or B and every
start delay.

Release 2.2 base (Source figures) gave none blanked at 0.64 with two samples
and 18 of 32 shots blanked for the tile port with one beat. Its copy of the
testbench was not kept, so the difference could not be traced. Here 0.64
needs three samples with source A, and the tile port with one beat blanks
every shot from the fifth frame on.

Not checked
-----------

- Maps after a pause of the source itself, rather than of ``dens_ready``.
- Other ratios of ``clk_ring`` to ``clk_core``. The reload bound is written in
  P and T but was measured at 5 ns and 0.7407 ns only, and it takes every
  synchronizer as settling in two cycles of its clock, as the plan's other
  latencies do.
- Source rates between the steps above, strobes slower than the full rate,
  and sources that pause for reasons other than a full buffer.
