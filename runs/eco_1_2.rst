Release 1.2 ECO
===============

Release 1.2 adds per-lane mirror and blank bits and a ``REVISION`` register
(Release 1.2 in the plan) as a functional ECO on release 1.1's routed top. The
RTL, testbench and model changes are the patches in ``eco/``, applied to
copies under ``build/eco``. ``make eco`` rebuilds release 1.1's top unchanged
(its final DEF equals release 1.1's byte for byte), synthesizes the patched
RTL with the top's script, and runs the ECO's stages on release 1.1's final
database. The figures below come from the ECO's whole sign-off with the record
in the working checkout (``make signoff-eco RECORD=1``), which ended in
SIGNOFF PASS.

Plan
----

``scripts/eco_cones.py`` compares the two synthesized netlists at every
register, macro and lane input and every output port. Synthesis restructured
1,997 cones that the change does not touch (the density filters' adders among
them), so a cone whose structure differs is simulated on 4,096 random patterns
at the shared boundary and then proved equal by a combinational equivalence
check. Three inputs that the simulation left equal failed the proof and were
taken as changed (``ring_out_data`` bits 0, 2 and 3, whose new values show
only when the address is 0x03, 0x21 or 0x22 during a read); 1,994 were proved
equal. That leaves 12 changed register inputs and 24 new registers.

The bound on added cells is twice the cells of the fan-in cones that the ECO
copies, counted in the resynthesized netlist before the first ECO run. The
cones overlap, so each group below adds only the cells that the groups above
it don't hold.

.. list-table::
   :header-rows: 1

   * - Registers
     - Why
     - Cone cells
     - New to the copy
   * - ``held_config[89:82]``
     - new, ``clk_ring``
     - 31
     - 31
   * - ``live_config[89:82]``
     - new, ``clk_ring``
     - 33
     - 25
   * - ``ring_out_data[3:0]``
     - read mux with 0x03, 0x21 and 0x22
     - 103
     - 91
   * - ``cfg_word[89:82]``
     - new, ``clk_core``
     - 27
     - 19
   * - ``lane_blank[3:0]``
     - OR of the all-lane and per-lane bits
     - 20
     - 16
   * - ``lane_mirror[3:0]``
     - OR of the all-lane and per-lane bits
     - 20
     - 13
   * - all
     -
     -
     - 195

So ``cells_added`` may be at most 390, a goal of ``signoff/dss_per_lane.toml``.
The synthesized netlist itself grew by only 93 cells (28,697 to 28,790),
because the read mux of the copy replaces the old one, which is removed.

Stages
------

Each stage writes its database under ``build/eco/results/asap7/dss/base``.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Time (s)
   * - ``eco-edit`` (``flow/eco/edit.tcl``)
     - 195 cone cells and 24 scan flops added, 12 register inputs moved onto
       the copies, 53 cells left without loads removed (51 gates of the old
       cones and two repair buffers), 149 start nets touched
     - 1
   * - ``eco-place`` (``flow/eco/place.tcl``)
     - the fill taken out, the new cells legalized with every start cell
       locked (28 of them moved up to 9.1 um from their targets to the nearest
       free site), clock nets and chain places taken from the nearest flop of
       each clock, repair of the new and touched nets only (22 new cells
       resized, two cones rebuilt, no hold miss)
     - 27
   * - ``eco-route`` (``flow/eco/route.tcl``)
     - 377 nets stripped and routed again with the rest kept; the
       incremental global route left two gcell edges two tracks over the
       adjusted capacity, with free tracks, and the detailed router ended
       with no violation after three passes; the fill placed again
     - 4
   * - ``eco-final``
     - the flow's final report, parasitics, netlist and the GDS with the lanes
       merged
     - 40
   * - ``eco-abstract``
     - the top's LEF and a Liberty view for each corner, each in a session of
       its own
     - 31

The new registers each follow the nearest chain flop on their own clock port:
the eight ``cfg_word`` bits join chain 34 (``clk_core``) and the sixteen ring
registers chain 35 (``clk_ring``), so chain 34 holds 1,750 flops and chain 35
223, and no chain changes clock tree at a new register. Each new register
stands 0.4 to 24.2 um from the flop that it follows.

The first routed ECO missed setup by 131 ps in the flow's own report, on the
eight new ``cfg_word`` bits. Those paths are the crossing from the held
registers, which the constraints time with a maximum delay by a pattern that
takes in the new registers; the flow's own constraints file had been written
for release 1.1's 82 bits. The placement stage now writes the constraints
again from the project's SDC on the ECO database, and the finishing steps
read those.

Sign-off
--------

``signoff run signoff/dss_per_lane.toml --record``: SIGNOFF PASS, the
``[frozen]`` table on release 1.1's final DEF with ports, pins, pin order,
outline, placement and clock tree kept, and every goal met.

.. list-table::
   :header-rows: 1

   * - Figure (frozen)
     - Value
   * - ``cells_added``
     - 219 (goal at most 390): 195 cone cells and 24 registers
   * - ``cells_removed``
     - 53, each under ``except``
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0 (goal 0)
   * - ``nets_rerouted``
     - 462: the 377 nets of the route stage and 85 neighbours that the
       detailed router rewired

Before and after, release 1.1 from the same working checkout's record run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 ECO
     - Goal of the ECO
   * - placed cells (fill left out)
     - 34,033
     - 34,199
     -
   * - cell area
     - 5,129.4 um2
     - 5,149 um2
     - at most 6,090 um2
   * - setup slack, slow corner
     - +75.9 ps
     - +74.2 ps
     - at least +20 ps
   * - hold slack, worst corner and mode
     - +5.8 ps (fast)
     - +5.8 ps (fast)
     - met
   * - power at the workload
     - 113.046 mW
     - 113.074 mW
     - at most 113.15 mW
   * - top's own cells in that power
     - 11.30 mW
     - 11.33 mW
     -
   * - wire length
     - 385,356 um
     - 388,290 um
     -
   * - SLVT share
     - 0.2%
     - 0.2%
     - at most 32%

The power rose by 0.028 mW, within the 0.05 mW that the goal allows for the
new registers: by kind (``make power-breakdown``), the registers draw
0.017 mW more, the clock tree with its 24 new sinks 0.010 mW and the repair
0.001 mW, and the combinational logic is unchanged at 2.016 mW.

The own scripts ran on the ECO database (``make eco-checks``, ``make
equiv-eco``): scan shift through all 36 chains with the new flops in them,
the chain report against the netlist's wiring, the clock report with every
bound met at both corners (top skew at most 40.8 ps against 60 ps), flat
timing with no negative slack in either mode (setup +63.9 ps at the slow
corner), the reset and divider simulations on the ECO netlist, the floorplan
and scan check (SLVT 0.2%), the constraint check on the resynthesized netlist
(48 passed), and the equivalence of the routed ECO netlist with the patched
RTL (eqcheck, every output and macro input proved, registers free,
``scan_en`` held at 0).

Not checked
-----------

The first ECO's chain report listed every new flop at position 0, which the
scan shift did not see, because it counts flops per chain. The placement stage
now numbers the chain again, and a new check (``check_chain_order.py``)
compares each chain report with the netlist's scan wiring at both levels and
on the ECO. Two faults of the lane feed cannot be seen at the ports and are
left to the equivalence check: per-lane bits taken at every pass, and applied
live, since the lane itself takes mirror and blank at pass A's first beat.
