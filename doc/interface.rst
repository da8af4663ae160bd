Murray-DSS interface
====================

This is the behaviour of the block at its ports and at its ring-visible
registers. It is complete enough to write a testbench from. The sizes assume
``COLUMNS`` = 32, the value set in the design package.

Ports of the block
------------------

All signals are active high unless the name ends in ``_n``. Every port except
the clocks, resets and ring is sampled or driven by ``clk_core`` registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 1.35 GHz core clock from the chip PLL
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - resets the core, half-rate and quarter-rate domains and the lanes
   * - ``tile_valid``, ``tile_sof``
     - in
     - 1
     - ``clk_core``
     - coverage beat valid, first beat of a frame
   * - ``tile_data``
     - in
     - 256
     - ``clk_core``
     - 64 beams of 4-bit coverage
   * - ``tile_ready``
     - out
     - 1
     - ``clk_core``
     - the block takes a beat on an edge where ``tile_valid`` and ``tile_ready`` are both high
   * - ``dens_valid``, ``dens_sof``, ``dens_sol``
     - in
     - 1
     - ``clk_core``
     - density sample valid, first sample of a map, first sample of a line
   * - ``dens_data``
     - in
     - 16
     - ``clk_core``
     - coarse density sample, unsigned
   * - ``dens_ready``
     - out
     - 1
     - ``clk_core``
     - the block takes a sample on an edge where ``dens_valid`` and ``dens_ready`` are both high
   * - ``shot_strobe``
     - in
     - 1
     - ``clk_core``
     - request for the next shot
   * - ``shot_ready``
     - out
     - 1
     - ``clk_core``
     - a strobe sampled while this is high is taken
   * - ``slot_valid[3:0]``, ``slot_start[3:0]``
     - out
     - 4
     - ``clk_core``
     - per lane: word valid, first word of a shot
   * - ``slot_data[255:0]``
     - out
     - 256
     - ``clk_core``
     - lane ``l`` drives bits ``64l+63`` to ``64l``
   * - ``clk_ring``
     - in
     - 1
     -
     - 200 MHz ring clock, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - resets the ring node's registers and the configuration registers
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - 9
     - ``clk_ring``
     - ring bytes from the previous block
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - 9
     - ``clk_ring``
     - ring bytes to the next block
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - test mode and shift enable, both low in function mode (see Scan)
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36
     - ``clk_core`` or ``clk_ring`` in scan
     - chains ``8l`` to ``8l+7`` run through lane ``l``, chains 32 to 34 through the top's core logic and chain 35 through the ring domain. While ``scan_mode`` is low every ``scan_out`` is 0 and ``scan_in`` reaches no register.

Frame geometry
--------------

A frame is 256 x 64 beams. Beam (X, Y) has X from 0 to 255 (west to east) and
Y from 0 to 63 (rows in time order). Lane ``l`` covers X = 64l to 64l+63.
Coverage is 4 bits per beam, from 0 to 15.

Correction factors lie on a 16-beam grid. Grid point (gx, gy), with gx from 0
to 16 and gy from 0 to 4, sits at beam (16gx, 16gy), so a frame needs 17 x 5 =
85 factors. Points with gx = 16 or gy = 4 lie one pitch beyond the frame's far
edges.

Tile port
---------

A frame is 256 beats. Beat b carries row Y = b / 4 of lane l = b mod 4, and
``tile_data[4i+3:4i]`` is the coverage of beam X = 64l + i. ``tile_sof`` is
high on beat 0 of every frame.

The tile buffer holds two frames. ``tile_ready`` is high while a bank is free
for the frame being received, and low during a core reset and until a
configuration has been loaded after it. A bank is free again when both passes
of the frame in it have been sent to the lanes or skipped.

A frame needs 256 beats in its 512 core cycles, and ``tile_ready`` is low for
about half of that time while both banks hold frames. A source that makes
beats at no more than that average must therefore go on making them while
``tile_ready`` is low and offer them on consecutive cycles once it rises. A
source limited to one beat every other cycle must hold at least three beats
while ``tile_ready`` is low. Here and at the density port, a source's buffer
counts the beat or sample on the port. Source A puts its next one on the port
on the edge that takes the previous one, so even a buffer of one can give one
every cycle. Source B frees the place of a taken one only on the edge after,
so a buffer of one gives at most one every other cycle. With strobes at the
full rate and a buffer of one beat, the source above falls behind for good,
and every shot from the fifth frame on was blanked with source A, and from
the second frame on with source B. With two beats, source A blanked both
shots of every other frame from shot 14 or 16 on (56 or 58 of 128 shots), and
source B every shot from the eighth or ninth frame on. With three beats no
shot was blanked over 64 frames (Release 2.3 in runs/).

A beat with ``tile_sof`` that is not beat 0 discards the part of the frame
received so far, starts a new frame with itself and sets the sticky status bit
``tile_sof_error``. Beat 0 without ``tile_sof`` is taken as beat 0 and also
sets ``tile_sof_error``.

Density port
------------

Each frame has one density map, and maps and frames pair one to one in the
order received since the last core reset. A map is 13 lines of 25 samples,
line by line. Sample (i, j), line i from 0 to 12 and column j from 0 to 24,
is the density at beam (16(j-4), 16(i-4)), so the map covers the frame's
factor grid and four samples beyond it on every side. ``dens_sof`` is high on
sample (0, 0) and ``dens_sol`` on sample (i, 0) of every line.

``dens_ready`` is low during a core reset, until a configuration has been
loaded, while the filter's input stage is full, and at the start of a map
until a factor bank is free for it. Bank n mod 2 is free for map n once pass B
of frame n-2 has started or been skipped. The filter takes at most one sample
per core cycle. It packs samples into words of four and takes one word per
``clk_quarter`` cycle. A line of 25 samples occupies seven words, so a map's
91 words reach the filter on 91 consecutive ``clk_quarter`` cycles. With a
source that never pauses, the first line of a map that starts after a pause
(map 0 after a core reset, or a map that waited for its bank) is taken in 25
core cycles with ``dens_ready`` high throughout, the second in 25 to 28, and
from the third line of a map on each line takes 28 core cycles, of which
``dens_ready`` is low for 3. Such a map passes the port in 357 to 360 core
cycles, counted from the edge that takes its first sample to the edge that
takes its last. It takes 360 when its first sample is taken on a
``clk_quarter`` edge, and one cycle less for each core edge by which the first
sample follows that edge. The map sent right behind it has its first sample
taken on the next edge, takes 28 core cycles for every line, and passes in
363. After a core reset only maps 0 and 1 run back to back in this way,
because map 2 waits for its bank, and later maps start one frame apart (Port
figures in runs/).

A frame needs its map's 325 samples within its 512 core cycles, which is
0.635 samples a cycle on average. Because ``dens_ready`` is low at the start
of each map until its bank is free, a source that is not much faster than
that must go on making samples while it waits. The table below is for a
source that makes samples at a fixed rate into a buffer while the buffer has
room, and offers them in order while ``dens_ready`` is high, with sources A
and B and their buffers as at the tile port. With strobes at the full rate,
every shot over 32 frames was unblanked with the buffers below (Release 2.3 in
runs/). A source slower than 0.635 samples a cycle falls behind whatever it
holds.

.. list-table::
   :header-rows: 1

   * - Source rate (samples a core cycle)
     - Smallest buffer, source A
     - Smallest buffer, source B
   * - 0.6525 to 1.0
     - 1 sample
     - 2 samples
   * - 0.65
     - 2 samples
     - 2 samples
   * - 0.6425 to 0.645
     - 2 samples
     - 3 samples
   * - 0.635 to 0.64
     - 3 samples
     - 4 samples

A sample with ``dens_sof`` starts a new map, discarding a map that is not
complete. After a core reset or a complete map, the next sample is taken as
sample (0, 0) of a map whether ``dens_sof`` is high or not, with no error.
The sample count, not ``dens_sol``, decides where lines begin. A
``dens_sol`` that disagrees with the count, or a ``dens_sof`` that restarts an
incomplete map, sets the sticky status bit ``dens_sync_error``.

Dose computation
----------------

The configuration used for a frame is the one loaded in the core at the start
of its pass A (for the lanes) and at the start of its density map (for the
filter and the factor unit). All arithmetic is unsigned and exact, and every
right shift truncates.

Kernel. The five coefficients ``k0`` to ``k4`` give the symmetric 9-tap
kernel ``w[t] = k[|t-4|]`` for t = 0 to 8. The reset values sum to 256 (unity
gain).

Horizontal filter, for line i and k from 0 to 16::

  h[i][k] = min(65535, (sum over t of w[t] * s[i][k+t] + 128) >> 8)

Vertical filter, for gy from 0 to 4 and gx from 0 to 16::

  v[gy][gx] = min(65535, (sum over t of w[t] * h[gy+t][gx] + 128) >> 8)

Factor, with ``N``, ``B`` and ``G`` from the configuration::

  den = B + ((G * v[gy][gx]) >> 8)
  F[gy][gx] = 65535                               if den = 0
            = min(65535, (N * 4096) / den)        otherwise

Interpolated factor of beam (X, Y), with gx0 = X >> 4, fx = X mod 16,
gy0 = Y >> 4 and fy = Y mod 16::

  V(gx) = F[gy0][gx] * (16 - fy) + F[gy0+1][gx] * fy
  H = V(gx0) * (16 - fx) + V(gx0+1) * fx
  f = (H + 128) >> 8

Dose of a beam with coverage c, from 0 to 30::

  d = 0                                           if the lane's blank bit is set
    = min(30, (c * f + 1024) >> 11)               otherwise

A factor of 4096 is unity, so full coverage at unity gives a dose of 30.

Pass values: A = (d + 1) >> 1 and B = d >> 1, each from 0 to 15. Slot s
(s = 0 to 3, weight 2^s) of a beam in a pass is bit s of its pass value.

Shots and slot words
--------------------

Each frame is sent to the lanes twice, as pass A and then pass B, and each
pass becomes one shot in every lane. Shots are numbered from 0 after a core
reset, and shot n of every lane comes from pass n. Shot n is the n-th strobe's
shot.

A shot is 256 words of 64 bits. Word w = 4y + s holds slot s of lane row y.
Bit i of the word is beam x = i of the row (lane-local), or x = 63 - i when
the lane's mirror bit is set. Words leave in order 0 to 255, one per core
cycle, with ``slot_valid`` high, and ``slot_start`` high with word 0.
``slot_valid`` is low between shots, and ``slot_data`` is zero whenever
``slot_valid`` is low, except in the cycle in which a core reset reaches the
lanes. A blanked shot is 256 words of zero,
framed in the same way.

Shot protocol
-------------

A strobe is taken on an edge where ``shot_strobe`` and ``shot_ready`` are both
high. ``shot_ready`` falls on that same edge and stays low until every lane
has recorded the strobe. It is high only while every lane has room in its
one-deep strobe queue and either is streaming a shot or holds the next shot
complete or blank (a skipped pass). It is also low around a pass that the top
holds back behind a pass that can be late (Underrun below) while the late
pass's shot is not strobed. It then falls on the last edge on which a strobe
can still put word 0 of that shot out before the late pass is complete, and
stays low until 18 core cycles after the held pass starts, which the top does
once the late pass is complete. A strobe taken before that window
finds the late pass incomplete, and one taken after it starts the shot late
enough for the held pass to be complete when the shot after it must start.
While a shot streams with no strobe
queued, ``shot_ready`` stays high through the edge that loads the shot's last
word and falls on the next edge unless every lane holds its next shot, so a
strobe sampled on the second edge after the last word is then ignored. It is
low during a core reset and until a configuration is loaded.

A strobe sampled on edge E puts word 0 of its shot into the output register
on the later of E+5 (six edges counted from E) and the edge after the one
that loads the last word of the shot before it. A strobe taken while a shot
streams is queued, and its shot follows the last word with no gap, unless it
is taken while one of the last five words is on the outputs.

A strobe sampled while ``shot_ready`` is low is ignored and sets the sticky
status bit ``strobe_lost``.

Underrun. If the next shot of a lane is not complete when its stream must
start, the lane streams a blanked shot in its place and sets the sticky status
bit ``underrun``, and the top skips one pass, which sets the sticky status bit
``skipped``. If the late pass has not started by then, the top skips that pass
itself. Otherwise the late shot is dropped when it completes, and the top
skips the pass after it. The top does not start that pass while the late
pass's data can still reach the lanes after its shot starts, so the skip falls
on it. Its shot, when strobed, streams blanked with no new underrun. A late
pass therefore costs one underrun and one skipped pass. If the shot of the
pass that might be late is not strobed in time to start before that pass is
complete, ``shot_ready`` is low from then on as above, the held pass starts
once the late pass is complete, and neither shot is blanked. Each skipped pass
gains the 256 cycles that a late shot lost, so shots and strobes stay aligned
and the stream recovers at the full rate.

Throughput. The lanes fill a shot in 256 core cycles, as fast as one streams.
With back-to-back strobes the block sustains one shot every 256 core cycles.
A frame takes 512 core cycles, for which the tile port must deliver 256 beats
and the density port one map.

Ring
----

The ring carries frames of four bytes on ``ring_in_valid`` and
``ring_in_data``. A frame is four consecutive cycles with valid high, and
frames are separated by at least one cycle with valid low. A cycle with
``ring_in_valid`` low ends a frame. A frame cut short by such a cycle writes no
register, and the next byte with ``ring_in_valid`` high is the hop count of a
new frame. A cut frame is passed on as it arrived, one ``clk_ring``
cycle later with its hop count decremented, and its command byte is not
defined. Every block counts the cut frames that reach it (see Cut frames).

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count
   * - 1
     - command: bit 0 write (1) or read (0), bit 6 not executed, bit 7 done; bits 0 to 5 are passed on unchanged
   * - 2
     - register address
   * - 3
     - data: written for a write, replaced by the register's value for a read

Every block passes every frame on one ``clk_ring`` cycle later with the hop
count decremented by one (modulo 256). A block executes a frame that arrives
with a hop count of 0 and sets bit 7 of byte 1. While its ring domain is in
reset it executes nothing, and such a frame leaves with bit 6 set instead. The
forward stage has no reset, so frames pass through a block in either reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0xd5
     - block identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - write bit 0 = 1 to commit; reads bit 0 transfer busy, bit 1 committed, bits 7 to 2 read 0
   * - 0x02
     - ``STATUS``
     - read
     - 0
     - core status, at most nine ``clk_ring`` cycles old (table below)
   * - 0x03
     - ``REVISION``
     - read
     - 2
     - interface revision, from release 1.2 (table below)
   * - 0x04
     - ``RING_CUTS``
     - read, write clears
     - 0
     - bits 3 to 0 count the cut frames that arrived at ``ring_in``, saturating at 15, from release 2.1
   * - 0x10 to 0x14
     - ``KERNEL0`` to ``KERNEL4``
     - read, write
     - 68, 56, 28, 8, 2
     - kernel coefficients k0 to k4
   * - 0x18, 0x19
     - ``NUM_LO``, ``NUM_HI``
     - read, write
     - 0x1000
     - factor numerator N
   * - 0x1a, 0x1b
     - ``BASE_LO``, ``BASE_HI``
     - read, write
     - 0x1000
     - factor base B
   * - 0x1c
     - ``GAIN``
     - read, write
     - 0
     - backscatter gain G
   * - 0x20
     - ``LANE``
     - read, write
     - 0
     - bit 0 mirror, bit 1 blank, for all lanes; bits 7 to 2 read 0 and ignore writes
   * - 0x21
     - ``LANE_MIRROR``
     - read, write
     - 0
     - bit n mirrors lane n, from release 1.2
   * - 0x22
     - ``LANE_BLANK``
     - read, write
     - 0
     - bit n blanks lane n, from release 1.2

Other addresses read 0 and ignore writes, and their frames are still marked
done.

A lane's mirror bit is the OR of ``LANE`` bit 0 and its own ``LANE_MIRROR``
bit, and its blank bit is the OR of ``LANE`` bit 1 and its own ``LANE_BLANK``
bit, so software that writes only ``LANE`` sees the same shots in every
release. Bits 7 to 4 of ``LANE_MIRROR`` and ``LANE_BLANK`` read 0 and ignore
writes. The per-lane bits are configuration like the other registers and take
effect in the same way (see Configuration commit).

A register added in a later release is an unused address in the earlier
ones, where it reads 0 and a write to it is marked done with no effect.
``LANE_MIRROR``, ``LANE_BLANK`` and ``RING_CUTS`` also read 0 after a reset,
so software must read ``REVISION`` to learn which of them exist.

.. list-table:: Registers by release
   :header-rows: 1

   * - Release
     - 0x03 reads
     - 0x04 reads
     - Registers added
   * - 1.0, 1.1
     - 0
     - 0
     - the rest of the map
   * - 1.2, 2.0
     - 1
     - 0
     - ``REVISION``, ``LANE_MIRROR``, ``LANE_BLANK``
   * - 2.1
     - 2
     - the cut frame count
     - ``RING_CUTS``

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``underrun``
     - sticky: a lane streamed a blanked shot for a late one
   * - 1
     - ``strobe_lost``
     - sticky: a strobe came while ``shot_ready`` was low
   * - 2
     - ``tile_sof_error``
     - sticky: tile framing error
   * - 3
     - ``dens_sync_error``
     - sticky: density framing error
   * - 4
     - ``skipped``
     - sticky: a pass was skipped after an underrun
   * - 5
     - ``loaded``
     - the core holds a loaded configuration
   * - 6
     - ``reload``
     - the core waits for a configuration after its reset
   * - 7
     -
     - reads 0

Sticky bits are cleared by a core reset only. The ring domain copies the
core's status every six ``clk_ring`` cycles, so with ``clk_core`` at 1.35 GHz
a core event shows in every read whose data byte is taken at least nine
``clk_ring`` cycles after it.

Cut frames
~~~~~~~~~~

A frame is cut when ``ring_in_valid`` is low in the cycle in which its
command, address or data byte was due, so after one, two or three bytes.
Bytes that follow a data byte with no cycle of ``ring_in_valid`` low between
them are passed on unchanged and are neither a frame nor a cut. ``RING_CUTS`` counts
every cut frame that arrives at ``ring_in``, whatever its hop count, up to 15,
where it stays until it is cleared. Bits 7 to 4 read 0.

A write of any value to 0x04 clears the count and is marked done. A read
returns the count of the cuts that arrived before its data byte. A ring reset
clears the count, and a cut is counted only when its missing byte is due on
the fifth ``clk_ring`` edge after ``rst_ring_n`` rises or later (see Resets).
A core reset leaves the count as it is.

A cut frame is passed on as it arrived, so every block after a failing link
counts it. Software finds the failing link as the one into the first block
along the ring whose count grows.

The forward stage has no reset. After scan or power-up the forward stages
upstream hold arbitrary valid bits, which reach ``ring_in`` over as many
``clk_ring`` cycles as there are blocks upstream, and a block far enough down
the ring counts them as cuts once its own reset ends. Software must write 0x04
at every block after a ring reset, before it reads the counts.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Writes go to the live registers, and reads return them. A commit copies the live registers into the
held registers, sets the committed flag and sends the held registers to the
core. A commit made while a transfer is busy waits for it to end, and commits
that wait together become one transfer of the newest live values. With
``clk_core`` at 1.35 GHz, ``CONTROL`` bit 0 reads 1 in a read whose data byte
arrives up to seven ``clk_ring`` cycles after the data byte of the commit, and
0 from the ninth cycle on unless another commit waits. The core
loads the held registers on the synchronized rise of the transfer request,
and only then. A loaded configuration takes effect at the next frame boundary
(see Dose computation).

The committed flag is cleared by a ring reset. After a core reset the core
asks for a reload. The ring domain answers it from the held registers while
the committed flag is set, and otherwise with the next commit. Until the load,
``tile_ready``, ``dens_ready`` and ``shot_ready`` stay low.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_core_n`` alone
     - Core, half-rate, quarter-rate and lane state return to reset. Both buffers are emptied, streaming stops at once with ``slot_valid`` low, and frame, map and shot counts restart from 0. Sticky status clears. The ring domain, its live and held registers, ``RING_CUTS`` and the ring traffic are unaffected. After release the core asks for a reload, and its ports stay closed until the configuration is loaded.
   * - ``rst_ring_n`` alone
     - Ring registers return to reset values, ``RING_CUTS`` to 0, and the committed flag clears. Frames for this block leave marked not executed, and cut frames are not counted. The core keeps running on its loaded configuration, and the status transfer restarts after release.
   * - both
     - As both rows above. The core waits for the first commit.

Each reset pin is synchronized to its clock. The logic behind it enters reset
on the third edge of that clock after the pin falls, and the lanes on the
fourth core edge, so ``tile_ready``, ``dens_ready`` and ``shot_ready`` are low
after the third core edge and ``slot_valid`` after the fourth. The logic
leaves reset on the fourth edge of its clock after the pin rises (two
synchronizer stages and two pipeline stages), and the lanes one core edge
later. A ring frame whose command byte is sampled on the first or second
``clk_ring`` edge after ``rst_ring_n`` falls is still marked done. The first
frame executed after the pin rises is one whose command byte is sampled on
the fifth ``clk_ring`` edge or later, and earlier frames for this block are
marked not executed.

No port takes a transfer while the logic behind it is in reset or waits for a
configuration. A reset must be held for at least four cycles of its clock with
that clock running. After scan the block is reset before functional use.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Scan ports
   * - ``func``
     - 0
     - 0
     - every ``scan_out`` is 0, and nothing from ``scan_in`` reaches a register
   * - ``scan``, shifting
     - 1
     - 1
     - each chain shifts by one flop on every edge of its clock

In function mode each chain's head and tail are closed by an AND gate with
``scan_mode``, so the scan ports are constant whatever ``scan_in`` does, and
``scan_en`` must stay low. In scan mode the dividers are bypassed, every
core-rooted register is clocked by ``clk_core`` and chain 35 by ``clk_ring``,
both at 10 ns. While ``scan_en`` is high, the bit on ``scan_in[c]`` at an edge
appears on ``scan_out[c]`` after as many edges as chain ``c`` has flops,
inverted when that number is odd. Chain lengths follow from the placement and
are listed in the flow's scan chain report of each level. The chains exist
only in the netlists, and the RTL ties every ``scan_out`` low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - tile bank swap
     - The filling bank becomes the next draining bank when its last beat is written. The port fills the other bank once both passes of its old frame are sent or skipped.
   * - slot pair handoff
     - A lane fills pair n mod 2 for shot n once shot n-2 has started streaming. It writes in the order that the reader reads, one word per core cycle, at least four words behind it, so no word is read and written in one cycle.
   * - strobe during a stream
     - Queued one deep. Word 0 of its shot is loaded on the later of E+5 and the edge after the last word, so a strobe taken while one of the last five words is on the outputs leaves a gap.
   * - strobe with the queue full
     - Ignored; ``strobe_lost``.
   * - strobe for an incomplete shot
     - Blanked shot and ``underrun``. The late pass is skipped if it has not started, and otherwise the late shot is dropped and the pass after it, held back until the late pass has landed, is skipped and streams blanked.
   * - commit against frame boundary
     - A load before the first beat of pass A applies to that frame's lanes; one after applies to the next frame. The same holds for a map's first sample and the filter.
   * - factor bank swap
     - Frame n uses bank n mod 2, which holds map n. Pass A of frame n starts only when map n is complete in its bank. Map n+2 takes its first sample only once pass B of frame n has started or been skipped. Its first factor write comes at least 72 ``clk_quarter`` cycles after that sample, and frame n's last factor read at most 83 ``clk_half`` cycles after that start, so no factor is overwritten before it is read.
   * - ring frame during ring reset
     - Passed on with its hop count decremented and bit 6 set if it was for this block.
   * - ``RING_CUTS`` write against a cut
     - Never in one cycle, because a write executes only on the data byte of a whole frame. The write clears the cuts that arrived before its data byte, and counting starts again from 0 with the cuts that follow it.
   * - line buffer read against write
     - The oldest line's word is read at least one cycle before the new line's word is written to it.
