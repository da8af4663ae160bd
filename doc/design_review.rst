Murray-DSS design review
========================

The architecture of Murray-DSS was reviewed before design work began, from the
block owner's requirements and the plan alone. Concrete cases were worked
through step by step: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
hazards of the design itself. The budgets were recomputed, and only faults that
could be shown with a failing case were kept. These are R1 to R11. The plan,
with the interface specification written from it, was then reviewed in the
same way, which gave S1 to S6.

Every fix below is in the plan (Murray-DSS plan) and the interface
specification (Murray-DSS interface). Tests are named as testbench runs
(``+test=NAME``), sign-off checks by group and name, and the project's
checks by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With a slot pair handed back only after it drains, a pair is complete
       about 515 core cycles after the strobe of its previous shot, so shots
       come 258 to 276 core cycles apart. The throughput goal fails, and a
       source that strobes every 256 cycles underruns.
     - high
     - The writer refills a pair as soon as its reader has started, in read
       order and at least four words behind. The reader starts only on a
       complete pair, and ``cov_hold`` holds the tile read sequencer at pass
       boundaries.
     - ``+test=workload`` with goals ``shot_rate_product``,
       ``+test=slow_strobe``, and the two-port memory assertion in each run
   * - R2
     - ``shot_ready`` stays high for three edges after a strobe is taken,
       because the strobe reaches the lanes that late. A source that strobes
       while ready strobes again, and each extra strobe underruns or repeats a
       pair.
     - medium
     - ``shot_ready`` falls when a strobe is taken and stays low until the
       lanes reflect it. One strobe can be queued during a stream. An underrun
       streams a blanked shot and drops the late one, so later shots stay
       aligned.
     - ``+test=workload``, ``+test=strobe256``, ``+test=underrun``
   * - R3
     - With a toggled request, a ring reset after an odd number of commits
       looks like a commit and loads reset values into the running core. A
       core reset reloads or not depending on commit parity, and a commit made
       during it is lost.
     - high
     - A four-phase request, loaded only on its synchronized rise. After a
       core reset the core asks for a reload, and its ports stay closed until
       the configuration is loaded.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - R4
     - Eight blocks share the ring and address by hop count. A node whose
       forward register is in reset loses frames for the blocks after it, and
       one that passes frames unchanged makes the next block execute them. A
       combinational bypass has no time (5.0 - 2.5 - 2.5 - 0.15 ns is
       negative).
     - medium
     - The forward stage has no reset and always decrements the hop count. A
       frame for a block whose ring domain is in reset leaves with bit 6 (not
       executed) set.
     - ``+test=ring_reset``, checking hop counts and marks on ``ring_out_*``
   * - R5
     - A commit between pass A and pass B changes the dose between them, so a
       beam gets ceil(d_old/2) + floor(d_new/2), 15 + 5 = 20 for doses of 30
       and 10. A commit during a factor bank write mixes two parameter sets in
       one bank.
     - medium
     - A loaded configuration takes effect at the next frame boundary, and
       factor banks swap only at frame boundaries.
     - ``+test=commit``
   * - R6
     - Beams at the far edges of a frame have no factors beyond them. With an
       8-beam pitch over 128 x 128 beams a frame needs 289 factors, which a
       256-entry bank cannot hold, and about 11% of beams would be clamped.
     - medium
     - A lane covers 64 x 64 beams and a frame 256 x 64, with factors on a
       16-beam pitch. A frame then needs 17 x 5 = 85 factors, far-edge points
       included.
     - ``+test=edges``
   * - R7
     - From the ninth line of a map on, the oldest word of a line buffer is
       read and replaced by the new line's word, in one cycle unless the
       addresses are offset.
     - low
     - The read of a word leads its write by at least one cycle. The
       register-file model returns X and reports a word read and written on
       one edge.
     - the memory assertion in ``+test=workload``, ``+test=edges`` and
       ``+test=backpressure``
   * - R8
     - Sign-off adds the specified macro power to the clock-pin power that the
       kit's SRAM views already carry (about 3.6 mW for a 256x128), so the IR
       check would load about 202 mW of SRAM instead of 81 mW.
     - medium
     - Sign-off reads build-time copies of the SRAM views without internal
       and leakage power, so the macro power is the specified 4 and 2.5 mW.
     - power and ir at both levels, with ``macro_power_mw`` against 4 mW and
       2.5 mW per SRAM
   * - R9
     - A goal of 256 core cycles a shot fails any legal column count below
       32, although 16 to 32 columns are accepted.
     - low
     - The workload also prints ``columns``, and the goal bounds shot_cycles x
       columns at 8,192.
     - goals ``shot_rate_product`` at the top
   * - R10
     - Sign-off holds a clock to the smaller of its own and its between-ratio
       setup uncertainty, so constraints with 22 ps on paths within
       ``clk_half`` would pass.
     - low
     - The project's constraint check holds the divided clocks' own setup
       uncertainty at 44 ps and 89 ps.
     - ``make check-constraints``, and the fault case ``half_uncertainty``
       of the top's sign-off configuration, with 22 ps on ``clk_half``, on
       which that check must fail
   * - R11
     - A cell ceiling of 140,000 for the lane accepts up to 210,000
       synthesized cells, which cannot be signed off as one level on the
       available machine (about 110,000).
     - medium
     - Not adopted. The ceiling is twice the estimate because synthesis
       settings alone move the count by half. ``COLUMNS`` is set at the first
       synthesis to come nearest the estimate, and a lane above about 110,000
       synthesized cells is treated as not fitting.
     - the first synthesis's cell count per level, recorded in Lane
       synthesis and in the table of Runs. It gave 12,700 to 14,700 cells a
       lane and 27,300 to 28,700 at the top with the lanes as black boxes, so
       ``COLUMNS`` stays at 32.
   * - S1
     - The size of the density map and the rate of the filter were open. A
       map of 25 x 13 samples (the factor grid and the kernel's border) takes
       325 ``clk_quarter`` cycles at one sample a cycle, against 128 in a
       frame, so the factors fall behind the passes.
     - high
     - A map is 25 x 13 samples including its border, filtered one four-sample
       word per ``clk_quarter`` cycle. That is seven words a line and 91 of the
       128 cycles of a frame.
     - ``+test=workload``, ``+test=edges``
   * - S2
     - Nothing paired a density map with its frame. After a long density stall,
       pass A could start on a bank that did not yet hold its frame's map, or a
       new map could overwrite a bank still in use.
     - medium
     - Maps and frames pair one to one in order. Pass A of a frame waits for
       its map in its bank, and ``dens_ready`` is low while no bank is free.
     - ``+test=backpressure``, with a long density stall
   * - S3
     - The lane is timed with ``clk_core`` and ``clk_half`` arriving together
       at its pins. In the top they arrive at different times, so hold inside
       the lane, the slot store crossing included, is repaired against a
       difference smaller than the real one.
     - high
     - The lane's constraints carry a source latency of 165 ps early and
       215 ps late on each clock pin, around the top's planned arrival of
       190 ps at the slow corner, covering 5% OCV on it and half of the 30 ps
       pin-to-pin limit. The top reaches the pins over spines of its own,
       built to keep each pin within 15 ps of 190 ps.
     - slack at the lane level (Lane port hold in runs/), the lanes' pin
       arrival and pin-to-pin difference in ``make clock-report`` and in Top
       clocks and lane spines in runs/, ``make flat-timing``
   * - S4
     - At the full strobe rate, one underrun leaves the writer a shot behind
       for good, so each later shot also underruns and streams blanked.
     - high
     - Each underrun skips the next pass that has not started, so one extra
       blanked shot recovers the lost time.
     - ``+test=underrun``, ``+test=strobe256``, ``make held-pass-sweep``
   * - S5
     - A strobe held high for two cycles is taken twice, because
       ``shot_ready`` falls one edge after the strobe is taken.
     - medium
     - ``shot_ready`` is cleared on the edge that takes the strobe. A strobe
       while it is low is ignored and sets ``strobe_lost``.
     - ``+test=double_strobe``
   * - S6
     - After a core reset, the reload could be answered with a configuration
       that was never committed, such as live registers written since the last
       commit or the reset values left by a ring reset.
     - medium
     - The held registers are written only by a commit. A ring reset clears
       the committed flag, and a reload is answered only while it is set.
     - ``+test=reload``

Release 1.1 recovery
--------------------

The release 1.1 recovery work (taking back the top's repair buffers and their
power after release 1.0, with the testbench and model locked) was reviewed
before it began, from the requirements, the locked limits and release 1.0's
records, for ways in which it could lead to a broken or unsignable release.
That gave J1 to J5. The runs named are those of Release 1.1 recovery, the
Release 1.1 record in Whole sign-off, and Clean rebuild and release 1.1 in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - J1
     - With the area and power targets set as goals from the start, a best
       figure short of a target fails the goals check, and under
       ``--release`` a pending row no longer leaves an item open, so the
       release would fail for a target that the project set itself.
     - high
     - A target becomes a goal in ``signoff/dss.toml`` only once a routed
       run has met it. A target still missed after three different attempts
       keeps a goal at its best figure and stands as a row of the project's
       own in ``signoff/pending`` and in the README; if nothing was gained,
       release 1.0 stays the release.
     - the goals check of the release 1.1 run (``cell_area_um2``,
       ``power_mw``), and its pending list
   * - J2
     - The record check holds each main figure within 2% of
       ``runs/signoff.csv``, and ``--record`` is refused with ``--release``,
       while this work moves the top's cell area by far more than 2%. A
       clean release run of a commit that still carries release 1.0's record
       fails, and renewing the record afterwards changes the commit that was
       rebuilt. A clone with no locked limits beside it leaves the lock
       uncompared.
     - high
     - Whole runs with ``--record`` in the working checkout first, lane then
       top, with each moved figure explained and the record committed; then
       the clean clone of that commit, placed beside the working checkout so
       that the lock is compared.
     - the record and lock checks of the release 1.1 run
   * - J3
     - Release 1.0's placement database holds 47,670 cells and 17,756 repair
       cells, its final one 53,129 and 21,488, so an idea judged at
       placement against the final figures reads 5,459 cells better while
       changing nothing. Hold buffers come only with the clock tree and
       global route, and the top's own cells draw 12.6 mW of the 114.4 mW.
     - high
     - Release 1.0's figures are taken at each stage from its stage
       databases, and each idea is compared with the same stage; hold is
       judged from the clock tree on; kept ideas are confirmed in routed runs
       with the sign-off command's slack and power checks; the power target
       is stated against the top's own share.
     - ``make stage-figures`` on release 1.0 and on each run (Baseline by
       stage and Ideas judged in Release 1.1 recovery), ``make
       power-breakdown``
   * - J4
     - The wide nets are the vertical filter's tap select, where two of the
       top's four surviving mutants sit. At 26 of 30 the top is at the
       mutant bar, so one new survivor fails ``mutants``, and with the
       testbench locked no better test is allowed.
     - high
     - No RTL change in release 1.1. The select nets were judged with a
       planned buffer tree (not kept, since repair took them with fewer
       buffers once its causes were gone), and synthesis was left as it was.
     - the mutants check of the release 1.1 run
   * - J5
     - Kinds of added cells are read from name prefixes, so a tree of the
       same buffers under another prefix cuts the repair count without
       removing a cell. Mapping the 5,186 full adders as two XOR2x1 and a
       MAJx2 would add about 1,400 um2 while the count improved.
     - medium
     - The count is a record, not a target: the targets are cell area and
       power. Planned trees are counted as a kind of their own, and the
       adder mapping was judged by area first and not run, since the
       adders' buffers were gone once the placement kept no early repair.
     - cell area at the top in the release 1.1 run, and the cell count by
       kind (Top cell growth, release 1.1)

Release 1.2 ECO
---------------

The release 1.2 job (per-lane mirror and blank as a functional ECO on release
1.1's routed top) was reviewed before it began, from the requirements, the
plan, the locked limits and the released project, for ways in which it could
lead to a wrong function, a broken build or an unsignable release. That gave
K1 to K5. The runs named are those of Release 1.2 ECO and Clean rebuild and
release 1.2 in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - K1
     - The bench already has the twelve runs that sign-off allows, and an
       extra bench does not count at a release, so new checks in a
       thirteenth run fail the ``design`` check of the ECO's configuration.
     - high
     - The new checks go into the existing ``commit``, ``core_reset``,
       ``ring_reset`` and ``edges`` runs of the patched testbench, each
       keeping every check it made before.
     - the ECO's ``design`` and ``bench`` checks in the release 1.2 run
   * - K2
     - The kept items of ``[frozen]`` compare only the start database's
       cells, so an added gate or buffer changes none of them, an ``except``
       name that matches no change fails the check, and the table takes one
       reason.
     - high
     - ``except`` holds the 53 start cells that the ECO removes and its 24
       new registers, which are new clock sinks, under the table's reason,
       written from the ECO's records by ``scripts/eco_except.py``. Other
       added cells are counted by ``cells_added``.
     - the ECO's ``frozen`` check
   * - K3
     - The ECO copies each changed register's whole fan-in cone under new
       names, and reads of 0x21 and 0x22 change ``ring_out_data``, whose cone
       is the register file's whole read mux. A bound of twice the synthesis
       difference (93 cells) could be missed by a clean ECO.
     - medium
     - The bound is twice the 195 cells of the copied cones, counted by
       ``scripts/eco_cones.py`` in the resynthesized netlist before the first
       ECO run: 390.
     - the ECO's ``goals`` check, with the derivation in Release 1.2 ECO
   * - K4
     - Both new registers reset to 0, an unused address reads 0 on release
       1.1, and ``ID`` is the same, so a driver that takes a read of 0 as
       "absent" takes every reset release 1.2 block for release 1.1, and on
       release 1.1 a write to 0x22 is marked done with no effect.
     - medium
     - A read-only ``REVISION`` register at 0x03 reads 1 from release 1.2
       on, specified in the interface and read back in the bench.
     - the patched ``commit`` and ``ring_reset`` runs' read-back of ``REVISION``
   * - K5
     - The top's core chains hold ``clk_core``, ``clk_half`` and
       ``clk_quarter`` flops, and a new flop stitched by distance alone could
       sit between two flops of another tree with no lockup latch.
     - low
     - Each new register follows the nearest chain flop on its own clock
       port and takes that flop's clock net, so no chain changes tree at a
       new register and no latch is needed.
     - the floorplan and scan check and the scan shift simulation on the
       ECO database

Release 2.0 base
----------------

The release 2.0 job (a new base of both levels with release 1.2's function,
spare cells, treated coupling and sized ``scan_en`` leaves) was reviewed
before it began, from the requirements, the plan and the released project,
for faults between the parts. That gave L1 to L5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - CI ends with release 1.2's ECO, which applies ``eco/*.patch`` to
       sources that already hold them, so ``patch`` refuses, and the ECO's
       start, release 1.1's top, is no longer built.
     - high
     - The landing that folds the patches into the sources takes the ECO
       out of CI and ``make signoff`` and deletes its patches, stages and
       configuration, which stay with release 1.2's commit.
     - CI of the folding landing (``make ci``)
   * - L2
     - The lock holds release 1.2's testbench and model while main held
       release 1.0's, so the lock check fails until the fold lands, and a
       clean rebuild of an older release beside the new lock fails its lock
       check.
     - high
     - The folding landing makes ``tb/`` and ``model/`` equal to the lock,
       compared with ``cmp`` and with the ECO's patched copies. The README
       says that releases 1.0 to 1.2 are re-signed from their commits with
       their own testbench and model as the lock.
     - ``signoff run --only lock`` in CI; the releases table
   * - L3
     - Repair removes or resizes unprotected hand-placed flops, a
       ``dont_touch`` flop stops the tree builder, and flops on no chain with
       a tied clock fail the chain, flat timing and clock checks. The kit may
       have no 2:1 mux cell.
     - high
     - Spare gates are placed after global placement and spare flops after
       the clock tree, in sites held by placement blockages, each set
       ``dont_touch`` and fixed at once. The scan shift, chain order,
       floorplan, clock report and flat timing checks exempt exactly the
       level's spare list and print the count, and an ``AO22x1`` stands for
       the mux.
     - ``make check-spares`` at every saved stage of both levels, and
       ``make spare-faults``
   * - L4
     - The flow's SPEF holds less than half the coupling, so a factor of 2
       on it understates the setup effect and a factor of 0 overstates hold,
       with the lane at +14.6 ps setup and +1.1 ps hold. The power aim used
       0.3 uW a buffer where a repeater on a switching feed bit takes about
       0.44 uW, and a fresh layout of five blocks moves the whole figure by
       tenths of a mW.
     - high
     - A separate extraction keeps every coupling by its pair of nets, its
       wire capacitance is checked net by net against the flow's, and each
       level is timed alone and flat with couplings doubled at the slow
       corner and dropped at the fast one, and a coupled repair stage at
       both levels mends what that finds. The power aim is 113.4 mW,
       derived in Release 2.0 in the plan, and ``make power-breakdown``
       fails the top's own cells over 11.33 mW plus its feed repeaters.
     - Timing with coupling in runs/, on release 1.2 and on 2.0 (in the
       release build flat setup misses by 2.6 ps on a ``tile_data`` input and
       the lane's scan hold by 1.0 ps, in the pending list), the top's goals
       in its sign-off run, and ``make power-breakdown`` with ``make
       power-breakdown-fault``
   * - L5
     - Three adjacent M7 tracks always include a reserved one, so a shielded
       spine on M7 takes a reserved track. No router command draws shields,
       and double spacing alone cannot bring a reset net with 7.56 fF of
       coupling under a share of 0.3.
     - medium
     - The spines and the synchronizers' reset nets are routed first on M5
       and M6 and shielded by VSS special wires tied to the grid, with the
       track between obstructed, and M7 is not used.
     - the floorplan check's M7 item and the coupling screen
       (``make coupling-check``), which passes the spines and the
       synchronizers' reset nets in the release build and fails one SRAM
       input (pending list)

Release 2.1 metal-only ECO
--------------------------

The release 2.1 job (a metal-only ECO on release 2.0 at both levels, with
``RING_CUTS``, ``REVISION`` 2 and the three misses of the project's own checks)
was reviewed before it began, from the requirements, the plan and the released
project, for faults between the parts. That gave M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1
     - The lane's spare buffer changes its Liberty, GDS, netlist and
       parasitics. If the lane's ECO wrote its views where the top's base
       stages read them, a clean build would place and route the top again
       against the ECO lane, and the top's ECO would start from a base that
       was never released.
     - high
     - The lane's ECO is built in a folder of its own, so release 2.0's lane
       views stay the only lane inputs of the top's base. Make checks both
       base DEFs against release 2.0's digests, keeps the top's base stamps,
       and fails the top's ECO if any of them changed after the lane's ECO.
       The top's ECO, its abstract, flat timing, the hand-off and the
       ``dss_lane`` macro of the ECO configuration read the ECO lane.
     - ``make eco-base`` and ``make eco-base-unchanged`` in the release
       rebuild, and the ``changed_base`` and ``moved_stamp`` cases of
       ``make eco-faults``
   * - M2
     - The chain, flat timing and clock checks exempt release 2.0's whole
       spare list, so a used count flop left on its tie clock or off chain
       35 would pass them.
     - medium
     - The ECO writes its own spare list, release 2.0's less the used
       spares, and the chain, flat timing, clock and spare checks read it on
       the ECO layouts (96 spare flops exempted at the top).
     - ``make eco-clock-faults``: a used flop's clock left on its tie net,
       caught by flat timing and the clock report
   * - M3
     - A change of layer or a shorter path on the two ``tile_data`` inputs
       that miss flat setup with doubled coupling would take the same
       amount off their hold readings, and a spare buffer cannot stand over
       the SRAMs.
     - medium
     - Only spacing, or a reroute that keeps the wire's length, was tried on
       those nets, and both readings of every such endpoint are recorded
       before and after. The trace shows that the gap between the flat and
       the views' readings comes from the launch reference of the port
       budgets, not from the capture clock.
     - Timing with coupling on the ECO layouts (``make eco-coupled-timing``)
       and the ECO record
   * - M4
     - The forward stage has no reset, so after scan or a short ring reset
       the blocks upstream pass on lone valid bits, which a block far down
       the ring counts as cuts once its reset ends.
     - low
     - Murray-DSS interface says that software writes 0x04 at every block
       after a ring reset before it reads the counts.
     - the ``ring_reset`` run, which drives lone valid pulses through the
       release of the ring reset in two alignments and checks the count and
       its clear
   * - M5
     - The plan gave 1 at ``REVISION`` for every release before 2.1, while
       releases 1.0 and 1.1 read 0 at 0x03.
     - low
     - The interface gives 0 in releases 1.0 and 1.1, 1 in 1.2 and 2.0 and
       2 from 2.1 on, and 0 at 0x04 before 2.1.
     - the testbench's ``REVISION`` reads in the ``ring_reset`` and
       ``commit`` runs, and the interface's release table
