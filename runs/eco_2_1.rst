Release 2.1 ECO
===============

Release 2.1 revises release 2.0 at both levels in metal and via masks only
(Release 2.1 in the plan). Make rebuilds release 2.0's databases and checks
their final DEFs against ``eco/base_digests.txt``:

.. code-block:: text

   0e2f8948989a943386e27ee6c292608d061a41f351d9c9a2a76ecbbf8ce50758  dss_lane/final.def
   2fc0ed4da0a77b6a6488cceadb7b9e164a8ba160bbd7a70b572602a1a8c4ab1f  dss/final.def

These are the digests of the rebuild of commit 0f97e3b, whose flow inputs are
release 2.0's. Its lane sign-off matched every figure of release 2.0's record
in ``runs/signoff.csv``, which it left unchanged, and its coupling screen read
release 2.0's figures (``_07294_`` at 11.19 fF, share 0.531).

Patch netlist
-------------

Synthesis of the rectification on the spare kinds alone gave 52 cells, 22 of
them ``AND2x2``, which would need 22 groups at one AND2 a group. The patch
netlist (``eco/ring_cuts_patch.v``) is therefore written by hand from the
rectification (``eco/ring_cuts_patch.sv``): the new D inputs of bits 3 to 0
of the ring output register are the released ones, ORed with the count at
0x04 and corrected for ``REVISION`` at 0x03, and the count is a saturating
incrementer with a synchronous clear. NOR, NAND and AND functions beyond a
group's own go on AOI22, OAI22 and AO22 cells with paired inputs. A SAT proof
(``make eco-patch-proof``) holds the netlist equal to the rectification. The
first whole sign-off of the ECO top failed the slew limit on 19 pins (worst
0.41 ns against 0.32) of nets that the count flops and x1 gates drove across
groups, so three spare ``BUFx4f`` were added (the ring input's tap, the clear
and count bit 0), and the planner charges twenty times the excess of a net's
half-perimeter over its driver's reach (30 um for x1 cells and flops, 50 um
for x2, 120 um above).

The final patch has 51 gates and 4 flops:

.. list-table::
   :header-rows: 1

   * - Group
     - Distance from the ring node (um)
     - Spares used
   * - 31
     - 8 to 12
     - NAND2 2, NOR2 2, INV 2, AND2, OR2, AOI22, OAI22, BUF, AO22
   * - 30
     - 29 to 32
     - NAND2, NOR2, INV, AND2, OR2, AOI22, AO22
   * - 21
     - 45 to 50
     - flop, NAND2 2, NOR2 2, AND2, OR2, XOR2, AOI22, BUF, AO22
   * - 49
     - 49 to 52
     - flop, NAND2 2, NOR2 2, INV, AND2, OR2, XOR2, AOI22, AO22
   * - 48
     - 50 to 52
     - flop, NAND2, NOR2 2, INV, AND2, OR2, XOR2, BUF, AO22
   * - 32
     - 52 to 53
     - flop, NOR2, INV, XOR2
   * - 45
     - beside ``_07294_``'s driver
     - BUF (the coupling fix)

The count flops are ``spare_48_flop_1``, ``spare_32_flop_1``,
``spare_21_flop_1`` and ``spare_49_flop_1`` (bits 0 to 3), on the
``clk_ring`` leaves 2, 10, 12 and 6, and ahead of ``frame_hit``,
``frame_execute``, ``held_config[0]`` and ``held_config[56]`` on chain 35,
which grows from 223 to 227 flops. The lane uses ``spare_0_buf_0``, 10 um from
chain 2's head, between the hold cell ``hold1990`` and the scan gate
``scan_gate_4``.

Nets and masks
--------------

The edit lists give the nets that the ECO connects or disconnects, tie, scan
enable and clock leaf nets included, and the ``nets_rerouted`` goal is twice
that count. The lane changes 3 nets (``net1737``, the new
``scan_in_2_delayed`` and ``spare_0_tie``), so its bound is 6. The top's final
edit changes 96 nets (56 made), so its bound is 192. The first runs of the
top, before the buffers, changed 90 and 92 nets against bounds of 180 and 184.
Sign-off counted 3 and 96 rerouted nets.

Each changed net is routed again whole, in a scratch session with every other
net held as special wires: 42,849 nets held in 1.2 s at the top, 0 router
violations, the whole route stage in 10 s. The masks that change are M1 (V1
landing pads), V1, M2, V2, M3, V3 and M4 in the lane, and M1 to M7 and V1 to
V6 at the top, where nets whose pins changed lose release 2.0's M6 and M7
wiring. Sign-off's frozen check proves the rest: V4 and up in the lane, M8,
M9, V7 and V8 at the top, and the base layers, ports, pins, pin order,
outline and clock tree at both levels (the four count flops excepted at the
top). The lane's LEF written from the ECO equals release 2.0's byte for byte.

The three misses
----------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Release 2.0
     - Release 2.1
   * - lane scan hold, ``scan_in[2]`` to chain 2's head, fast without coupling
     - -1.0 ps
     - met: +14.4 ps with the buffer in the lane alone; the lane's worst scan
       hold is +2.9 ps without coupling and +0.8 ps in sign-off, on
       ``scan_in[1]``, which the ECO does not touch
   * - coupling screen, ``_07294_`` into ``u_ram1`` ``addr_in[7]``
     - 11.19 fF, share 0.531
     - passes: the ``u_ram1`` branch is driven by ``spare_45_buf_0`` and the
       worst SRAM input reads a share of 0.526 below 10 fF
   * - flat setup with couplings doubled, ``tile_data`` inputs
     - -2.6 ps (``[112]``) and -0.9 ps (``[107]``); hold +18.4 and +20.0 ps
       flat, +9.7 and +11.2 ps on the views
     - pending: the nets are not changed, and the ECO's neighbouring wiring
       moved them to -3.4 ps (``[101]``), -1.4 ps (``[107]``) and -0.5 ps
       (``[112]``); hold without coupling met, +0.9 ps on the views and
       +2.4 ps flat

The ``tile_data`` endpoints in both readings, release 2.0 (the rebuilt base
layouts, equal to release 2.0's by the digest check) and release 2.1 (ECO layouts of commit b866ee6, read with
``scripts/endpoint_readings.sh`` on the inputs of ``make eco-coupled-timing``);
ps, setup at the slow corner with couplings doubled, hold at the fast corner
with none, function mode:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup flat
     - Setup views
     - Hold flat
     - Hold views
   * - ``tile_data_sampled[112]``, 2.0 / 2.1
     - -2.6 / -0.5
     - +11.9 / +12.4
     - +18.4 / +18.6
     - +9.7 / +9.9
   * - ``tile_data_sampled[107]``, 2.0 / 2.1
     - -0.9 / -1.4
     - +13.6 / +11.5
     - +20.0 / +20.0
     - +11.2 / +11.2
   * - ``tile_data_sampled[101]``, 2.0 / 2.1
     - +0.1 / -3.4
     - +14.6 / +9.5
     - +25.7 / +25.7
     - +16.9 / +16.9
   * - ``tile_data_sampled[110]``, 2.0 / 2.1
     - +71.0 / +70.4
     - +85.5 / +83.3
     - +9.7 / +9.7
     - +0.9 / +0.9

The largest aggressor of ``tile_data[101]`` and ``tile_data[112]`` in the coupled
extraction is now ``_07294_`` (0.43 and 0.59 fF), the SRAM address net whose
``u_ram1`` branch the ECO moved behind a spare buffer and routed again whole.
In release 2.0 it was not among either net's three largest aggressors, and
the nets' coupling rose from 1.38 to 1.61 fF (``[101]``) and from 3.40 to
3.68 fF (``[112]``); ``tile_data[107]``'s stayed at 3.48 fF. Routing that net's
new branch alone, rather than the whole net, is the known weakness listed
below.

The capture clock of these paths has the same latency in both readings,
391.7 ps at setup and 170.4 ps at hold, through the same buffers down to
``clkbuf_leaf_29``. The gap between the readings is on the launch side. The
ports' input delays are referenced to the register nearest the mean clock
arrival, and flat timing takes that mean over 1,528 registers, the lanes'
496 among them, where the views take the top's 1,032. At setup the reference
moves from ``map_settings[37]`` (443.3 ps) to ``tile_data_sampled[155]``
(457.8 ps), and at hold from ``tail_data[16]`` (141.1 ps) to ``u_ram2``'s clock
pin (149.8 ps), so every tile port reads 14.5 ps worse for setup and 8.7 ps
better for hold flat in release 2.0. (Release 2.0's record compared two
different endpoints, which gave 7.9 and 1.5 ps.) On the ECO layout the views'
setup reference is ``back_pair[58]`` (445.5 ps) and the flat one
``tile_data_sampled[164]`` (458.4 ps), 12.9 ps apart; at hold they stand at
141.0 and 149.8 ps.

Only spacing or a reroute of the same length was tried on these nets, in the
scratch routing of the ECO, each measured in both readings. Over the SRAMs
only M5 to M7 are free and M6 is the only horizontal layer, and the
double-spaced tracks there are few, so each spaced net detoured 30 to 60 um.
Spacing all four nets in one round gave ``[112]`` +6.0 ps flat and ``[107]``
-1.7 ps; the other orders ranged from -30.1 to +0.2 ps on one endpoint or
another. No trial met both, so none was kept, and the item stays in the pending
list with the launch reference as its cause.

Timing and figures
------------------

Whole sign-off runs with ``--record`` in the working checkout, on the layouts
of commit b866ee6 (the lane's on its final layout):

.. code-block:: text

   SIGNOFF PASS dss_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dss_eco: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, release 2.0
     - Top, release 2.1
     - Lane, release 2.0
     - Lane, release 2.1
   * - setup slack (ps)
     - +70.1
     - +69.7
     - +26.5
     - +26.5
   * - hold slack (ps)
     - +11.3
     - +11.3
     - +0.8
     - +0.8
   * - cell area (um2)
     - 5,375.7
     - 5,375.7
     - 2,241.6
     - 2,241.6
   * - power at the workload (mW)
     - 113.20
     - 113.21
     - 15.161
     - 15.161
   * - wire length (um)
     - 400,821
     - 404,122
     - 79,611
     - 79,629
   * - cells added, removed, resized, moved
     - 
     - 0
     - 
     - 0

The ring domain's slack at the slow corner falls from 1,646 to about 1,180 ps
in the flow's report, since the patch's paths from ``ring_in_valid`` are
longer; ring hold stays at +16.6 ps at the fast corner.

Equivalence
-----------

eqcheck on the ECO netlist against the patched RTL, guided by the patched
synthesis' stages, stayed inconclusive after 15 minutes: the stages describe
no spare, and the four patched bits of the ring output register were left
undecided. The project's check is therefore two proofs, both passed: the
patched synthesis against the patched RTL, with its stages, and the ECO
netlist against the patched synthesis, gate to gate (30 s). The lane's ECO
netlist is proved the same way against release 2.0's synthesized lane.
Sign-off's equivalence of each ECO netlist with the resynthesized RTL passed.

What failed or went unchecked
-----------------------------

- Timing with coupling on the ECO layouts (``make eco-coupled-timing``, build
  of commit b866ee6) still misses flat setup on three ``tile_data`` inputs
  (pending, above); the lane, the top on the lanes' views and every hold
  reading are met.
- The stage figures time the lane's final stage with the flow's SDC, which
  leaves ``scan_mode`` free, so the spare buffer's path from ``scan_in[2]``
  reads -25.7 ps there in function mode. Sign-off, flat timing and the
  lane's own timing hold ``scan_mode`` and meet it.
- The mutant draw put no mutant into the new count logic, so the bench's
  ``RING_CUTS`` checks rest on hand-made faults (no saturation, a ring reset
  that keeps the count), which the ``framing`` and ``ring_reset`` runs fail.
- A changed net is routed again whole rather than by adding a branch to its
  released wiring, which changes more masks than the patch needs.
