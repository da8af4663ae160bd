Murray-DSS integration notes
============================

Murray-DSS (module ``dss``) is placed on the data-path chip as a hard block of
379.728 x 189.81 um, and each chip carries eight. It contains four hardened lanes
(``dss_lane``, 80.244 x 68.58 um) in a row along its south edge and a strip of
shared logic and SRAMs above them. The chip sees 641 signal pins, supply pins
on M8, and two clocks, ``clk_core`` at 1.35 GHz and ``clk_ring`` at 200 MHz.
The behaviour at the pins is specified in Murray-DSS interface, and the
structure, clocking and budgets in Murray-DSS plan.

Views
-----

``make handoff`` writes ``build/handoff/`` from the routed layouts. It holds
one folder for each level, ``dss`` and ``dss_lane``, with the files below
(``LEVEL`` is the folder's name). The lane's views are those that the top was
built and timed with. The chip needs only the ``dss`` views, and the lane's
serve timing across the hierarchy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, with the lanes merged into the top's
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing views at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF)
   * - ``LEVEL_typical.lib``
     - timing view at the typical corner (0.7 V), for power analysis
   * - ``LEVEL.v``
     - routed netlist with the scan chains, each lane one instance in ``dss.v``
   * - ``LEVEL.spef``
     - parasitics extracted from the routed layout
   * - ``LEVEL.scan_chains.tsv``
     - the order of each scan chain from ``scan_in`` to ``scan_out``, one flop a line
   * - ``LEVEL.func.sdc``, ``LEVEL.scan.sdc``
     - the constraints of each mode as the timer resolves them

Each corner's Liberty view is written in a session of its own, so that no
corner borrows another's cell data. The view is written from the function-mode
constraints without their driving cells, because the driver belongs to the
level above and would be counted into every arc. The clocks are propagated
with no source latency, so the arcs start at the block's clock pins and carry
the insertion behind them. ``scan_mode`` is left free, so one view serves both
modes and keeps the scan arcs.

``build/handoff/results/`` holds the two results that go with the views
(Results and estimates). The clock report at each corner is in
``clock_report_slow.txt`` and ``clock_report_fast.txt``, with its register
pairs, their arrivals and bounds in ``clock_pairs_slow.tsv`` and
``clock_pairs_fast.tsv``. The divider simulation's logs are
``divider_sim_rtl.log`` and ``divider_sim_netlist.log``.

Release 2.2 is handed off by ``make handoff`` in ``build/handoff/``, from its
new base of both levels, placed and routed again from the RTL. Its pins,
outline and supply pins are release 2.0's, and no spare is used.

Release 2.1 was handed off by ``make handoff-eco`` at commit 2ee73e9, in
``build/handoff_eco/``, from the ECO databases of both levels (Release 2.1 ECO in runs/). The files
are those above, with the ECO's chain list and spare list (release 2.0's less
the used spares), and three more for each level: ``LEVEL.spares_used.tsv``
(each used spare and what it drives), ``LEVEL.changed_nets.tsv`` (each net that
the edit connected, disconnected or made) and ``LEVEL.spares_marked.tsv``
(release 2.0's spare list with each spare marked used or free). The pins,
outline, supply pins, cells and fill of both levels are release 2.0's, and the
lane's LEF equals release 2.0's byte for byte, so a chip built with release
2.0's LEFs takes release 2.1's GDS unchanged.

The masks that release 2.1 changed were these. In the lane, M1 (the landing
pads of new V1 cuts, inside the cells' pins), V1, M2, V2, M3, V3 and M4; V4
and every mask above stay. At the top, M1 to M7 and V1 to V6, because some
nets whose pins changed had been routed on M6 and M7 and are routed again
whole on M2 to M5; M8, M9, V7 and V8 stay. The base layers stay at both
levels.

Release 2.0 was handed off by ``make handoff`` at commit 11dd505, from its
new base of both levels. Its pins, outline and supply pins are release 1.2's,
and the hand-off list adds each level's spare list.

Release 1.2 was handed off by ``make handoff-eco`` at its commit, in ``build/handoff_eco/``,
with the same files. Its ``dss`` views are written from the ECO database
(release 1.2's top, Release 1.2 ECO in runs/), and its results come from the
clock report and divider simulation on the ECO netlist. Its ``dss_lane``
views are release 1.1's. The pins, outline, supply pins and clock tree of the
top are those of release 1.1, so a chip built with release 1.1's LEF takes
release 1.2's GDS unchanged, but the GDS itself differs on every layer: the
ECO placed 219 new cells in the base layers and rerouted 462 nets, since the
base has no spare cells.

``build/handoff/FILES.txt`` lists every file with its size and SHA-256
checksum, under the commit that it was built from and whether the checkout
had local changes. The target fails, and writes no list, if any file is
missing or empty, or if a clock report or divider log lacks its pass line.

Pins
----

Signal pins on the north and south edges are on M5, and pins on the west edge
are on M4. The east
edge has no pins. Positions are in um from the block's south-west corner,
along the edge, and pins are spread evenly over each span.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge, layer
     - Span (um)
   * - tile, west half
     - ``tile_valid``, ``tile_sof``, ``tile_ready``, ``tile_data[127:0]``
     - 131
     - north, M5
     - x = 113.9 to 188.9
   * - core clock
     - ``clk_core``
     - 1
     - north, M5
     - x = 189.9, the centre
   * - tile, east half
     - ``tile_data[255:128]``
     - 128
     - north, M5
     - x = 190.9 to 265.8
   * - density
     - ``dens_valid``, ``dens_sof``, ``dens_sol``, ``dens_ready``, ``dens_data[15:0]``
     - 20
     - north, M5
     - x = 273.4 to 311.4
   * - slot, lane ``l``
     - ``slot_valid[l]``, ``slot_start[l]``, ``slot_data[64l+63:64l]``
     - 66 a lane, 264
     - south, M5
     - x = 23.7 to 79.9, 115.7 to 171.9, 207.7 to 263.9 and 299.7 to 355.9 for lanes 0 to 3
   * - shot, reset and ring
     - ``shot_strobe``, ``shot_ready``, ``rst_core_n``, ``rst_ring_n``, ``clk_ring``, ``ring_in_*``, ``ring_out_*``
     - 23
     - west, M4
     - y = 132.9 to 180.3, in that order upward
   * - scan
     - ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_mode``, ``scan_en``
     - 74
     - west, M4
     - y = 75.9 to 129.1

Each lane's slot word leaves under that lane, so a serializer abutting the
south edge below lane ``l`` finds ``slot_valid[l]``, ``slot_start[l]`` and
then ``slot_data[64l]`` to ``slot_data[64l+63]`` from west to east. The scan pins hold the lanes' chains lowest, those of lane 3
first, then chains 32 to 35, ``scan_mode`` and ``scan_en`` at the top of the
span.

The lanes' pins are inside the block. In the lane's views they are on M5,
``slot_valid``, ``slot_start`` and ``slot_data[63:0]`` on the south edge and
the rest on the north edge, with ``clk_core`` and ``clk_half`` at its centre.

Clocks and resets
-----------------

The chip drives two clocks into the block. ``clk_half`` and ``clk_quarter``
are made inside the block by clock gates on ``clk_core`` and are not supplied
from outside.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - north, centre
     - 740.7 ps, from the chip PLL
     - 22 ps
     - 8 ps
   * - ``clk_ring``
     - west
     - 5 ns, asynchronous to ``clk_core``
     - 150 ps
     - 8 ps

The setup uncertainty is the source jitter, 3% of the period, and the chip's
clock must stay within it. The block's constraints take each clock as an
ideal edge at its pin with no source latency, and its timing starts there.
The block's insertion from the pin to its registers is carried in the arcs of
the Liberty views, and its ceilings and measured figures are given under
Results and estimates. The tree places the mean arrival of the top's registers within
12 ps of the lanes' pin arrival plus 140 ps, about 330 ps after the
``clk_core`` pin at the slow corner (Clock trees in the plan).

Every input, the clock pins included, is modelled as driven by
``BUFx2_ASAP7_75t_R``, which adds 28.9 ps at the slow corner before the
block's tree (clock report on the ECO, as in release 1.1). The chip must drive ``clk_core`` and
``clk_ring`` at least as strongly, since the tree was balanced and its
insertion measured with that driver. In ``scan`` both clocks run at 10 ns.

Each reset pin asserts asynchronously and is released through a two-flop
synchronizer and two pipeline registers on its clock. The logic behind it
enters reset on the third edge of that clock after the pin falls, and the
lanes on the fourth ``clk_core`` edge, so ``tile_ready``, ``dens_ready`` and
``shot_ready`` fall after the third core edge and ``slot_valid`` after the
fourth. The logic leaves reset on the fourth edge of its clock after the pin
rises, and the lanes on the fifth ``clk_core`` edge. The registers take a synchronous reset,
so the clock must run while the reset is low, and a reset must last at least
four cycles of its clock (2.96 ns for ``rst_core_n``, 20 ns for ``rst_ring_n``).
The chip may release either reset at any phase of the clocks. In ``scan``
the synchronizers are bypassed and the resets are timed as data against the
10 ns tester clocks.

Each reset may be used alone. The ring node's forward stage has no reset, so
the ring keeps passing frames through either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the block does
   * - ``rst_core_n`` alone
     - The top's core, half-rate and quarter-rate logic and the four lanes return to reset. Both buffers are emptied, streaming stops at once with ``slot_valid`` low, counts restart and sticky status clears. After release the core asks the ring domain for a reload, and ``tile_ready``, ``dens_ready`` and ``shot_ready`` stay low until the configuration is loaded, within the reload bound of Murray-DSS plan (Latencies) when a commit has been made since the last ring reset. Otherwise they wait for the next commit.
   * - ``rst_ring_n`` alone
     - The ring node's registers and the configuration registers return to their reset values and the committed flag clears. Frames for this block leave with bit 6 (not executed) set. The core keeps running on its loaded configuration, and the status transfer restarts after release.
   * - both
     - As both rows above, and the core waits for the first commit.

``slot_data`` is zero whenever ``slot_valid`` is low, except in the cycle in
which a core reset reaches the lanes, so the serializers must qualify the
slot word by ``slot_valid``. Resets, reloads and commits are specified in
Murray-DSS interface (Resets, Configuration commit).

Port budgets
------------

Budgets count from the mean clock arrival at the top's registers on the
port's clock. Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output
is loaded with 4 fF. An input budget is the time after the reference edge by
which the chip must present the data at the pin, and an output budget is the
time that the chip's path from the pin to its capturing register may take,
setup included. The minimum delay is 0 on every port. Inputs must therefore
hold until the reference edge, and outputs hold until it. Budgets are met at
the slow corner with 5% OCV and checked for hold at both corners.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay, ``func``
     - ``scan``
   * - tile
     - ``tile_valid``, ``tile_sof``, ``tile_data``, ``tile_ready``
     - ``clk_core``
     - 330 ps
     - 3 ns
   * - density
     - ``dens_valid``, ``dens_sof``, ``dens_sol``, ``dens_data``, ``dens_ready``
     - ``clk_core``
     - 300 ps
     - 3 ns
   * - shot
     - ``shot_strobe``, ``shot_ready``
     - ``clk_core``
     - 300 ps
     - 3 ns
   * - slot
     - ``slot_valid``, ``slot_start``, ``slot_data``
     - ``clk_core``
     - 260 ps (the serializers abut)
     - 3 ns
   * - ring
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 2.5 ns
     - 3 ns
   * - scan chains
     - ``scan_in``, ``scan_out``
     - ``clk_core``, and ``clk_ring`` for chain 35
     - 260 ps, constant behind the chain gates
     - 3 ns
   * - resets
     - ``rst_core_n``, ``rst_ring_n``
     - asynchronous
     - none, bounded inside the block by one period of the pin's clock
     - 3 ns

The ring runs from one block's ``ring_out_*`` to the next block's
``ring_in_*``. Where no register of the chip stands between them, both blocks'
budgets fall on the same wire, so that path must be timed at the chip from the
Liberty views. The lanes' budgets, which the top meets inside the block, are
derived in the plan (Lane port budgets).

Scan
----

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. In
``scan`` mode ``scan_mode`` holds the dividers' clock gates open, so every
register on the core side is clocked by ``clk_core``, and chain 35 is clocked
by ``clk_ring``. Both clocks shift at 100 MHz (10 ns) with ``scan_en`` high,
and ``scan_en`` reaches the flops over a buffer tree timed at that rate (at
the top a planned tree of 117 buffers, with the repair's buffers behind its
leaves). Lengths are those of the routed netlists (scan shift simulation of
release 1.2, where the ECO's 24 registers joined chains 34 and 35; release
1.1 had 1,742 to 1,743 and 207).

.. list-table::
   :header-rows: 1

   * - Chains
     - Part
     - Clock trees in the chain
     - Flops a chain
     - Lockup latches
   * - ``8l`` to ``8l+7``, for lane ``l`` = 0 to 3
     - lane ``u_lane<l>``
     - the lane's ``clk_core`` and ``clk_half``
     - 280 to 283
     - one, in chain ``8l+7``
   * - 32 to 34
     - top, core-rooted logic
     - ``clk_core``, ``clk_half``, ``clk_quarter``
     - 1,742 to 1,750
     - where a chain passes between trees
   * - 35
     - top, ring domain
     - ``clk_ring``
     - 223
     - none

The four lanes are one layout, so chain ``8l+k`` has the same length in every
lane. The order of every chain, flop by flop with its clock net, is handed off
as ``dss.scan_chains.tsv`` and ``dss_lane.scan_chains.tsv``. A scan flop
passes its inverted output to the next, so a bit leaves a chain of odd length
inverted. The longest chain loads in about 17.4 us.

In function mode ``scan_mode`` and ``scan_en`` must be held low. ``scan_mode``
then closes an AND gate at the head and at the tail of every chain, so every
``scan_out`` is 0 and nothing on ``scan_in`` reaches a register.

After scan, and before functional use, both resets must be asserted for at
least four cycles of their clocks. Chain 35 loads the ring domain as well, so
the configuration must then be committed again over the ring.

Spare cells
-----------

From release 2.0 both levels carry spare cells for changes in metal alone.
``dss.spares.tsv`` and ``dss_lane.spares.tsv`` in the hand-off list each spare
with its kind, cell, place and group. A group holds these cells, all RVT:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
   * - scan flop
     - ``SDFHx1``
     - 2
   * - NAND2, NOR2, inverter
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
   * - AND2, OR2, XOR2
     - ``AND2x2``, ``OR2x2``, ``XOR2x1``
     - 1 each
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - buffer
     - ``BUFx4f``
     - 1
   * - 2:1 mux, as an AND-OR
     - ``AO22x1``
     - 1
   * - tie-low
     - ``TIELOx1``
     - 1

The lane has 4 groups and the top 50, so that every row site lies within
30 um of a group. Every input of a group is tied to its ``TIELOx1``, the
outputs are open, and the flops are on no clock net and no scan chain. The
spares are ``dont_touch`` and fixed in the databases.

A metal-only change takes the nearest spares of the kinds it needs. Their
inputs are moved from the tie net to the new logic and their outputs connected,
and only the changed nets are routed again, with every cell left in place, so
the base layers do not change. A spare flop used in this way needs a clock from
the nearest leaf of its domain's tree, and it stays out of the scan chains
unless the change also stitches it into one. After such a change the spare
list must be written again, since the project's checks exempt exactly the
spares listed.

Release 2.2 uses no spare, and every group at both levels is whole. Release
2.1's metal-only change used 55 spares of six top groups and the buffer of
group 0 in each lane, as the Release 2.1 ECO record in runs/ lists.

Coupling cures
--------------

From release 2.0 the top's four lane clock spines and the reset synchronizers'
reset nets are routed before the rest, alone on M5 and M6, with a VSS wire two
tracks out on each side of every run, tied by vias to the VSS straps it
crosses. Data nets into a lane or an SRAM whose driver lies more than 40 um
away get ``BUFx2`` repeaters at most 40 um apart, and the long nets of the
reset tree behind the synchronizers get repeaters the same way. These are all
inside the block and change nothing at its pins. The router's blanket noise
cures stay off. A metal-only change that reroutes nets beside a spine must
keep the shields and the free track between a shield and its run, which the
routed database holds as routing obstructions until the final stage and the
GDS shows as the VSS wires.

Nothing in the block analyses noise or glitches. The project's coupling screen
(``make coupling-check``) bounds the coupling of the nets that feed the lanes,
the SRAMs, the reset tree and the asynchronous resets, and timing with
coupling (``make coupled-timing``) reads every path with couplings doubled at
the slow corner and dropped at the fast one. In release 2.0 both still miss,
as listed under Known weaknesses.

Ring registers
--------------

Release 1.2 adds three ring registers, specified in Murray-DSS interface.
``LANE_MIRROR`` (0x21) and ``LANE_BLANK`` (0x22) set each lane's mirror and
blank bit on its own, ORed with the all-lane bits of ``LANE``, and take effect
with the rest of the configuration at the next commit and frame. ``REVISION``
(0x03) reads 1. On releases 1.0 and 1.1 all three addresses read 0 and a write
to them is marked done with no effect, and both new registers also read 0
after a reset, so driver software must read ``REVISION`` before it relies on
per-lane bits. Software that writes only ``LANE`` sees the same shots on every
release.

Release 2.1 adds ``RING_CUTS`` (0x04), which counts the frames that arrive cut
short at ``ring_in`` up to 15, and ``REVISION`` reads 2. Before release 2.1,
0x04 reads 0. A ring reset clears the count and a core reset keeps it. The
forward stage has no reset, so after scan or power-up the blocks upstream
pass on arbitrary valid bits for as many ``clk_ring`` cycles as they are hops
away: software writes 0x04 at every block after a ring reset before it reads
the counts. The failing link is the one ahead of the first block along the
ring whose count grows.

Chip above
----------

The lanes route on M1 to M6 and leave M7 free. The top routes on M1 to M7,
and its grid has M1 and M2 rails, M5 and M6 straps, M7 straps on
the tracks that the block keeps, and M8 straps. The block uses no layer above
M8.

Every third M7 track is left free for the chip's rasterizer buses overhead.
M7 runs north to south at a 64 nm pitch. Counted from the first track of the
block's M7 grid, tracks 0, 3, 6 and so on are blocked in the floorplan over
the block's full height, 1,978 of the 5,933 tracks across it. The block must
be placed so that its M7 grid falls on the chip's. The M7 straps start on the
first track after a reserved one, and their pitch of 42 tracks keeps every
reserved track free. The top's abstract LEF covers each used layer over the
whole outline, but on M7 its cover leaves a 96 nm channel centred on every
reserved track, so a 32 nm chip wire on that track stands the layer's 32 nm
spacing from the cover, and the block's wires on the tracks beside it stay
covered.

The block's supply pins are its ``VDD`` and ``VSS`` straps on M8. They run
east to west over the block's full width, 1.6 um wide and 1.6 um apart, with
a VDD and VSS pair every 10.8 um, and the chip connects to them alone. The
lanes' supply pins, their M6 straps (0.288 um wide, a pair every 5.4 um), are
joined inside the block to the M7 straps that cross them.

The specification's static drop of 3% per rail is shared between the levels,
1.5% in the top from its M8 pins to the lanes' pins and its own cells, and
1.5% in each lane from its M6 pins. Both shares are checked from ideal
supplies at the pins, so the chip's drop to the block's M8 straps is not part
of them. The block's worst figures are 1.02% in the top (VSS) and 0.52%
in a lane (VSS) (release sign-off of the ECO and the lane), at the specified
SRAM power.

Results and estimates
---------------------

The figures in this section come from the clean rebuild of release 1.2,
commit 0ed8e89 (Clean rebuild and release 1.2 in runs/), and are those of
release 1.2's top, the ECO. The block is signed off with slack of +74.2 ps
(top) and +14.6 ps (lane) for setup at the slow corner and +5.8 ps and
+1.1 ps for hold at the fast corner (release sign-off of the ECO and the
lane; release 1.1's top had +75.9 ps and +5.8 ps). Timed flat across the
hierarchy, it has +63.9 ps of setup at the slow corner and +6.4 ps of hold
at the fast corner (flat timing on the ECO). The lane is the layout of
release 1.0, unchanged.

The clock report reads the routed top and lanes flat with the function-mode
constraints, one session at each corner. It measures the insertion of each
clock against its ceiling, the skew within each of the top's domains and of
one clock across the lane boundary, the skew at every register pair between
ratios against its bound, and the arrival of ``clk_core`` and ``clk_half`` at
each lane's pins against the lane's window of 190 +- 15 ps. Latencies count
from the clock pin after its driver and through the clock gate for the
divided clocks. Figures are in ps (clock report on the ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Bound
   * - ``clk_core`` / ``clk_half`` / ``clk_quarter`` insertion, top
     - 315.6 / 345.2 / 339.3
     - 165.3 / 199.2 / 181.1
     - 380 / 450 / 450
   * - ``clk_core`` / ``clk_half`` insertion, lanes
     - 374.2 / 337.1
     - 219.6 / 206.4
     - 650 / 765
   * - skew within ``clk_core`` / ``clk_half`` / ``clk_quarter`` / ``clk_ring``, top
     - 33.3 / 27.5 / 40.8 / 18.7
     - 21.2 / 33.7 / 20.0 / 9.7
     - 60
   * - worst pair of one clock across the lane boundary (836 pairs)
     - 80.7
     - 70.8
     - 120
   * - worst pair between ratios in the top
     - 38.7
     - 38.0
     - 60
   * - worst pair between ratios with a lane register (3,329 pairs in all)
     - 48.6
     - 60.6
     - 120
   * - lane pins, arrival
     - 179.3 to 184.1
     - 111.8 to 114.1
     - 190 +- 15, slow corner
   * - ``clk_core`` against ``clk_half`` at one lane's pins
     - 4.4
     - 1.7
     - 30

Every bound is met at both corners. The report leaves out pairs with
``clk_ring``, which is asynchronous, and the ``scan`` mode.

The divider simulation runs the block from reset, through two scan sessions
with shift and capture cycles, and through a reset after each. It checks that
``clk_half`` and ``clk_quarter`` both rise on the first ``clk_core`` edge
after the release and then on every second and fourth edge, and that both
follow ``clk_core`` while ``scan_mode`` is high. It passes on the RTL and on
the routed netlists, the ECO's among them (divider simulation of release 1.2). The crossings between ratios
are timed with no synchronizer, so they rely on this alignment.

The kit's SRAMs have a typical timing view only. Their clock-to-output of
218 ps is derated by 10% early and late at every corner, and all timing
through the SRAMs, the block's Liberty arcs and slack included, is an
estimate. The SRAM power is the specification's 4 mW for each 256x128 and
2.5 mW for each smaller SRAM, 81 mW for the block's 30 SRAMs, not a figure
from the kit. The power at the workload (113.18 mW for the block and
15.16 mW for a lane in release 2.0's record run, 113.07 mW in release 1.2) and
the static drop rest on it and are estimates. The SRAMs' figure in the power check also counts the switching of
the top's wires at the SRAM outputs (0.31 mW in releases 1.1 and 1.2).

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - Weakness
     - Where it is recorded
   * - After an underrun the stream recovers only as fast as the density map latency allows, 2,667 core cycles after a 1,200-cycle tile stall, and 1,934 to 4,830 core cycles after density stalls of 800 to 2,000 cycles.
     - Known weaknesses in the plan
   * - Each lane queues one strobe, so back-to-back shots have no margin, and a strobe while ``shot_ready`` is low is ignored and sets ``strobe_lost``. The strobe source must watch ``shot_ready``: while a pass is held behind one that can be late, the top holds it low for about 23 core cycles from just before the late pass is complete, which can begin during the last words of a shot (Shot protocol in Murray-DSS interface). At the full rate the slot writer trails the reader by 251 core cycles, five short of an underrun.
     - Known weaknesses in the plan
   * - The skip credit counts cycles with an underrun pulse, not shots, and a commit made during a busy transfer carries later live writes.
     - Known weaknesses in the plan
   * - Four of the top's 30 mutants and three of its 20 control mutants survive the testbench, and three of the lane's 20 control mutants. One survivor rests on the ``dens_ready`` timing after a ``dens_sof`` restart, which the specification leaves open, and one, the quarter-rate gate's test enable stuck at 0, shows only in capture mode with the resets released, which the divider simulation covers.
     - Mutant survivors in runs/
   * - The top's global route leaves 14 gcell edges one track over the router's reserve (two in release 1.0), at the line buffers' pin channels. The detailed route closes it with no violation.
     - Top global routing overflow in runs/
   * - Hold at the lane's pins is met by 1.1 ps at the fast corner (``cov_data[115]``), against a minimum input delay that counts on the top's launching flops.
     - Lane port hold and Whole sign-off in runs/
   * - The ``clk_quarter`` gate takes the tree's root buffer, and ``clk_quarter`` has the largest skew in the top at the slow corner (40.4 ps against 60 ps). One clock across the lane boundary reaches 80.8 ps of its 120 ps (release 1.0: 59.4 ps), since the top's ``clk_core`` tree is shorter in release 1.1.
     - Clock trees in the plan, Clock report with lane spines in runs/
   * - The sign-off command's RTL check leaves 468 of the top's 19,283 compare points (the factor unit's ``denominators``) and 714 of the lane's 7,436 (the dose unit's ``dose_value``) to 20,000 random cycles. The project's equivalence check proves the routed netlists at every output and macro input, with registers free, not each of those registers' next state.
     - Known weaknesses in the plan
   * - Release 1.1 meets its power aim at the top by 0.05 mW, and the clock tree's size moved its power by up to 0.12 mW between layouts that differed little. Release 1.2 draws 113.07 mW against its 113.15 mW aim.
     - Known weaknesses in the plan, Release 1.1 recovery in runs/
   * - In releases 1.1 and 1.2 the planned ``scan_en`` tree had ``BUFx2`` leaves of up to 48 loads, and repair added 123 buffers behind them. From release 2.0 the tree's buffers are sized for their loads and kept ``dont_touch``, and the stage figures count no repair buffer on it.
     - Top cell growth, release 1.1 in runs/, Release 2.0 in the plan
   * - No check analyses noise or glitches, and the top's noise cures are off since release 1.1. In release 1.1's layout, which release 1.2 keeps, 165 of the 672 nets into the lanes, four reset nets and ten SRAM input nets carry over half of their load and over 10 fF as coupling, against none in release 1.0.
     - Coupling in runs/, Known weaknesses in the plan
   * - Release 1.2's base has no spare cells, so its ECO placed its cells in the base layers and every mask layer changed. Release 2.0 carries spares at both levels (Spare cells).
     - Release 1.2 in the plan, Release 1.2 ECO in runs/
   * - The coupling screen passes at both levels in release 2.2 only with a 40 um shielded run into the synchronizers' reset pins and reset repeaters placed by every load's distance. The held nets' shield vias broke the cut spacing on V5 in one trial placement, which the flow does not prevent.
     - Release 2.2 base in runs/
   * - Timing with coupling misses in release 2.2 on two input ports with no coupling at the fast corner (hold -3.3 ps on ``tile_data[10]`` at the top's views, -2.9 ps on the lane's ``rst_n``) and by 0.4 ps of setup at the top with couplings doubled. The plain reading, on which sign-off passes, meets them. It is in ``signoff/pending``.
     - Timing with coupling in runs/
   * - The top's power at the workload, 113.32 mW, is 0.08 mW under its 113.4 mW aim, and its own cells draw 11.208 mW against 11.676 mW. About 1,300 feed repeaters stand against the 200 that the aim's derivation allowed for. Hold at the lane's pins and inside the lane is met by 1.6 ps at the fast corner.
     - Release 2.2 record in Whole sign-off, in runs/
   * - The lane has no planned ``scan_en`` tree, and the repair puts 126 buffers on its ``scan_en`` nets, which the stage figures count. Only the top's planned tree is held at none.
     - Stage figures (``make stage-figures``)
   * - The ECO's cone plan takes a cone as unchanged when random simulation and a combinational equivalence check agree at the shared boundary; the routed ECO netlist is then proved equal to the patched RTL. Two faults of the lane feed's per-lane bits (taken at every pass, or applied live) cannot be seen at the ports, since the lane holds mirror and blank from pass A's first beat.
     - Release 1.2 ECO in runs/
   * - The rule deck runs on a sample of windows, 145 of the top's 722 in the release run. Two earlier draws of 290 windows passed as well.
     - Whole sign-off in runs/
   * - The clock report reads the function mode only, and flat timing lists the three worst paths of each view, not the worst inside the lanes.
     - Clock report with lane spines and Flat timing with lane spines in runs/
