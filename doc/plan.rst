Murray-DSS plan
===============

Murray-DSS is the shot dose scheduler in the data path of a multi-beam mask
writer. One block drives 16,384 beamlets, a sixteenth of the 262,144-beam
aperture plate, and each data-path chip carries eight blocks. The block is
implemented in ASAP7 for 1.35 GHz at the slow corner (SS, 0.63 V, 100 C) with
5% OCV. It holds 30 SRAMs and, at its first synthesis, about 80,000 cells,
against the requirements' estimate of 315,000.

The block works on frames of 256 x 64 beams. Coverage arrives at 4 bits a beam
over a 256-bit valid/ready port and is written into a double-buffered tile
buffer, which reorders it into beam groups for the lanes. A coarse density map
arrives with each frame. It is filtered by a separable 9-tap backscatter kernel
through eight line buffers, and each filtered value is turned into a 16-bit
dose correction factor in a double-buffered factor store. The tile buffer then
replays the frame twice, once for pass A and once for pass B, to four identical
lanes, each of which covers 64 x 64 beams.

A lane scales the coverage of each beam by a factor interpolated from the
coarse grid and rounds the product to a dose of 0 to 30. The dose is split over
the two passes, each pass value is encoded as four binary-weighted blanking
slots, and the slots are permuted into beam order. Each pass becomes one shot
in each lane, 256 words of 64 bits held in a double-buffered slot store. A shot
strobe from the writer starts the shot, which then streams out at one word per
core cycle without back-pressure. Configuration and status travel over a
daisy-chained register ring on a separate 200 MHz clock.

::

  tile port ---> tile buffer ---> lane feed -----------------+
                                                             v
  density port -> density filter -> factor store -> factor fetch -> 4 lanes -> slot ports
                                                             ^
  shot_strobe ---> strobe fan-out ---------------------------+
  ring ----------> ring node -> configuration transfer -> core configuration

The behaviour at the ports and at the ring registers, the arithmetic and the
outcome wherever requests meet are specified in the interface specification
(Murray-DSS interface). This plan covers the structure, the clocking, the
internal interfaces, the floorplan and the derived budgets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate at 32 columns
     - First synthesis at 32 columns
   * - Block top
     - ``dss``
     - 1
     - 35,000 cells, 14 SRAMs
     - 27,300 to 28,700 cells with the lanes as black boxes, 14 SRAMs
   * - Lane partition
     - ``dss_lane``
     - ``u_lane0`` to ``u_lane3``
     - 70,000 cells and 4 SRAMs each
     - 12,700 to 14,700 cells and 4 SRAMs each

The lane is hardened once and placed four times. Its RTL is instantiated with
no parameter override. The sizing parameter ``COLUMNS`` is set in the design
package ``dss_pkg`` and gives the number of beams that a lane processes per
``clk_half`` cycle. It is planned at 32 and accepted from 16 to 32. A shot
takes 8,192 / ``COLUMNS`` core cycles, which is 256 at 32 columns and 512 at
16. A lane of more than about 110,000 synthesized cells cannot be signed off as
one level on the available machine and is treated as not fitting.

``COLUMNS`` was to be fixed at the first synthesis to the value in its range
that comes nearest the estimate. That synthesis gave a fifth of the estimate.
A lane came to 12,700 to 14,700 cells, depending on the constraints read, of
which the interpolator is about 7,700 and the dose about 4,700. The top came to
27,300 to 28,700 cells, of which the density path is about 22,900. The
horizontal interpolation weights are constants, because each column's position
within the factor pitch is fixed, and the dose products are only 4 x 16 bits.
``COLUMNS`` therefore stays at 32, the top of its range and so the value
nearest the estimate. No logic is added to reach a size, and the outline
follows from the real area (Area and outline).

The specification's limits refer to these names, which must not change: the two
modules, the clocks ``clk_core``, ``clk_half``, ``clk_quarter`` and
``clk_ring``, the modes ``func`` and ``scan``, the port prefixes ``tile_``,
``dens_``, ``shot_``, ``slot_``, ``ring_`` and ``scan_``, and the workload
figures ``shot_cycles`` and ``columns``.

Memories, clock gates and synchronizers are instantiated only through their
wrappers (``dss_ram_256x128``, ``dss_ram_128x64``, ``dss_ram_64x64``,
``dss_clock_gate``, ``dss_sync`` and ``dss_reset_sync``).

Frame and factor geometry
-------------------------

Beam (X, Y) of a frame has X from 0 to 255, west to east, and Y from 0 to 63,
rows in time order. Lane ``l`` covers X = 64l to 64l+63, so ``u_lane0`` holds
the west quarter and stands at the west end of the lane row.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Contents
   * - Frame
     - 256 x 64 beams
     - 16,384 beams, 65,536 bits of coverage
   * - Lane
     - 64 x 64 beams
     - 4,096 beams
   * - Lane beat
     - ``COLUMNS`` beams
     - half a row at 32 columns, 128 bits
   * - Pass in a lane
     - 128 beats
     - two beats a row, 64 rows
   * - Band
     - 16 rows
     - 32 beats, one factor pitch
   * - Factor grid
     - 17 x 5 points
     - point (gx, gy) at beam (16gx, 16gy), 85 factors
   * - Density map
     - 25 x 13 samples
     - the factor grid and four samples beyond it on each side

Factors lie on a 16-beam pitch. The points with gx = 16 or gy = 4 lie one pitch
beyond the far edges of the frame, so each beam has four surrounding points and
no beam is clamped. A factor bank holds 256 factors, against the 85 that a
frame needs. A lane interpolates from the five grid columns gx = 4l to 4l+4
and, within a band, from two grid rows, which gives the ten factors of its
``fac_*`` interface.

The 9-tap kernel reaches four samples to each side of its centre. The map
therefore extends four samples beyond the grid in both directions, (17 + 8) x
(5 + 8) = 25 x 13 samples, with sample (i, j) at beam (16(j-4), 16(i-4)).

Units and pipeline
------------------

Top (``dss``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Clock divider
     - ``dss_clock_divider``
     - ``clk_core``
     - phase counter, registered gate enables and the two clock gates that make ``clk_half`` and ``clk_quarter``
   * - Reset pipe
     - ``dss_reset_sync``, ``dss_reset_pipe``
     - ``clk_core``, ``clk_ring``
     - asynchronous assertion, synchronous release, one reset copy per unit and one register per lane
   * - Tile buffer
     - ``dss_tile_buffer``
     - ``clk_core``
     - tile port registers, the write address that reorders raster beats into beam groups, the four SRAMs and the read select
   * - Read sequencer
     - ``dss_tile_buffer_sequencer``
     - ``clk_half``
     - pass start decision, skip credit and frame count, replaying each frame for pass A and pass B
   * - Lane feed
     - ``dss_lane_feed``
     - ``clk_core``, ``clk_half``
     - staging registers that deliver 128 bits a lane per ``clk_half`` cycle with the pass markers, the lane configuration, and the registered ``cov_hold``
   * - Density filter
     - ``dss_density_port``, ``dss_density_hfilter``, ``dss_line_buffers``, ``dss_density_vfilter``
     - ``clk_core``, ``clk_quarter``
     - density port, gathering into words and the handoff to quarter rate, the horizontal filter, the eight line buffers and the vertical filter
   * - Factor unit
     - ``dss_factor_unit``, ``dss_factor_divider``, ``dss_factor_store``
     - ``clk_quarter``, read ``clk_half``
     - denominators, four pipelined dividers and the factor store
   * - Factor fetch
     - ``dss_factor_fetch``
     - ``clk_half``
     - reads the factor store and writes each lane's ten factors ahead of each band
   * - Strobe fan-out
     - ``dss_strobe_fanout``
     - ``clk_core``
     - registers ``shot_strobe``, fans it out to the lanes and combines their readiness into ``shot_ready``
   * - Ring node
     - ``dss_ring_node``
     - ``clk_ring``
     - frame decoder, forward stage, live registers, commit and the held registers
   * - Configuration transfer
     - ``dss_config_transfer``
     - ``clk_ring``, ``clk_core``
     - four-phase handshakes that copy the held registers into the core and the status back

The density units sit in ``dss_density_path`` and the ring units in
``dss_control``. Each sticky status bit is kept in the unit that detects it
(``tile_sof_error``, ``underrun`` and ``skipped`` in the tile buffer,
``strobe_lost`` in the strobe fan-out, ``dens_sync_error`` in the density
port), and the configuration transfer collects them.

Lane (``dss_lane``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Input
     - ``dss_lane_input``
     - ``clk_half``
     - pin registers, beat count, slot pair of each pass, configuration of the frame and ``cov_hold``
   * - Interpolator
     - ``dss_lane_interpolator``
     - ``clk_half``
     - two factor sets, the vertical step once a row for the coarse columns and the horizontal step for each beam
   * - Dose
     - ``dss_lane_dose``
     - ``clk_half``
     - coverage times factor, rounded and saturated to 0 to 30, or 0 when blanked
   * - Pass encoder
     - ``dss_lane_pass_encoder``
     - none
     - pass A = ceil(d/2) and pass B = floor(d/2), each 0 to 15 as four slots of weight 1, 2, 4 and 8
   * - Permuter
     - ``dss_lane_permuter``
     - ``clk_half``
     - assembles a row in slot-major beam order, applies the mirror and schedules the word-pair writes
   * - Slot store
     - ``dss_slot_store``
     - write ``clk_half``, read ``clk_core``
     - SRAMs ``u_pair0_even``, ``u_pair0_odd``, ``u_pair1_even`` and ``u_pair1_odd``, the shot count of each pair and both crossings
   * - Shot sequencer
     - ``dss_shot_sequencer``
     - ``clk_core``
     - strobe register, one-deep strobe queue, read request, registered one-hot select and the output register

Lane pipeline
~~~~~~~~~~~~~

A beat moves through the lane one stage per ``clk_half`` edge and never stalls
inside a pass, because a pass arrives as 128 beats on consecutive cycles. Edge
H is the ``clk_half`` edge on which the pin registers sample a beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Registers loaded
   * - H
     - input
     - pin registers of ``cov_*``, ``fac_*``, ``cfg_mirror`` and ``cfg_blank``
   * - H+1
     - input, interpolator
     - beat count within the band, slot pair, the frame's mirror and blank (taken with a pass-A start or skip) and ``cov_hold``. The current factor set loads from the next set when the first beat of a band leaves the pin registers, and a factor write leaving the pin registers enters the next set.
   * - H+2
     - interpolator
     - vertical step of the five coarse columns at the beat's row, reduced to the columns on either side of the beat. The first beat of a row also keeps the columns that the second beat needs.
   * - H+3
     - interpolator
     - horizontal step, one 16-bit factor for each beam
   * - H+4
     - dose
     - dose of each beam
   * - H+5
     - pass encoder, permuter
     - the row register of the beat's half of the row, through the pass encoder and mirrored when set
   * - H+6
     - permuter, slot store
     - after the second beat of row y, slots 0 and 1 (words 4y and 4y+1) into the even and odd member at address 2y, and slots 2 and 3 into a holding register
   * - H+7
     - slot store
     - slots 2 and 3 (words 4y+2 and 4y+3) at address 2y+1

Each beam's horizontal weight is fixed by its column (beam x mod 16), so the
horizontal step adds shifted copies of the two neighbouring columns and holds
no multiplier.

The slot store counts, for each pair, the shots that have been written into it
or skipped (8 bits, ``clk_half``), and the shots that the reader has started
from it plus one (``clk_core``). The pair's ready flag is registered in the
core from an 8-bit equality of the two counts, which is the only logic on a
path from ``clk_half`` to ``clk_core``. Every other crossing in the lane is a
plain register copy, such as the reader's count into the input stage for
``cov_hold``.

The shot sequencer works on ``clk_core``. Its stages are listed under
Latencies below. The SRAM read data passes an AND-OR select of two gate levels,
whose one-hot selects are registered, into the output register. The request
and start logic has three to four levels, and the read address increment is
registered a cycle ahead so that it stays off the start path.

Top pipeline
~~~~~~~~~~~~

The tile port registers sample ``tile_valid``, ``tile_sof`` and ``tile_data``
on a core edge with no logic in front of them, and the SRAM is written on the
next edge. The write address is the beat count, 0 for a ``tile_sof`` beat.
Half h of lane l of a beat of row y is written into SRAM (l + h) mod 2 of the
filling bank at address 4y + l. ``tile_ready`` is registered and leaves room for
the beat in the port register and for one more.

A pass is read from the draining bank as follows. Edge Q is the ``clk_half``
edge on which the read sequencer decides to start a pass, and the edges are
counted in core cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Clock
     - Unit
     - Registers loaded
   * - Q
     - ``clk_half``
     - read sequencer
     - read registers (beat, pass, bank, active or skip)
   * - Q+1
     - ``clk_core``
     - tile buffer
     - SRAM read of lanes 0 and 1 from both SRAMs of the bank, and the one-hot SRAM select of each 32-bit group
   * - Q+2
     - ``clk_half``, ``clk_core``
     - lane feed, tile buffer
     - lanes 0 and 1 and the pass markers in ``clk_half`` registers, and the SRAM read of lanes 2 and 3
   * - Q+3
     - ``clk_core``
     - lane feed
     - lanes 2 and 3 in a ``clk_core`` register, which still holds them at Q+4
   * - Q+4
     - ``clk_half``
     - lane feed
     - ``cov_*`` output registers, two ``clk_half`` cycles after the decision
   * - Q+6
     - ``clk_half``
     - lane
     - pin registers (edge H of the lane pipeline)

At each ``clk_half`` edge the read sequencer starts the next pass when all of
these hold:

- no pass is being read, or beat 127 of the current pass is in the read register
- frame n is complete in its tile bank
- band 0 of the pass has been written to every lane, which the factor fetch
  does only once map n is complete
- no registered ``cov_hold`` is high
- at least six ``clk_half`` cycles have passed since the previous start or
  skip, the time in which a start comes back as ``cov_hold``
- with the skip credit at zero, the previous pass cannot still underrun (see
  below)

The sequencer keeps a copy of the lanes' shot timing from the strobe that
lane 0 registers: a shot starts once it is strobed and the shot before it has
run 256 core cycles, whether its pass has landed or not, exactly as in each
lane's shot sequencer. A pass's last beat reaches the lanes' pair counts 20
core cycles after it is sent, and a skip 20 core cycles after it is decided.
Until then the next start is held while the previous pass's own shot has
started or can start first, either because the shot before it ends earlier or
because the lanes are idle with a strobe on its way. The hold lasts until that
shot's underrun reaches the skip credit, three core cycles after the shot
starts, or until the pass has landed. A held pass is therefore skipped when the
pass before it underruns, and started otherwise. At the full shot rate a pass
lands six core cycles before its shot starts, so the hold costs nothing while
the stream keeps up.

A held pass starts about 20 core cycles late, so the previous pass's shot must
then start at least as much after that pass lands, or the held pass cannot be
complete when its own shot follows. While a pass is held and the previous
pass's shot is neither started nor strobed, the sequencer therefore holds the
fan-out's ``shot_ready`` low from four core cycles before the previous pass
lands in its copy of the shot timing until 18 core cycles after the held pass
starts. The first strobe that this readiness refuses would have started its
shot in the copy four core cycles after the readiness fell. A strobe taken
earlier starts the previous pass's shot before that pass is complete, so the
shot underruns and the held pass is skipped. A strobe taken after the wait
starts it late enough, and both shots stream complete.

While the skip credit is nonzero, the pass is sent as ``cov_skip`` instead, the
credit drops by one and ``skipped`` is set. The credit is 4 bits, saturates at
15 and counts the core cycles in which any lane's ``stat_underrun`` pulse
arrives. The frame count ``frames_finished`` steps at the end of pass B or a
pass-B skip, which frees the tile bank. A second count, ``frames_released``,
steps when pass B starts or is skipped, which releases the frame's factor bank
to the density port. The fetch then has at most bands 1 to 3 of that pass
left to read, the last of them at most 83 ``clk_half`` cycles later, while the
next map's first factor write into the bank comes at least 72 ``clk_quarter``
cycles after its first sample.

The factor fetch starts on the ``clk_half`` edge t on which it sees the first
beat of band b in the read register, or a skip. It fetches band b + 1, or band
0 of the next pass after band 3 or a skip. Once ``maps_complete`` shows the
map, it runs a schedule of 23 steps. Each of the two grid rows is read as five
words into a 272-bit row buffer, and entries c = 0 to 4 are then written to the
four lanes in parallel. The writes land from t+8 to t+23, against a limit of
t+31, the edge on which the first beat of the next band enters the read
register. Band 0 of the next pass is ready by t+24, and beat 127, on which
that pass is decided, enters the read register at t+30. Factor store read data is valid one ``clk_half`` cycle
after the read.

The strobe fan-out registers ``shot_strobe`` at the port and fans it out to the
lanes through one register with a bit for each lane. The lanes' ``shot_ready``
outputs are registered in the top and ANDed, with the read sequencer's wait
around a held pass (Top pipeline). The clock divider and the reset
pipe are described under Dividers and phase and under Resets.

Density path
~~~~~~~~~~~~

The port registers sample the pins on ``clk_core``. The sample count places
each sample, three gather registers and the closing sample form a word of four,
and the word enters a two-word queue. The head of the queue is a plain
``clk_core`` register that the ``clk_quarter`` word register reads. Its load
enables are registered from ``phase`` == 3, one edge ahead, because each drives
72 bits. ``dens_ready`` is registered and is high only while the queue's tail
stays free. The rest of the path runs on ``clk_quarter``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Registers loaded
   * - 1
     - port
     - word register, the handoff from ``clk_core``
   * - 2
     - horizontal filter
     - symmetric pair sums of the 12-sample window
   * - 3
     - horizontal filter
     - two partial weighted sums
   * - 4
     - horizontal filter
     - filtered word, rounded and saturated. The line buffers are read on this edge.
   * - 5
     - vertical filter
     - rotation of the eight buffer outputs and the pair sums. The filtered word is written into the buffer of the oldest line on this edge.
   * - 6
     - vertical filter
     - two partial weighted sums
   * - 7
     - vertical filter
     - v word of four values
   * - 8
     - factor unit
     - denominators, computed as (G v + (B << 8)) >> 8
   * - 9 to 16
     - factor unit
     - eight divider stages of two subtract-and-select steps each (17 steps, a saturation test and then 16 quotient bits)
   * - 17
     - factor store
     - store write, and ``maps_complete`` after the last word of a map

Both filters share one weighted-sum unit (``dss_density_taps``) of two stages.
Only lines 8 to 12 of a map give vertical words, five words a line in bursts
within seven cycles, so four dividers are needed. Line 12 is never read back
and is not stored. The kernel is taken by the horizontal filter with the map's
first output word, and the rest of the configuration by the vertical filter
with the map's first vertical word.

Control
~~~~~~~

The ring node finds the byte positions of a frame from the idle cycle before
it. Its frame decoder and forward stage have no reset. A write of 1 to
``CONTROL`` bit 0 sets a pending bit, and the transfer starts one ring cycle
after byte 3 once no transfer is busy. The held registers
(``u_ring_node.held_config[81:0]``) take the live registers on that cycle, so
commits made while a transfer is busy merge into the next transfer.

The request crosses into the core through ``u_transfer.u_cfg_request_sync``,
and the core copy (``u_transfer.cfg_word``, ``cfg_loaded``) loads on its
synchronized rise. The acknowledge returns through ``u_cfg_ack_sync``. Status
runs the other way on a handshake that the ring domain repeats without pause.
On a new synchronized request (``u_status_request_sync``) the core loads its
held status (``u_transfer.status_held[6:0]``) and acknowledges, and the ring
domain takes the held status into ``ring_status`` and ``reload_request`` once
the acknowledge arrives through ``u_status_ack_sync``.

Registers without reset are the forward stage, the frame decoder, the held
configuration, the four synchronizers (their reset input is tied low), the
core's two acknowledges, which follow their request even in core reset, and
the held status. Elsewhere only datapath registers and flags qualified by a
valid bit go without reset, the lanes' two factor sets among them, since both
are written before use.

Latencies
~~~~~~~~~

The requirements allow at most six core cycles from the shot strobe to the
first slot word. With no shot streaming, edge E samples the strobe and word 0
is in the output register on E+5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Registers loaded
   * - E
     - strobe fan-out
     - port register. ``shot_ready`` falls on the same edge.
   * - E+1
     - strobe fan-out
     - fan-out register above the lanes
   * - E+2
     - shot sequencer
     - lane strobe register
   * - E+3
     - shot sequencer
     - read request (one-hot read enable, address, member and pair), and ``stat_underrun`` when the shot is missing
   * - E+4
     - slot store, shot sequencer
     - SRAM read, and the one-hot select register
   * - E+5
     - shot sequencer
     - output register with word 0, ``slot_valid`` and ``slot_start``

A lane's ``shot_ready`` reflects the strobe from E+4, and the top registers it
at E+5. The top holds ``shot_ready`` low through E+5, so it can rise again at
E+6 at the earliest, and a strobe held high for two cycles is taken once. A
strobe taken while a shot streams is queued. Its word 0 is loaded on the later
of E+5 and the edge after the streaming shot's last word, so its shot follows
with no gap unless the strobe is taken while one of the last five words is on
the outputs.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - ``cov_first`` sampled by the lane's pin register to the first slot store write
     - 7 ``clk_half`` edges, 14 core cycles (16 from the top's launch edge, 20 from the read sequencer's decision)
   * - reader's start edge (E+3) to ``cov_hold`` falling
     - 4 or 5 core cycles
   * - writer behind the reader in a pair
     - at least 12 words, even for a ``cov_first`` that reaches the pin register on the reader's start edge. The smallest distance seen in the testbench was 23 core cycles when the feed waits on ``cov_hold``, and 251 at full rate.
   * - first sample of a map to ``maps_complete``
     - 109 ``clk_quarter`` cycles (436 core cycles)
   * - the tile port taking a frame's last beat to the start of its pass A, with the map complete and no pass being read
     - at most 7 core cycles, 6 on every other ``clk_half`` phase (the longest seen at the ports in the held-pass sweep)
   * - the density port taking a map's last sample to the start of its frame's pass A, with the frame complete and no pass being read
     - at most 126 core cycles (the longest seen at the ports in the held-pass sweep)
   * - a pass's start to its last beat in the lanes' pair counts
     - 274 core cycles (254 to the last beat's launch, 20 to the lanes)
   * - commit (the ring edge that takes byte 3) to ``cfg_loaded``
     - at most P + 3T (about 10 core cycles) with no transfer in progress, and 7P + 3T (about 50 core cycles) when a transfer had just started
   * - release of the core reset to ``cfg_loaded``, with a commit made since the last ring reset
     - at most 12P + T, 82 core cycles (81 measured). ``tile_ready`` and ``dens_ready`` rise on the next edge, at most 12P + 6T (87 core cycles) after the pin rises (85.8 measured, Port figures in runs/).
   * - reset pin rising to release
     - the fourth edge of its clock for the top's units and the ring domain, and the fifth core edge for the lanes
   * - ``stat_underrun`` to ``slot_start`` of the blanked shot
     - 2 core cycles

P is the ``clk_ring`` period and T the ``clk_core`` period. ``cov_hold`` is
high during reset and falls on the first ``clk_half`` edge after it. Both
divided clocks rise on the core edge after the divider's reset falls.

The reload bound follows from the status handshake. The ring domain raises
the status request every 6P, the core captures its status word on the third
core edge after each rise, and the ring domain takes the word 3P after the
rise. A word captured up to the release asks for no reload, so the first that
asks is captured at most 6P + T after the release. Its transfer request rises
4P after its status request, and the core loads on the third core edge after
that, at most 10P + T after the release. A commit whose transfer request
reaches the core before the release loads nothing, and the end of that
transfer, 6P after its request, drops a reload request raised in the
meantime. The next status word then asks again, which gives 12P + T.
``STATUS`` shows the loaded bit with the next status word, at most 9P after
the load.

Known weaknesses
~~~~~~~~~~~~~~~~

Recovery from an underrun is limited by the map latency. The skips let the
lanes catch up, but map n can start only once pass B of frame n-2 has started
and then takes 436 core cycles, and pass A of frame n waits for it. Each late
pass costs one underrun and one skipped pass. Recovery depends on where the
stall ends against the pass boundaries as well as on its length. With strobes
sent as soon as ``shot_ready`` is high, tile stalls of 600 to 2,000 cycles in
steps of 50 recovered in 2,638 core cycles on average and in 4,477 at worst,
after a stall of 1,950 (release 2.2: 2,779 and 4,989), and density stalls of
600 to 2,000 in steps of 100 in 3,311 on average and 4,830 at worst. No stall
length recovered more slowly than on release 2.2. The table gives a stall of
one port starting in frame 4, with strobes sent as soon as ``shot_ready`` is
high. With strobes every 256 cycles from a free-running source the figures
depend on where the strobes fall against the shots, and the last two columns
give their range over 16 phases 16 core cycles apart; the phase that strobes
on the cycle ``shot_ready`` first rises gives the table's own figures.
Recovery is counted in core cycles from the end of the stall to word 0 of the
first shot that streams unblanked after the last blanked one. In none of the
128 runs with strobes every 256 cycles did a strobe find ``shot_ready`` low
(Release 2.4 in runs/).

.. list-table::
   :header-rows: 1

   * - Stall
     - Blanked shots
     - Recovery (core cycles)
     - Every 256 cycles: shots blanked
     - Every 256 cycles: recovery
   * - tile port, 1,200 cycles from beat 0
     - 8 to 19
     - 2,667
     - 7 to 12
     - 1,547 to 2,667
   * - density port, 800 cycles from sample 100
     - 8 to 14
     - 1,934
     - 3 to 8
     - 1,134 to 2,238
   * - density port, 1,000 cycles
     - 8 to 17
     - 2,502
     - 7 to 10
     - 1,894 to 2,614
   * - density port, 1,200 cycles
     - 8 to 21
     - 3,326
     - 9 to 14
     - 2,254 to 3,342
   * - density port, 1,400 cycles
     - 8 to 22
     - 3,382
     - 12 to 16
     - 2,838 to 3,702
   * - density port, 1,600 cycles
     - 8 to 25
     - 3,950
     - 15 to 18
     - 3,358 to 4,062
   * - density port, 1,800 cycles
     - 8 to 29
     - 4,774
     - 17 to 22
     - 3,718 to 4,790
   * - density port, 2,000 cycles
     - 8 to 30
     - 4,830
     - 21 to 24
     - 4,446 to 5,150

The tile SRAMs stand against the north edge under the tile port, so the
port's input buffers sit in the channels beside them and drive about 54 um
across them to the sampling registers. With every coupling doubled those wires
made the ``tile_data`` inputs miss flat setup by up to 3.4 ps in release 2.1
and by 0.4 ps in release 2.2, and their hold with no coupling misses by 3.3 ps
on the views in release 2.2. A metal-only change cannot shorten them without
taking the same time off their hold. A later base can leave a band of rows
between the edge and the SRAMs for the buffers.

The lane's hold repairs read the function mode, and its hold repair after the
tree reads ``scan_in`` 15 ps earlier than the constraints give it, so that
scan mode's hold at those pins is covered as the top's are. On seven chain
heads that capture on ``clk_half`` the repair stops short of those 15 ps,
because the function mode's 370 ps input budget leaves their setup no more
room. A planned ``scan_en`` tree in the lane belongs in a later base; the
repair puts 126 buffers on the ``scan_en`` nets in release 2.2.

Each lane queues one strobe. A source that strobes as soon as ``shot_ready``
is high gets back-to-back shots at 256 core cycles with no margin, and a strobe
sent while ``shot_ready`` is low is ignored and sets ``strobe_lost``.

The skip credit counts the core cycles in which any lane's underrun pulse
arrives, not the shots. Lanes that underran in different cycles for one shot
would add two credits and skip one pass too many. The lanes run in lockstep
from one strobe and one feed, so this is not seen. The credit saturates at 15,
and no run has reached that.

In the full-rate workload the writer trails the reader by 251 core cycles,
five short of the 256 at which shot n would not be complete when shot n-1
ends.

The shot counts of a pair are 8 bits, so a late shot that completes could be
taken for a later one only if the writer fell 512 shots behind.

The held registers take the live registers when a transfer starts, not when
the commit is written. A commit made while a transfer is busy therefore also
carries live writes made after it, up to the start of its transfer.

Of the mutants that sign-off draws at the top, four of the 30 over all
modules and three of the 20 in control logic survive the testbench. Five
change nothing at the block's ports and ring registers, one matters only in
capture mode with the resets released, which the specification leaves
undefined, and one, a density map restarted by ``dens_sof``, only delays
``dens_ready`` by one ``clk_quarter`` cycle, which the density rate allows
(Mutant survivors in runs/).

The sign-off command's RTL check proves each level's synthesized netlist
against the RTL point by point, but not all points: 468 of the top's 19,283
(the factor unit's ``denominators``) and 714 of the lane's 7,436 (the dose
unit's ``dose_value``) rest on 20,000 random cycles in 64 runs, with no
difference found. The project's own equivalence check (``make equiv``)
proves each routed netlist equal to the RTL at every output and every macro
input (276 and 2,688 at the top, 69 and 584 in the lane), with registers
free rather than paired, the RTL starting in whichever state serves,
``scan_en`` held at 0 and glitches not looked for. It covers what those registers do at the pins, but not each
register's next state on its own.

Release 1.1 meets its power aim at the top by 0.05 mW (113.05 mW against
113.1 mW). Between the recovery runs, small changes of placement moved the
clock tree between 272 and 374 cells and its power by up to 0.12 mW, so a
later layout change can cross the aim. The SRAMs' figure in the power check
counts the switching of the top's wires at the SRAM outputs; with fewer
buffers there it rose from 41.19 to 41.31 mW, while the SRAMs' specified
41.0 mW is unchanged. The planned tree of ``scan_en`` has ``BUFx2`` leaves of
up to 48 loads, which the router's slew estimate finds too weak, so repair
added 123 buffers behind them (Top cell growth, release 1.1).

No check analyses noise or glitches. Sign-off's timing counts coupling
capacitance as capacitance to ground, and release 1.1 turned off the router's
noise cures at the top. Measured with the router's coupling report (Coupling
in runs/), 165 of the 672 nets into the lanes carry more than half of their
load and more than 10 fF as coupling in release 1.1, against none in release
1.0, as do four reset nets and ten SRAM input nets. The next base release
should shield the lane clock spines and the asynchronous reset nets, and give
the flagged data nets repeaters or double spacing, and then measure again.

These were open for the next base release, since release 1.2 keeps the base
layout: the ``scan_en`` tree's weak leaves, the power margin of 0.05 mW, the
coupling above, and spare cells. Release 2.0 (Release 2.0: a new base of both
levels) takes them up. In release 2.0 the repeater rule places 1,315
repeaters at the top, more than six times the 200 that the power aim allowed
for, and the block meets its aim by 0.2 mW (113.2 mW). The spares take 1.85%
of the top's standard-cell area rather than the 1% first estimated. The
coupling screen still fails one SRAM input at the top, a net whose SRAM pin
lies within the repeaters' 40 um of its driver but which also feeds another
SRAM input's repeater chain, so the rule that measures each pin's distance
alone misses it. Timing with coupling misses flat setup by 2.6 ps on a
``tile_data`` input, whose pins lie over the tile SRAMs so that the ports'
nets cross the SRAMs beside the rest of the bus, and the lane's scan-mode
hold by 1.0 ps on ``scan_in[2]``, which no repair times, since the repairs
read the function mode. In trial builds a scan-mode hold round in the lane's
coupled repair took that path to +13.2 ps, and a repeater rule that measures
the whole net passed the SRAM inputs but failed a reset net instead; neither
was carried into the release. The lane has
no planned ``scan_en`` tree, and the repair puts 139 buffers on its nets.
In release 2.2 the top meets its power goal by 0.08 mW (113.32 mW), the
coupling screen passes at both levels, and timing with coupling misses hold
on two input ports by up to 3.3 ps and setup by 0.4 ps (Release 2.2: a new
base with the port mends).

Memories
--------

The block holds 30 SRAMs, all from the ASAP7 kit, each behind its wrapper.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Level
     - Ports
     - Write clock
     - Read clock
     - Organisation
   * - Tile buffer
     - ``fakeram_256x128``
     - 4
     - top
     - one read or write port
     - ``clk_core``
     - ``clk_core``
     - two banks of two SRAMs, a frame in each bank
   * - Line buffers
     - ``fakeregfile_128x64``
     - 8
     - top
     - one write, one read
     - ``clk_quarter``
     - ``clk_quarter``
     - one previous filtered line in each, four values a word
   * - Factor store
     - ``fakeregfile_64x64``
     - 2
     - top
     - one write, one read
     - ``clk_quarter``
     - ``clk_half``
     - one bank in each, four factors a word
   * - Slot store
     - ``fakeregfile_128x64``
     - 4 a lane, 16 in all
     - lane
     - one write, one read
     - ``clk_half``
     - ``clk_core``
     - two pairs, a shot in each pair

A tile bank holds a frame in 2 x 256 words of 128 bits. A tile beat writes one
word of 32 beams into each SRAM of the filling bank, and the read sequencer
reads both SRAMs of the draining bank in each core cycle of a pass. The filling
bank is only written and the draining bank only read, so the single port is not
contended.

A line buffer holds one horizontally filtered line of 17 values of 16 bits in
five words. From the ninth line of a map on, the new line is written into the
buffer of the oldest line, and each word of the oldest line is read at least
one cycle before the new word replaces it.

A factor bank holds one map's 85 factors at address 5gy + (gx >> 2), with
factor gx in bits 16(gx mod 4)+15 to 16(gx mod 4). Map n is written into bank n
mod 2, and frame n is interpolated from the same bank.

A slot pair holds one shot of 256 words. Word 2a sits in the even member and
word 2a+1 in the odd member, both at address a. The writer fills both members
at one address per ``clk_half`` cycle, and the reader reads one member per core
cycle.

The simulation models of the macros are written for the project, with the pins
of their LEF views and a one-cycle read. The single-port model returns X on its
read data after a write or an idle cycle, so read data is used only in the
cycle after a read. The register-file models hold their read data between
reads. A word that is read and written on the same edge reads X and raises an
error. No memory of the block may do so, and the testbench asserts it on each
two-port memory.

The macros have only a typical timing view. Their clock-to-output is 218 ps,
and the constraints derate those instances by 10%, as sign-off does, so 240 ps
is used in the budgets and figures through the macros are estimates. The kit's
SRAM timing views also carry clock-pin energy (about 3.6 mW for a 256x128 at
1.35 GHz), while sign-off adds the specified power of each macro on top. The
sign-off configurations therefore read build-time copies of these views with
internal and leakage power removed, and the macro power is then the specified
4 mW for a 256x128 and 2.5 mW for each smaller SRAM.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - port, from the chip PLL
     - 740.7 ps
     - 22 ps
     - 8 ps
   * - ``clk_half``
     - clock gate on ``clk_core``, one edge in two
     - 1481.4 ps
     - 44 ps, 22 ps to the other ratios
     - 8 ps
   * - ``clk_quarter``
     - clock gate on ``clk_core``, one edge in four
     - 2962.8 ps
     - 89 ps, 22 ps to the other ratios
     - 8 ps
   * - ``clk_ring``
     - port, asynchronous to ``clk_core``
     - 5 ns
     - 150 ps
     - 8 ps

Setup uncertainty is the source jitter, 3% of the period. Hold carries 8 ps. No
skew placeholder is added once clocks are propagated. The flow may use one
before clock tree synthesis and removes it afterwards. The divided clocks are
generated clocks on the clock-gate outputs, created with ``-edges`` so that
their period follows the gating pattern. Paths between ratios stay timed, with
22 ps of setup uncertainty and no exception. Insertion and skew limits are
given under Clock budgets below.

Dividers and phase
~~~~~~~~~~~~~~~~~~

``clk_half`` and ``clk_quarter`` are ``clk_core`` through two clock-gate
cells. A two-bit phase counter ``phase`` on ``clk_core`` counts 0, 1, 2, 3
and is held at 0 in reset. The enables of the gates are registered values::

  half_enable    = reset or phase[0] == 0
  quarter_enable = reset or phase == 0

Each enable is registered from the phase before the edge (``phase[0]`` == 1
and ``phase`` == 3), which gives these values after it. The gates are
``u_clock_divider/u_half_gate/u_icg`` and
``u_clock_divider/u_quarter_gate/u_icg``, and the generated clocks are defined
on their ``GCLK`` pins.

The enable of a gate after core edge k decides whether edge k+1 passes. In
reset both gates pass every edge, so the divided-domain registers take the
synchronous reset. The reset falls after edge R. Both divided clocks rise
together on edge R+1 and then every second and fourth edge, and the
``clk_quarter`` gate opens only in cycles in which the ``clk_half`` gate opens.

Core logic that hands data to a divided domain reads ``phase``. After edge k,
``phase[0] == 0`` means that edge k+1 is a ``clk_half`` edge and ``phase == 0``
that it is a ``clk_quarter`` edge. In scan mode the test enable of the gates
(``scan_mode``) holds both open.

Clock trees
~~~~~~~~~~~

The clock root and the dividers sit at the centre of the strip, just south of
the ``clk_core`` pin. ``clk_core``, ``clk_half`` and ``clk_quarter`` start
there, so their trees can be balanced against each other. The tree builder
builds the register trees. The SRAM clock pins and the lanes' clock pins are
taken off their nets while it runs, because the builder balances registers,
not pins. Left on their nets, the SRAMs would get a tree of their own, and
the two clock pins of one lane came out up to 50 ps apart. After the tree is
built, each SRAM clock pin gets a leaf buffer of its own, a copy of the
nearest register leaf's buffer on the same parent net, placed at the pin, so
the SRAMs hang on the register tree of their clock. Hung on the nearest leaf
net itself, a lane's read clock arrived 243 ps after the lane's pin against
125 to 130 ps for the registers (Lane clock tree and routing in runs/).

The lanes' ``clk_core`` and ``clk_half`` pins sit at the centre of each lane's
north edge and are reached by two spines, one for each clock, built after the
tree. A spine starts with a buffer beside its source (the ``clk_core`` pin or
the output of the ``clk_half`` gate) and runs down the centre of the strip to a
trunk buffer 14 um above the lanes' pins, just inside the strip and above the
feed buses in the channel. From there one branch buffer for each pair of
neighbouring lanes (``u_lane0`` with ``u_lane1``, ``u_lane2`` with
``u_lane3``), placed halfway between their pins, drives both pins, so all
four lanes are reached over equal wires. The ``clk_half`` gate takes the
clock port's net directly, not the tree's root buffer, which would add about
35 ps to its spine. Delay cells in front of the earlier spine's root match the
two spines to within 12 ps at the lanes' pins.

The spines are planned to reach the lanes' pins at T = 190 ps at the slow
corner. The top's trees of ``clk_core``, ``clk_half`` and ``clk_quarter`` are
then delayed at their roots until the mean arrival of their registers lies
within 12 ps of the spines' arrival plus 140 ps. The lanes' inner latency is
about 150 ps (136 to 170 ps at the slow corner by clock and lane, in Clock
report, flat, in runs/). The 140 ps is that latency less 10 ps, which keeps
the top's latest registers within the 380 ps ceiling of ``clk_core``. In the
lane, the ``clk_core`` tree, which clocks a twentieth of the registers of
``clk_half``, is delayed at its pin until its mean arrival lies within 12 ps
of that of ``clk_half``.

Spines and trunks (tree nets that clock no register or macro) are routed at
double width and spacing. The record of the top's clock trees in runs/ (Top
clocks and lane spines) gives these nominal arrivals at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - lanes' ``clk_core`` pins
     - 180 to 182 ps
     - T +- 15 ps
   * - lanes' ``clk_half`` pins
     - 181 to 182 ps
     - T +- 15 ps
   * - largest difference between the two pins of one lane
     - 1.2 ps
     - 30 ps
   * - top's ``clk_core`` registers
     - 310 to 354 ps
     - 380 ps
   * - top's ``clk_half`` registers
     - 294 to 350 ps
     - 450 ps
   * - top's ``clk_quarter`` registers
     - 348 to 399 ps
     - 450 ps

At the fast corner the spines reach the pins at 110 to 112 ps. The
``clk_quarter`` gate still takes the tree's root buffer, so its registers lie
about 25 ps behind those of the other two clocks at both corners.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the top's registers. Each input is
driven by ``BUFx2_ASAP7_75t_R`` and each output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Input and output delay
   * - Core clock
     - ``clk_core``
     -
     - north, centre
     -
   * - Tile
     - ``tile_valid``, ``tile_sof``, ``tile_data``, ``tile_ready``
     - ``clk_core``
     - north, centre
     - 330 ps
   * - Density
     - ``dens_valid``, ``dens_sof``, ``dens_sol``, ``dens_data``, ``dens_ready``
     - ``clk_core``
     - north, east of the tile port
     - 300 ps
   * - Shot
     - ``shot_strobe``, ``shot_ready``
     - ``clk_core``
     - west
     - 300 ps
   * - Slot
     - ``slot_valid``, ``slot_start``, ``slot_data``
     - ``clk_core``
     - south, the 66 bits of each lane below that lane
     - 260 ps
   * - Ring
     - ``clk_ring``, ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - west
     - 2.5 ns
   * - Reset
     - ``rst_core_n``, ``rst_ring_n``
     - asynchronous
     - west
     - one destination period, see Crossings
   * - Scan
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core`` or ``clk_ring`` at 10 ns in ``scan``
     - west
     - 3 ns in ``scan``

The slot budget is short because the serializers abut the block. Ring frames
address a block by a hop count, so the block needs no strap pins.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's port budgets are derived from the top's budgets and wiring, and are
not among the specification's limits. They count from the mean arrival of the
lane's registers on the pin's clock, on which the top's registers are also
balanced. The lane's sign-off configuration holds the same figures.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Maximum delay
     - Minimum delay
   * - ``rst_n``, ``cfg_mirror``, ``cfg_blank``, ``shot_strobe`` in
     - ``clk_core``
     - 370 ps
     - 20 ps
   * - ``shot_ready``, ``stat_underrun`` out
     - ``clk_core``
     - 370 ps
     - 0
   * - ``slot_valid``, ``slot_start``, ``slot_data`` out
     - ``clk_core``
     - 420 ps
     - 8 ps
   * - ``cov_*``, ``fac_*`` in
     - ``clk_half``
     - 740 ps
     - 20 ps
   * - ``cov_hold`` out
     - ``clk_half``
     - 740 ps
     - 0
   * - ``scan_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk_core``
     - 370 ps
     - 0

A core-rate pin gets half the core period. The top's half covers its flop, the
120 ps skew bound into the lanes and up to 300 um of buffered wire along the
strip. The slot outputs add the top's 260 ps slot budget, 40 ps of port
buffers in the band below the lane and the 120 ps bound, 420 ps in all. The
feed and factor buses run up to 275 um along the strip, so the top keeps half
the ``clk_half`` period and the lane's north-edge registers take the other
half.

The minimum delays count what the top puts in front of and behind the pins.
Every input that a flop of the top launches arrives at least 20 ps late,
because those flops are balanced on the lanes' mean register arrival and the
fastest of them has a clock-to-output of 22 ps at the fast corner with the
early derate, ahead of at least the 12 um of wire across the channel. The
slot outputs are held for at least 8 ps, the fast corner's delay of the top's
port buffer, since the top's 260 ps slot budget also counts from the mean
register arrival. The scan pins get no such credit, because in ``scan`` mode
they are driven from the block's ports. In function mode they are constant
behind the chain gates (Scan). With minimum delays of 0 the lane missed hold
at its pins by up to 41.6 ps at the fast corner, and buffering that met hold
there would have cost about twice its delay at the slow corner (Lane port hold
in runs/).

In ``scan`` every pin gets the top's 3 ns scan budget and 1 ns for the top's
wiring to the lane, 4 ns in all. The pins that the top's flops and port
buffers drive and take keep their function-mode minimum delays, because those
cells are the same in ``scan``.

Resets
------

``rst_core_n`` and ``rst_ring_n`` each pass a two-flop synchronizer with
asynchronous assertion (``dss_reset_sync``), then two pipeline registers in
``dss_reset_pipe``. The result is an active-high synchronous reset. On the core
side the second stage holds one copy for each unit (``rst_divider``,
``rst_control``, ``rst_density``, ``rst_tile``, ``rst_feed``, ``rst_fetch`` and
``rst_strobe``), which covers every ``clk_core``, ``clk_half`` and
``clk_quarter`` register of the top, and all copies release on the same edge.
The ring side ends in ``rst_ring``. Each lane gets its ``rst_n`` from
``lane_rst_n``, one more register for each lane, so a lane leaves reset one
core edge after the top.

Registers use synchronous reset because the kit's scan flops have none. Only
the synchronizers' two flops are asynchronous, and in scan mode their output is
taken from the reset pin. The reset reaches the registers through the pipeline,
so the clock of the domain must run while its reset is asserted. A reset must
last at least four cycles of that clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains reset
     - Left running
   * - ``rst_core_n``
     - core, half-rate and quarter-rate registers of the top, and the lanes
     - ring node, live and held registers, committed flag
   * - ``rst_ring_n``
     - ring node registers, live and held registers, committed flag
     - ring forward stage, core traffic on the loaded configuration

After a core reset alone, the core asks the ring domain for a reload, and
``tile_ready``, ``dens_ready`` and ``shot_ready`` stay low until the
configuration is loaded. The held registers are written only by a commit, and a
ring reset clears the committed flag, so the ring domain answers a reload only
while that flag is set and otherwise with the next commit. The ring forward
stage has no reset and always decrements the hop count, so the ring keeps
working through either reset. A frame addressed to a block whose ring domain is
in reset is passed on marked as not executed.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as in the clock table
   * - ``scan``
     - 1
     - 1
     - ``clk_core`` and ``clk_ring`` at 10 ns, dividers bypassed

In ``scan`` the gates' test enable holds them open, so all core-rooted
registers are clocked by ``clk_core``. Setup uncertainty in ``scan`` is 300 ps
and hold uncertainty 8 ps. The block is reset after scan and before functional
use.

In ``func``, ``scan_mode`` is low and closes the AND gate at the head and the
tail of every chain (Scan). Every ``scan_out`` is then 0, and nothing from
``scan_in`` reaches a register. The function-mode constraints hold
``scan_mode`` and ``scan_en`` at 0. At the top, the lanes' timing view cannot
show their gates, so the top's constraints hold the lanes' ``scan_out`` pins at
0 and make ``scan_in[31:0]``, which feed only the lanes' chains, false paths.
The flow frees ``scan_en`` (and in the lane ``scan_mode``, which reaches only
the chain gates) while it repairs timing, so that the shift paths get their
hold repair too, and times no path from these inputs themselves.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Between
     - Kind
     - Handling
   * - ``clk_core``, ``clk_half``, ``clk_quarter``
     - synchronous ratios
     - timed, without synchronizers, with 22 ps of setup uncertainty between ratios and a skew bound at each crossing register pair
   * - ``clk_ring`` to ``clk_core``
     - asynchronous
     - configuration held in the ring domain, four-phase request through a two-flop synchronizer, core copy loaded on the request's synchronized rise
   * - ``clk_core`` to ``clk_ring``
     - asynchronous
     - status, by the same scheme in the other direction
   * - ``rst_core_n``, ``rst_ring_n``
     - asynchronous reset
     - reset synchronizers

The synchronous crossings are the tile buffer into the lane feed, ``cov_hold``
back to the read sequencer, the density port into the filter, the factor store
from its write port to its read port, the map and frame counts
(``maps_complete``, ``frames_finished``, ``frames_released``), the configuration into the lanes, the
slot store with its complete flags and the reader's start, and the reset tree
into the divided domains. Each path is timed from its launching edge to the
next capturing edge, which is one core period between ``clk_core`` and a
divided clock and one ``clk_half`` period between the two divided clocks. No
multicycle path is declared.

The core copy is loaded from the held registers only on the synchronized rise
of the request. The held registers are written only by a commit, and a commit
waits while a transfer is busy, so they are stable whenever a request is high.
A reset that drops the request loads nothing. Each asynchronous path gets
``set_max_delay -ignore_clock_latency`` of one destination period (740.7 ps
into ``clk_core``, 5 ns into ``clk_ring``) and ``set_false_path -hold``. The
held data then settles at least one destination edge before the synchronized
request loads it. The reset pins are bounded in the same way by the period of
the clock whose synchronizer they enter.

A loaded configuration takes effect at the next frame boundary, which is the
start of pass A for the lanes and the start of a density map for the filter and
the factor unit. Factor banks swap only at frame boundaries, so both passes of
a frame use one bank and one configuration.

Internal interfaces
-------------------

Lane interface
~~~~~~~~~~~~~~

``dss_lane`` has no parameter override. Ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_half``
     - in
     - 1
     -
     - clocks from the top
   * - ``rst_n``
     - in
     - 1
     - ``clk_core``
     - synchronous reset, active low, for both domains
   * - ``cov_valid``
     - in
     - 1
     - ``clk_half``
     - coverage beat
   * - ``cov_first``
     - in
     - 1
     - ``clk_half``
     - beat 0 of a pass
   * - ``cov_pass``
     - in
     - 1
     - ``clk_half``
     - 0 for pass A and 1 for pass B, valid with ``cov_first`` or ``cov_skip``
   * - ``cov_skip``
     - in
     - 1
     - ``clk_half``
     - one-cycle pulse marking a skipped pass (no beats)
   * - ``cov_data``
     - in
     - ``4*COLUMNS``
     - ``clk_half``
     - beat b of a pass holds row y = b >> 1 and beams x = 32(b mod 2) + i in bits ``4i+3:4i``
   * - ``cov_hold``
     - out
     - 1
     - ``clk_half``
     - the lane cannot take another pass start or skip
   * - ``fac_valid``
     - in
     - 1
     - ``clk_half``
     - factor write
   * - ``fac_index``
     - in
     - 4
     - ``clk_half``
     - entry 5r + c, with r = 0 or 1 and c = 0 to 4
   * - ``fac_data``
     - in
     - 16
     - ``clk_half``
     - factor F[b+r][4l+c] for band b of lane l
   * - ``cfg_mirror``, ``cfg_blank``
     - in
     - 1
     - ``clk_core``
     - lane configuration, static between loads
   * - ``shot_strobe``
     - in
     - 1
     - ``clk_core``
     - one-cycle strobe from the top's fan-out register
   * - ``shot_ready``
     - out
     - 1
     - ``clk_core``
     - queue free and (streaming or next shot complete or blank)
   * - ``stat_underrun``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse for each underrun
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains, with ``scan_out`` tied low in the RTL and gated by ``scan_mode`` at both ends in the netlist
   * - ``slot_valid``, ``slot_start``
     - out
     - 1
     - ``clk_core``
     - from the output register
   * - ``slot_data``
     - out
     - 64
     - ``clk_core``
     - from the output register

Rules between the top and a lane:

- A pass is 128 beats on consecutive ``clk_half`` cycles, with ``cov_first``
  on beat 0. A pass start (``cov_first``) or skip (``cov_skip``) is sent only
  when the top's registered copy of every ``cov_hold`` is low, and at least
  six ``clk_half`` cycles after the previous start or skip, the first cycle in
  which that copy reflects it.
- The lane raises ``cov_hold`` no later than the cycle after a start or skip
  reaches its input register, whenever it could not take the next one. It may
  take pass n (or skip n) once shot n-2 has started streaming.
- The lane keeps two sets of ten factors, ``next``, written by ``fac_*``, and
  ``current``, used by the interpolator. When beat 0, 32, 64 or 96 of a pass
  (the first beat of band b = beat / 32) leaves the pin registers, ``next``
  is copied to ``current``. The top writes the ten factors for band b after
  the cycle of the first beat of band b-1 (band 3 of the previous pass for
  b = 0) and before the cycle of the first beat of band b. A skip copies
  nothing.
- ``cfg_mirror`` and ``cfg_blank`` are sampled when a pass-A start or skip
  enters the input register, and hold for that frame. The top changes them
  only in the cycle in which it sends a pass-A start or skip.
- The strobe reaches the lane input register two edges after the top samples
  it (top input register, fan-out register). The lane registers the read
  request on the next edge, the SRAM reads on the one after, and the output
  register loads word 0 on the edge after that.
- ``shot_ready`` of the lane reflects a strobe from the second edge after the
  strobe enters the lane's input register.
- ``stat_underrun`` pulses in the cycle in which a blanked shot replaces a late
  one. It does not pulse for a skipped shot.

Top units and their interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dss`` instantiates the units below. Signals are on ``clk_core`` unless stated
otherwise.

``dss_density_path`` (density filter, line buffers, factor unit, factor store):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``clk_half``, ``clk_quarter``, ``rst``, ``phase``
     - in
     -
     - clocks, synchronous reset, phase counter
   * - ``dens_valid``, ``dens_sof``, ``dens_sol``, ``dens_data``, ``dens_ready``
     - in, out
     -
     - the density port, registered inside
   * - ``cfg_word``, ``cfg_loaded``
     - in
     - 82, 1
     - the core's loaded configuration
   * - ``frames_released``
     - in
     - 3
     - ``clk_half`` count mod 8 of frames whose pass B has started or been skipped, which releases their factor bank
   * - ``maps_complete``
     - out
     - 3
     - ``clk_quarter`` register holding the count mod 8 of maps written complete into their bank
   * - ``fs_read_enable``, ``fs_read_bank``, ``fs_read_address``
     - in
     - 1, 1, 5
     - ``clk_half`` factor store read at address 5gy + (gx >> 2)
   * - ``fs_read_data``
     - out
     - 64
     - ``clk_half``, one cycle after the read, with factor gx at bits ``16(gx mod 4)+15:16(gx mod 4)``
   * - ``dens_sync_error``
     - out
     - 1
     - sticky

``dss_control`` (ring node and configuration transfer):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_ring``, ``rst_ring``
     - in
     -
     - ring clock and its synchronous reset
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     -
     - ring ports
   * - ``clk_core``, ``rst_core``
     - in
     -
     - core clock and reset
   * - ``status_sticky``
     - in
     - 5
     - ``STATUS`` bits 4 to 0
   * - ``cfg_word``
     - out
     - 82
     - loaded configuration
   * - ``cfg_loaded``
     - out
     - 1
     - a configuration has been loaded since the core reset

``cfg_word`` is packed as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``, ``[15:8]``, ``[23:16]``, ``[31:24]``, ``[39:32]``
     - k0, k1, k2, k3, k4
   * - ``[55:40]``
     - N
   * - ``[71:56]``
     - B
   * - ``[79:72]``
     - G
   * - ``[80]``
     - mirror
   * - ``[81]``
     - blank

The rest of the top (clock divider, reset pipe, tile buffer and read
sequencer, lane feed, factor fetch and strobe fan-out) keeps its interfaces
internal. Their stages are listed under Units and pipeline.

Sizes and margins
-----------------

Cell areas come from the first synthesis and the placement run. Timing
through the SRAMs rests on their typical-only views, so those figures are
estimates. The outline was kept through the first full pass and is frozen with
the RTL (RTL freeze).

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Coverage of a frame
     - 16,384 beams x 4 bits
     - 65,536 bits
   * - Tile beats a frame
     - 65,536 / 256
     - 256 beats
   * - Shot of a lane
     - 4,096 beams x 4 slots / 64 bits
     - 256 words, 256 core cycles
   * - Output time of a frame
     - 2 passes x 256
     - 512 core cycles
   * - Tile port duty
     - 256 beats / 512 cycles
     - 50%
   * - Lane feed
     - 4 lanes x 128 bits per ``clk_half`` cycle
     - 256 bits per core cycle
   * - Draining tile bank
     - 2 SRAMs x 128 bits per core cycle
     - 256 bits per core cycle
   * - Pass in a lane
     - 4,096 beams / 32 beams per ``clk_half`` cycle
     - 128 ``clk_half`` cycles, 256 core cycles

The tile port needs 256 beats in the 512 core cycles of a frame, a 50% duty
throttled by ``tile_ready``. The draining bank delivers the 256 bits a core
cycle that the lanes consume when both of its SRAMs are read in each core cycle
of a pass, and the bank is read twice per frame.

Slot pair fill and stream
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane writes 128 bits per ``clk_half`` cycle into the filling pair, one
64-bit word into each member, so a pair fills in 128 ``clk_half`` cycles. That
is the same 256 core cycles in which the other pair streams out. Because
filling and streaming take equal time, the writer cannot wait for a pair to
drain. A pair is handed back to the writer as soon as its reader has started,
which is why a lane may take pass n once shot n-2 has started streaming.

Words are written and read in the same order at one word per core cycle on each
side, so the distance between the writer and the reader is set when the writer
starts and holds for the whole shot. That lag is the path from the reader's
start through ``cov_hold``, the tile read and the lane datapath, and its
implemented value is given under Latencies. It must lie between two bounds:

- at least four words, so that no word is read and written on one edge
- at most 256 core cycles, so that shot n is complete when shot n-1 ends, 512
  core cycles after shot n-2 started

The reader starts only on a complete pair. The tile buffer's read sequencer
starts a pass only when all lanes can take it, so a slow strobe rate stalls the
feed at pass boundaries and never overwrites an unread word.

A strobe that finds the next shot of a lane incomplete streams a blanked shot
from that lane and sets ``underrun``. At the full strobe rate the writer would
then stay a shot behind, and all later shots would underrun. Each underrun
therefore makes the top skip one pass, which sets ``skipped``. If the late
pass has not started, the top skips that pass itself. Otherwise the late shot
is dropped when it completes, the top skips the pass after it, and that pass
streams as one extra blanked shot with no new underrun. That pass is held back
until the late pass has landed or its underrun has reached the skip credit
(Top pipeline), since started right behind the late pass it would be late
by as much and underrun in its turn. Either way the 256 core cycles that each
skip frees let the writer catch up, so shots stay aligned with their strobes.

Throughput goal
~~~~~~~~~~~~~~~

A shot takes 2 x 4,096 / ``COLUMNS`` = 8,192 / ``COLUMNS`` core cycles. The
workload prints ``FIGURE shot_cycles N``, the core cycles between shot strobes
when the testbench strobes as soon as ``shot_ready`` is high, averaged over at
least 16 shots after the first frame, and ``FIGURE columns N``. The goal is
shot_cycles x columns of at most 8,192, which is 256 core cycles a shot at 32
columns. A strobe taken during a stream, before the last five words are on the
outputs, is queued and its shot follows the last word with no gap, so
back-to-back shots reach the goal with no margin.

Density rate
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Samples of a map
     - 25 x 13
     - 325
   * - Words of a line
     - 25 samples / 4, rounded up
     - 7
   * - Filter time of a map
     - 7 x 13
     - 91 ``clk_quarter`` cycles
   * - Time of a frame
     - 512 / 4
     - 128 ``clk_quarter`` cycles
   * - Factors of a map
     - 17 x 5, four a word
     - 85 factors in 25 words

The filter takes one four-sample word per ``clk_quarter`` cycle, which is the
port's rate of at most one sample per core cycle. The last word of a line
carries one sample, so a map needs at least 91 ``clk_quarter`` cycles (364 core
cycles) and uses 91 of the 128 in a frame. The remaining 37 cycles absorb gaps
in the density stream. The port's two-word queue sets when ``dens_ready`` is
low within a map, and the interface gives a map's timing at the port (Density
port in Murray-DSS interface). A map's 91 words reach the filter on
consecutive ``clk_quarter`` cycles, 360 core cycles from first word to last.
After a core reset, with a source that never pauses, maps 0 and 1 reach the
filter back to back, 91 ``clk_quarter`` cycles (364 core cycles) apart. Map 2
waits for its bank, and maps then settle at one per 128 ``clk_quarter``
cycles, the frame rate (Port figures in runs/). Maps and frames pair one to
one in order. Pass A of frame n waits until map n is complete in bank n mod 2,
and ``dens_ready`` is low at the start of map n until frame n-2 has released
bank n mod 2, which it does when its pass B starts or is skipped.

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``clk_core`` period
     - 740.7
   * - setup uncertainty
     - -22
   * - SRAM clock-to-output, 218 typical with 10% derate
     - -240
   * - left for the mux, wiring, the output register's setup and the skew between SRAM and register
     - 478.7

Area and outline
~~~~~~~~~~~~~~~~

The outline follows from the first synthesis and the placement run. The die
sizes below are those of the placement run, and every routed run since has
kept them.

.. list-table::
   :header-rows: 1

   * - Lane item
     - Arithmetic
     - Area (um2)
   * - Standard cells at synthesis
     - 2,998 less 1,101 of SRAM (13,833 cells)
     - 1,897
   * - Scan flops
     - 2,234 flops x 0.073 um2 that the scan flop adds
     - 163
   * - Taps
     - 1,217 x 0.108 um x 0.27 um
     - 35
   * - Slot SRAMs
     - 4 x 8.36 um x 33.6 um
     - 1,124
   * - Content
     - sum
     - 3,219
   * - Core at 63% utilization
     - 3,219 / 0.63
     - 5,110
   * - Chosen core, 78.084 um x 66.42 um
     - 62.1% utilization
     - 5,186
   * - Placed, with repair buffers
     - placement run, 63.4% utilization
     - 3,289

Utilization counts standard cells, taps and macros over the lane's core. The
lane die adds 1.08 um around the core, so it is 80.244 x 68.58 um. Its aspect
is chosen so that the 2:1 die leaves a strip of about 100 um above the lanes,
which the 84 um tile SRAMs need.

.. list-table::
   :header-rows: 1

   * - Die dimension
     - Arithmetic
     - um
   * - Width
     - 11.664 at the west end + 4 lanes x 80.244 + 3 channels x 11.772 + 11.772 at the east end
     - 379.728
   * - Height
     - width / 2 on the 0.27 um row grid (703 rows)
     - 189.81
   * - Strip
     - 189.81 - south band 8.1 - lane 68.58 - channel 12
     - 101.13

The lanes' origin and pitch (92.016 um) are multiples of 0.432 um, so that the
lanes' sites and M4 and M5 tracks fall on the top's. The die is 72,076 um2. The
top owns everything outside the four lane footprints (4 x 5,503 um2), about
50,060 um2. It holds 8,333 um2 of SRAM (4 x 1,404 + 8 x 281 + 2 x 234). The
placement run placed 36,617 um2 over the top's core, which leaves about 6,300
um2 of cells, taps, scan flops and repair buffers beside the lanes and SRAMs,
so the top is about 30% full. The strip is sized by the tile SRAMs' height and
the lane row, not by the cells.

Pins and wiring
~~~~~~~~~~~~~~~

A lane carries 180 pins on its 80 um north edge (128 of them ``cov_data``) and
66 on its south edge. The block has 641 pins: 280 on the north edge (tile port
259, density port 20, ``clk_core``), 264 on the south edge and 97 on the west
edge (shot 2, ring 19, resets 2, scan 74).

About 180 wires run from the top to each lane, so about 360 pass each side of
the centre along the strip. At half the tracks of M4 and M6 (48 and 64 nm
pitch, 36 tracks a micron together), they need about 20 um of the 28 um between
the tile SRAMs and the lanes, channel included, and M6 over the SRAMs adds
more. The buses run east and west on M4 and M6. Vertical runs in the strip,
from the tile SRAMs to the feed registers and from the buses into the lane
pins, use M5 and the two M7 tracks in three that remain.

Clock budgets
~~~~~~~~~~~~~

Insertion delay counts from the block's clock pin to the register, through the
clock gate for the divided clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, top
     - Insertion, lanes
     - Skew within a top domain
     - Skew into lanes
   * - ``clk_core``
     - 380 ps
     - 650 ps
     - 60 ps
     - 120 ps
   * - ``clk_half``
     - 450 ps
     - 765 ps
     - 60 ps
     - 120 ps
   * - ``clk_quarter``
     - 450 ps
     - top only
     - 60 ps
     -
   * - ``clk_ring``
     - not limited
     - top only
     - 60 ps
     -

The same skew bounds hold between ratios at each crossing: 60 ps for a register
pair in the top, and 120 ps for a pair with a register in a lane. With the
top's registers at their ceilings, the 120 ps bound keeps lane registers on
paths to the top below 500 ps (``clk_core``) and 570 ps (``clk_half``), which
binds before the lanes' ceilings.

The 120 ps for a lane is split as follows:

.. list-table::
   :header-rows: 1

   * - Share
     - ps
   * - spread of the lane's tree, within each clock and between them
     - 60
   * - difference between the ``clk_core`` and ``clk_half`` arrivals at one lane's pins
     - 30
   * - 5% OCV on up to 300 ps of the top's tree, early and late
     - 30

The lane is timed alone, so the top's arrival at its pins enters the lane's
constraints as source latency on each clock pin. The window is centred on T,
the spines' planned arrival of 190 ps at the slow corner, and adds 5% of T
for variation and half of the 30 ps by which the two pins of a lane may
differ:

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - ps
   * - planned arrival T
     - spines at the slow corner
     - 190
   * - variation
     - 5% of 190
     - 9.5
   * - half the pin-to-pin difference
     - 30 / 2
     - 15
   * - early source latency
     - 190 - 9.5 - 15, rounded down
     - 165
   * - late source latency
     - 190 + 9.5 + 15, rounded up
     - 215

Hold inside the lane, the slot store crossing included, is then repaired
against the full difference that the top may deliver. The spines keep each
lane clock pin within 15 ps of T, and the top's registers lie 140 ps behind
the pins (Clock trees). A path between the top and a lane then sees at most
90 ps. The same window serves every corner. At the fast corner the spines
arrive at 110 to 112 ps, but the lane's port budgets count from the mean
arrival of its registers, so only the width of the window matters there. Its
50 ps exceed the 41 ps that 5% of 112 ps, early and late, and the 30 ps
difference need. An earlier window of 346
to 414 ps, around a planned arrival of 380 ps, was too wide for hold to be
repaired at the lane's pins (Lane port hold in runs/).

IR drop
~~~~~~~

The static drop of 3% per rail is split as 1.5% in the lane and 1.5% in the
top, because a lane's drop from its supply pins adds to the top's drop to those
pins. At the 0.7 V typical supply at which power is computed, each share is
10.5 mV.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop
     - SRAM power
   * - Lane
     - 1.5%
     - 4 x 2.5 = 10 mW
   * - Top
     - 1.5%
     - 4 x 4 + 10 x 2.5 = 41 mW

The block's SRAMs draw 81 mW in all (41 mW in the top and 40 mW in the four
lanes).

Scan
----

Flops are replaced by scan flops after the floorplan and stitched by location
after global placement. Each lane has eight chains and the top four, 36 in all
on ``scan_in[35:0]`` and ``scan_out[35:0]``. Chains 8l to 8l+7 run through lane
l, chains 32 to 34 through the top's core-rooted logic, and chain 35 through
the ring domain alone, so that ``clk_ring`` and ``clk_core`` do not share a
chain.

.. list-table::
   :header-rows: 1

   * - Part
     - Chains
     - Flops a chain in the routed netlists
     - Capacity at 2,500 flops a chain
   * - Each lane
     - 8
     - 280 to 283 (2,261 in all)
     - 20,000 flops
   * - Top, core-rooted
     - 3
     - 1,742 to 1,743 (5,228 in all)
     - 7,500 flops
   * - Top, ring domain
     - 1
     - 207
     - 2,500 flops

A chain holds at most 2,500 flops, so a load takes at most 25 us at 100 MHz.
The longest chains, 1,743 flops at the top, load in about 17.4 us. The
figures are those of the scan shift simulation on the routed netlists of
commit 1a9e3a2. In scan all core-rooted registers are clocked by
``clk_core``, through separate trees. A lockup latch is placed wherever a
chain passes from one tree to another (a lane's ``clk_core`` and ``clk_half``
trees, or the top's core and divided trees). Each lane has one, where chain 7
passes from ``clk_half`` to ``clk_core`` flops. No chain ends on the first
stage of a synchronizer. ``scan_en`` reaches the flops over a buffer tree
timed at 100 MHz.

Each ``scan_in`` port drives a buffer placed at the port. The chain's head then
passes an AND gate with ``scan_mode`` beside its first flop, and its tail an
AND gate with ``scan_mode`` beside its last flop, ahead of the ``scan_out``
port's own buffer. In function mode the chains are therefore constant at the
ports, and the long wires from the west edge to the chains need no timing
there (Modes). A scan flop passes its inverted output to the next, so a bit
leaves a chain of odd length inverted. Scan ports are declared in the RTL,
which ties ``scan_out`` low, and a simulation shifts a pattern through each
chain of the routed netlists.

Floorplan
---------

The die is a 2:1 rectangle. The four lanes stand in a row along the south edge,
``u_lane0`` at the west, with channels of 11.772 um between them and 12 um to
the top strip, and an 8.1 um band along the south edge holds the top's slot
port buffers. The top strip fills the north. Lanes are placed at 63%
utilization. The dimensions are derived under Area and outline.

In the strip, the four tile SRAMs stand in a row against the north edge at the
centre, under the tile port. Their pins lie on the left edge of each macro on
M4. The SRAMs form two mirrored pairs whose pin edges face each other across a
pin channel, and the two pairs stand back to back across the centre channel,
which lies under the ``clk_core`` pin. A pair is the two SRAMs that take the
same write word, one from each bank: from west to east ``u_ram0`` and
``u_ram2``, then ``u_ram1`` and ``u_ram3``. Each 128-bit write word then runs
to one pin channel only. The floorplan script finds the pairs from the net on
each SRAM's write data. With the pairs taken by bank, both write words ran to
both pin channels across the inner SRAMs, and global routing overflowed M6
over them (Top global routing overflow in runs/). The order by write word is
new, and its routing result is recorded in runs/.

The clock root and the dividers sit in a region at the top of the centre
channel, just south of the ``clk_core`` pin. The density filter with its eight
line buffers (two rows of four) and the two factor SRAMs sit east of the tile
buffer, under the density port. The ring node, the configuration registers,
the strobe input and the scan ports sit at the west end. The lane feed and
factor buses run along the south half of the strip and drop into the
north-edge pins of each lane. Macros keep 12 um channels, with soft blockages
over the channel mouths.

In a lane, the slot SRAMs stand along the south edge, with the shot sequencer
and output registers between them and the slot pins. The datapath flows from
the north pins southward. All lane pins are on the north edge except the slot
outputs, which are on the south edge.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Lanes route M1 to M6 and leave M7 free. The top routes M1 to M7, and every
third M7 track stays empty for the chip's rasterizer buses overhead, by a
blockage pattern in the floorplan script. M7 runs north to south at a 64 nm
pitch, so 1,978 of the 5,933 tracks across the die are kept free.

The lane's grid has M1 and M2 rails with M5 and M6 straps, and its supply pins
are its M6 straps. The top's grid repeats the lane's rails and M5 and M6 straps
in the strip and adds M7 straps on the two thirds of the M7 tracks that the
block keeps, and M8 straps, which are the block's supply pins. The lanes' M6
supply pins join the M7 straps that cross them, and the SRAMs' M4 supply bars
join the M5 straps that cross them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
   * - M5
     - north to south
     - 0.12 um
     - 5.4 um
   * - M6
     - east to west
     - 0.288 um
     - 5.4 um
   * - M7, top only
     - north to south
     - 0.032 um, one track
     - 2.688 um, 42 tracks
   * - M8, top only
     - east to west
     - 1.6 um
     - 10.8 um

An M7 strap starts on a track and covers that track and the next. VDD and VSS
start three tracks apart, each on the first track after a reserved one, and
the pitch of 42 tracks, a multiple of three, keeps every reserved track free.
With M7 at 5.376 um and M8 at 21.6 um, twice the present pitches, the top's
static IR check read 1.56% on VDD at the lanes and 1.65% on VSS at the factor
store, over the top's 1.5% share, so both pitches were halved. On the present
grid the top's whole sign-off reads 0.70% on VDD and 0.86% on VSS (Whole
sign-off in runs/).

The clock root region, in the channel between the two middle tile SRAMs, holds
the clock dividers, the reset pipeline and the trees' root buffers. The SRAMs'
2 um halos leave one M5 pair of the regular pitch in that channel, so each
rail there reaches the grid through a single via stack. In release 2.0's first
whole sign-off the VSS rail just below the region carried 0.2 mA through its
stack and read 1.63%. The top adds two M5 pairs in that channel, a quarter of
its clear width in from each side, over the core's full height.

Sign-off
--------

Each level has a sign-off configuration, which includes the specification's
limits for that level. The lane (``dss_lane``) is signed off first, as a whole
run. The top (``dss``) is then signed off with the four lanes as hardened
blocks, read through their LEF, GDS and timing views, and its run needs the
lane's run to have passed on the same GDS and RTL. The design is signed off
when one rebuild from a clean checkout gives SIGNOFF PASS at both levels and
the project's checks pass. Until then each miss is listed with its figure as
pending. Release 1.2's ECO on the top had a configuration of its own, with
a ``[frozen]`` table on release 1.1's top and the ECO's goals (Release 1.2 in
this plan); it stays with release 1.2's commit.

The sign-off command judges these groups at each level:

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - What it holds for this block
   * - function
     - design, bench, gatesim, coverage, mutants
     - the testbench runs below on RTL and netlists, coverage and mutants
   * - logic
     - size, equiv, rtl, structure, crossings, and frozen for an ECO
     - cell ceilings, equivalence, and the crossing schemes (synchronizer, qualified configuration and status, reset)
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - both modes at the slow and fast corners, periods, uncertainties, port budgets, drivers and loads, the 10% derate on the SRAMs
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - legal placement, the layer limits (M6 in the lane, M7 in the top), macro power of 4 and 2.5 mW, and 1.5% static drop at each level
   * - decks
     - drc, lvs
     - the kit's rule and layout-versus-schematic decks on the GDS
   * - project
     - lock, levels, goals, record
     - the limits in force, the lane's passing run, the goal shot_cycles x columns of at most 8,192 at the top, and the main figures against the run table

The command does not time the hierarchy flat, does not compare the lane's
timing view with its layout, and counts only a level's own registers in skew
and latency. The project's checks cover that and each target that the command
does not measure.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
   * - ``make check-constraints``
     - setup uncertainty of each divided clock on its paths within that clock, in the constraints
     - 44 ps (``clk_half``), 89 ps (``clk_quarter``)
   * - ``make check-floorplan``
     - placed design and flow settings: outline, utilization, channels, keep-outs, pin sides, macro orientation, routing layers with the M7 pattern, scan chains and lockup latches, and the SLVT share
     - 2:1 outline, 63% lane utilization, channels of at most 12 um, at most 2,500 flops a chain, at most 32% SLVT cells
   * - ``make clock-report``
     - insertion delay of each clock, skew within each domain, into the lanes and at every core-to-divided register pair, and each lane's pin window
     - as in Clock budgets
   * - ``make flat-timing``
     - setup and hold across the hierarchy, from each level's netlist and parasitics, in both modes at both corners
     - no negative slack
   * - ``make scan-sim``
     - a pattern shifted through each of the 36 chains of the routed netlists at 100 MHz
     - each bit out as shifted in, inverted after an odd number of flops
   * - ``make reset-sim``, ``make reset-sim-netlist``
     - four-state simulation of each reset, on the RTL and on the routed netlists
     - no control output unknown after reset
   * - ``make divider-sim``, ``make divider-sim-netlist``
     - ``clk_half`` and ``clk_quarter`` after reset and after scan, on the RTL and on the routed netlists
     - both rise on the same core edge

The hand-off carries the block and lane abstracts, the constraints of both
modes, the skew report and the divider simulation. ``make handoff`` writes
them with a file list, as described in Murray-DSS integration notes (Views).

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench compares the outputs with the reference model. In
each run the memory models flag a word read and written on one edge, the
six-edge latency is checked whenever a strobe finds no shot streaming, and
every ``scan_out`` must be 0 on each edge while ``scan_mode`` is low. Every run
except the workload drives random values on ``scan_in`` in function mode.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``+test=workload``
     - sustained traffic with strobes as soon as ``shot_ready`` is high, printing ``shot_cycles`` and ``columns`` and giving the activity for power
   * - ``+test=core_reset``
     - ``rst_core_n`` alone in mid-traffic after two commits and with a commit during the reset, the reload, and an access in the first cycle after release
   * - ``+test=ring_reset``
     - ``rst_ring_n`` alone in mid-traffic after one commit, ring frames for this block and further blocks during the reset, and an access in the first cycle after release, then a ring reset in capture mode (``scan_mode`` high, ``scan_en`` low, core in reset) released past the bypassed synchronizer, and both resets and the first commit after scan
   * - ``+test=underrun``
     - a late shot, the blanked shot, the sticky status, the skipped pass and the alignment of the following shots, then tile stalls of 600 to 2,000 cycles and a density stall of 1,200 with strobes as soon as ``shot_ready`` is high, the 1,200-cycle tile stall held to 12 blanked shots and 2,700 core cycles of recovery
   * - ``+test=strobe256``
     - a free-running strobe every 256 core cycles, with recovery after an underrun
   * - ``+test=slow_strobe``
     - strobes slower than the shot rate, with the feed stalled at pass boundaries
   * - ``+test=backpressure``
     - gaps in the tile and density streams, a long density stall with no bank free, then a density source of 0.70 samples a cycle with eight samples of buffering against gap-free tiles at the full shot rate, with no shot blanked
   * - ``+test=commit``
     - commits at random points of traffic, applied at the next frame boundary
   * - ``+test=edges``
     - density that varies across frame edges, checked beam by beam
   * - ``+test=double_strobe``
     - a strobe held for two cycles and strobes while ``shot_ready`` is low, then one frame alone, after whose last shot ``shot_ready`` falls on the edge after the last word and a strobe on the next edge is refused
   * - ``+test=reload``
     - core resets with the committed flag set and cleared, and with live registers written but not committed
   * - ``+test=framing``
     - tile and density framing errors and their sticky status

RTL freeze
~~~~~~~~~~

The RTL is frozen as of this version of the plan, and the outline under Area
and outline with it. From here an RTL change needs a reason from a sign-off
report, a review finding or a failing test. The reason is recorded in runs/ or
in the design review (Murray-DSS design review).

Release 1.2: per-lane mirror and blank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gives each lane its own mirror and blank bits in two new ring
registers, ``LANE_MIRROR`` and ``LANE_BLANK``, and adds a read-only
``REVISION`` register (see the interface). The configuration word grows from
82 to 90 bits, the new bits above the old, and the lane feed's per-lane
mirror and blank registers take the OR of the all-lane bit and the lane's own.
The lane is unchanged. The change adds 24 registers to the top: eight live and
eight held registers on ``clk_ring`` and eight bits of the core copy on
``clk_core``.

For release 1.2 the frozen RTL, testbench and model stayed as released, so
that release 1.1 still built from them. The RTL, testbench and model changes are patches in
``eco/`` that the build applies to copies, and release 1.2 is made as an ECO
on release 1.1's routed top, in scripted stages (``eco.mk``):

#. The patched RTL is synthesized with the top's script and settings.
#. Every input of a register, macro or lane and every output port of the new
   netlist is compared with the old one. Inputs whose cones differ in
   structure are simulated on random values and the rest proved equal by a
   combinational equivalence check, so that only the 12 register inputs whose
   function changed (the lane feed's eight mirror and blank registers and four
   bits of ``ring_out_data``) and the 24 new registers are taken. Their fan-in
   cones, 195 cells of the new netlist, are the plan.
#. The cones are copied into the routed database under new names, the new
   registers are created as scan flops, the changed registers are moved onto
   the copies, and the logic left without loads (53 cells) is removed.
#. The new cells are placed in free sites beside the cells they connect to,
   with every start cell locked. Each new register takes the clock net and
   scan enable of the nearest chain flop on its clock port and follows it in
   its chain, so no chain changes clock tree there and no lockup latch is
   needed. Only the new and touched nets are repaired.
#. The nets of the new cells and the start nets whose pins changed are routed
   again with the rest of the wiring kept, the fill is placed again, and the
   flow's finishing steps write the netlist, parasitics and the GDS with the
   lanes merged. The hand-off views are written from this database.

The base has no spare cells, so the ECO places new cells in the base layers
and changes every layer, not only metal. A mask set for release 1.2 is
therefore a full set.

The ECO may add at most twice the cells of the copied cones (390), since each
new cell is a cone cell, a new register or a buffer of the repair. No start
cell may move, and the ECO keeps release 1.1's area and power aims, with
0.05 mW more power for the new registers and their logic (about 0.035 mW at
release 1.1's 1.4 uW a register). These are the goals of the ECO's sign-off
configuration, beside the locked limits.


Release 2.0: a new base of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 places and routes both levels again from RTL. Its function is
release 1.2's: the patches of release 1.2 are part of the RTL, testbench and
model, and ``REVISION`` still reads 1. The layout changes close the items that
releases 1.1 and 1.2 left to the next base.

Spare cells are placed at both levels for later metal-only changes. A group
holds two scan flops (``SDFHx1``), two each of ``NAND2x1``, ``NOR2x1`` and
``INVx1``, one each of ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AOI22x1``,
``OAI22x1``, ``BUFx4f`` and ``AO22x1`` (the kit has no 2:1 mux cell with a
layout), and a ``TIELOx1`` whose output ties every input of the group. The
outputs are left open, and the flops are on no scan chain and no clock net.
Groups lie on a square grid of 39.6 um pitch, which leaves no point farther
than 28 um from a node, 2 um inside the 30 um reach for legalization. Nodes
inside a lane or an SRAM are dropped, every row site still out of reach gets
a group of its own, and groups keep clear of the lanes, the SRAM halos and a
band of 5 um around the spine runs. The gates are placed after global
placement, the flops after the clock tree in sites held free by placement
blockages until then, and both are set ``dont_touch`` and fixed at once,
since the repair removes or resizes unprotected cells and the tree builder
stops at a ``dont_touch`` flop. The lane has 4 groups and the top 50. At the
top the reach also has to cover the channels between the lanes and the slot
band, so the spares there take about 1.9% of the standard-cell area rather
than the 1% first estimated; they are 0.3% of the top's area with its SRAMs
and lanes.

The top's lane clock spines and the reset synchronizers' reset nets are
routed first, after global routing, each alone on M5 and M6, and held as
special wires while the rest is routed. VSS wires two tracks out on both sides
of each run, with the track between them obstructed, are tied by vias to the
straps they cross. A shield that would end within four spacings of an earlier
shield on its track stops four spacings from it, which the end-of-line rules
need. The held nets become ordinary routed nets again before the
fillers are placed, and the shields stay. No router command draws shields,
and the router's noise cures stay off. Runs keep 3 um above the lanes, where
the M5 straps that the shields join begin.

Each data input of a lane or an SRAM whose driver lies more than 40 um away
east or west gets ``BUFx2`` repeaters at most 40 um apart, after global
placement and again before global routing. Every net flagged in releases 1.1
and 2.0 had an east-west run of 45 um or more, at up to 0.245 fF of coupling
per um of wire, and 40 um is 10 fF at that rate.

A held reset net whose buffer lies within 10 um of all its loads, such as a
hold buffer beside a synchronizer, has most of its capacitance in the via
stacks at its ends, among neighbours that no shield covers, and read a share
of 0.33 in the first build. Its buffer is moved 12 um from its loads, towards
its own driver where the legalizer allows, so that the shielded run sets the
share. The obstructions beside the held runs stay until the final stage, and
the coupled repair's reroute holds the held nets as special wires, so that no
later route comes between a held net and its shield.

The planned ``scan_en`` tree's buffers are each chosen as the smallest cell
that keeps its net under 70% of the slow corner's slew and capacitance limits
on the placement's wire estimate, so that the repair adds no buffer to the
tree. The stage figures count the repair buffers on the tree after every stage
and fail on any.

The coupling screen (``make coupling-check``) and timing with coupling
(``make coupled-timing``) run on every base layout. The screen fails a net
into a lane, an SRAM or on the reset tree over a coupling share of 0.5 and
10 fF of coupling, and a clock net into a lane or a net into an asynchronous
reset pin over a share of 0.3. Timing with coupling extracts each level again
with every coupling kept by its pair of nets, checks the wire capacitance
against the flow's, and times setup at the slow corner with each coupling
doubled to ground and hold at the fast corner with none, for the lane alone,
the top on the lanes' views and the top flat, in both modes.

Both levels then repair the routed layout against that measure. A stage
between the route eco and the final stage extracts the database with every
coupling kept, repairs setup at the slow corner with the couplings doubled and
hold at the fast corner without them, legalizes only the changed cells,
reroutes the touched nets and fills again, in two rounds. Each round first
reads the port budgets' reference registers as timing with coupling names
them, one corner a session, and pins the slow corner's register for the
``-max`` budgets and the fast corner's for the ``-min`` budgets in the repair's
session. Loaded with both corners, or read on the flow's estimates, the budgets
name other registers, and the lane's port paths read hold 4 ps better than the
check. The round also runs timing with coupling's own readings of its input
database, and after the hold repair each endpoint that the check reads short
of the hold margin, or that the repair itself leaves short, gets one buffer in
front of it. The buffer is the fastest of ``BUFx2`` in SLVT, LVT and RVT and
the delay cells that meets the margin with setup at least 5 ps above zero,
with the check's slack and the repair timer's change. A path from or to a
port keeps 1 ps in the lane and 3 ps at the top, since flat timing reads it
against the level above rather than the budget. A design repair of slew and
capacitance ends the round. Setup keeps 10 ps for the reroute. Hold keeps 8 ps in the lane, for flat timing, which reads hold
inside a lane 4 to 6 ps worse than the lane alone, and 3 ps at the top, whose
own paths read the same flat and on the lanes' views. The stage fails on a
router violation, an unrouted net, or a ``dont_touch`` net whose wires moved
(spare ties and the held nets), so the shields and spares stay as placed. The
top's repair reads two further views of the lane, written from the lane's own
extraction with every coupling kept, one at the slow corner with the couplings
doubled and one at the fast corner without them. On the plain views a path
from a lane's output into the top read 2.8 ps short flat after the repair had
closed it on the views. The feed repeaters are ``dont_touch`` so that no
repair removes them, but the coupled repair lifts that for its own run and
repairs with buffer removal off, so that it may resize them: the reset pipe's
paths to the lanes pass six ``BUFx2`` repeaters and read 179 ps short with the
couplings doubled while the repeaters were fixed.

The lane's hold repair, after the clock tree and in the coupled repair, may
use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the platform
otherwise keeps from use. They give a hold repair's delay in fewer cells and
at less power than stacked buffers. At the top only the coupled repair uses
them, because in the hold repair after the tree their weak drive on the longer
top nets cost more setup than the repair could win back.

The top's goals are a cell area of at most 6,090 um2 and power at the workload
of at most 113.4 mW: release 1.2's 113.07 mW, 0.09 mW for about 200 repeaters
at 0.44 uW each, and 0.24 mW for placing five blocks afresh.

Release 2.1: a metal-only ECO on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 changes release 2.0 in its metal and via masks only. No cell is
added, removed, moved or resized at either level, and the fill stays. The
top gains ``RING_CUTS`` (0x04), a saturating count of the frames that arrive
cut short at ``ring_in``, and ``REVISION`` reads 2 (Murray-DSS interface).
The lane's scan-mode hold on ``scan_in[2]`` and the top's coupling screen
miss on ``_07294_`` are closed in the same masks.

The RTL, testbench and model changes are patches in ``eco/`` that make
applies to copies in ``build/eco``, so that ``rtl/``, ``tb/``, ``model/`` and
the base flow stay release 2.0's. Make rebuilds release 2.0's databases first
and checks both final DEFs against the digests in ``eco/base_digests.txt``.
The lane's ECO is built in ``build/dss_lane_eco``, so release 2.0's lane views
stay the only lane inputs of the top's base stages, and the top's ECO fails if
a stamp of the top's base stages has changed since the digest check. The order
is the lane's base and views, the top's base, the digest check, the lane's
ECO and views, the top's ECO with the GDS merge, the hand-off, then sign-off
and the project's own checks.

The patch netlist is written at the changed registers: the four count
registers and the D inputs of bits 3 to 0 of the ring output register. The
released D inputs differ from the new ones only when the read branch is taken
at 0x03 or 0x04, where the released read data are 0x01 and 0x00, so each new
D input is the released one ORed with the count bit at 0x04, and bits 0 and 1
are corrected at 0x03. The netlist (``eco/ring_cuts_patch.v``) uses only the
spare kinds. Where a group's two NAND2 or NOR2 or its one AND2 are not enough,
an OAI22, AOI22 or AO22 with its inputs paired stands in, so that five groups
hold the patch. It taps the registers' ``QN`` nets, the ring input at
``last_valid``'s D pin, the ring reset on the buffer tree behind
``u_reset_pipe.rst_ring`` and the released D nets. The ring input's tap, the
clear and the first count bit each reach gates of several groups, so they go
through a spare ``BUFx4f``. A SAT proof holds the netlist equal to its
behavioural description (``eco/ring_cuts_patch.sv``), and the ECO netlist is
proved equal to the patched RTL.

``scripts/eco_plan.py`` assigns each patch cell to a free spare of its master
in the six groups nearest the ring node, minimizing the half-perimeter wire
of the patch's nets by moves and swaps. Each count flop joins the nearest
``clk_ring`` leaf net and enters chain 35 ahead of the nearest chain flop,
whose scan input and enable it takes over, so the chain grows by four and
keeps its inversion. Inputs of a used spare that the patch does not need stay
on the group's tie net. The plan writes the edit list, the used spares, the
ECO's spare list (release 2.0's less the used spares) and chain list, which
the chain, clock, spare and timing checks read on the ECO layouts. The spare
check holds each input of a used spare to the net that the edit list gives it,
and an input that the list leaves out to the group's tie net.

Each level's edit reconnects pins on release 2.0's final database. The
changed nets are routed in a scratch session read from the edited DEF, in
which every other net stands as special wires of its own shapes, and their
wiring is spliced into the edited database, so that no other net's wiring
moves. A changed net is routed again whole. The lane's changed nets keep to
M2 to M4 and the top's to M2 to M5. The masks above those stay, less the vias
and wires of changed nets that release 2.0 had routed higher.

Release 2.2: a new base with the port mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 places and routes both levels again from RTL. Its RTL holds
release 2.1's function (``RING_CUTS``, ``REVISION`` 2) and two mends at the
ports. A lane's readiness no longer counts a stream whose last request has
gone out, so ``shot_ready`` falls on the edge after the last word when no next
shot is complete (Shot protocol in Murray-DSS interface). A frame releases its
factor bank when its pass B starts or is skipped, so map n+2 may start while
frame n still reads the bank's last band, and a density stream with gaps
inside the 37 spare ``clk_quarter`` cycles of a frame keeps the full shot rate
(Density rate). The reference model is release 2.0's, since neither mend
touches the arithmetic, and the testbench holds the reference of the cut-frame
count.

The floorplan, pins, clock tree plan, spare cells and the flow's stages are
release 2.0's, but for three changes at the top. A held net into the
synchronizers' reset pins gets a shielded run of at least 40 um, and the
buffer moved to give it may be a reset port's input buffer, which moves
towards its pin. The reset tree's repeater rule measures the distance to every
load of a net, the gates that take the reset among them. Both keep the
coupling screen's bounds on the new placement (Release 2.2 base in runs/).
The top's coupled repair may use the delay cells for hold, as the lane's
repairs do, which takes the top's power at the workload under its goal of
113.4 mW. The hold repair after the top's tree keeps the buffers, because with
the delay cells there the placement moved enough that the held nets' shield
vias broke the cut spacing on V5.

The ECO stages, patches and configurations of release 2.1 (``eco/``,
``eco.mk``, ``eco_top.mk``, ``eco_checks.mk``, ``signoff/dss_eco.toml``,
``signoff/dss_lane_eco.toml``, ``designs/dss_eco.json``) stay in the tree but
out of the build and CI. They apply to release 2.0's RTL and run at commit
2ee73e9.

Release 2.3: one skip per late pass, and the coupled repair read as the check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 places and routes both levels again from RTL. The top's read
sequencer holds the next pass while the previous one can still land after its
own shot starts, so that a late pass costs one underrun and one skipped pass,
and when no strobe comes after all it holds ``shot_ready`` low for 18 core
cycles from the held pass's start, so that both shots stream complete (Top
pipeline, Known weaknesses). The lanes, the model and the arithmetic are
unchanged.

The coupled repair reads the port budgets against the reference registers that
timing with coupling names, and finishes the endpoints that it leaves short on
that check's own readings, for hold with a buffer and for setup by sizing up
the buffers on the path (Release 2.0 above); the top's readings take the worse
of the lanes' views and the flat block. A design repair of slew and a second,
buffer-only hold repair end each round, and the top takes three rounds. The
clock trees' leaves aim at 50 ps of slew at the slow corner, and a held net's
shield stops four spacings short of an earlier shield on its track.

A row piece between two SRAMs whose straps leave one supply a single via stack
gets one more M5 strap of that supply: the channel beside the last tile SRAM
began just right of a VSS strap, and a clock buffer at its west end dropped
VSS 1.56%. Nets into SRAMs whose pins spread over more than 40 um get a
repeater at their SRAM pins at both levels, reset nets with loads both ways
give each side half the 40 um run, and the lane's hold repair after the tree
reads ``scan_in`` 15 ps early, as the top's does for its ports (Release 2.3 in
runs/).

Release 2.4: readiness before a late pass lands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.4 places and routes the top again from RTL, whose read sequencer
lowers ``shot_ready`` around a held pass from just before the previous pass
lands (Top pipeline). The lane, the model and the arithmetic are those of
release 2.3, and the stall table is unchanged (Release 2.4 in runs/).
