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
     - ``+test=underrun``, ``+test=strobe256``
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
