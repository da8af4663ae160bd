Mutant survivors
================

The top's whole sign-off draws 30 mutants over all modules and 20 more in
control logic, and the testbench caught 26 of the 30 and 17 of the 20
(86.7% and 85%, against bars of 85% and 70%). The seven survivors, four of
the first draw and three of the second, were each reproduced on a scratch
copy of the RTL, restricted to the named lane instance where the fault sits
in one lane, and run through all twelve testbench runs. Every one passed,
and the runs that exercise the fault were repeated with seeds 2 to 7 without
a failure. Messages added to the scratch copy showed each fault being
triggered in those runs. No check was found that the specification supports
and that any of them would fail, so the testbench was left unchanged for
them. Mutant 16 has since had a further attempt, described after the tables.
On release 2.2's RTL and testbench the draw leaves the same seven survivors,
26 of 30 and 17 of 20 caught (``make signoff-function`` in the working
checkout, before the Release 2.2 record).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Why no run sees it
   * - 97 (control)
     - ``dose_valid`` of ``u_lane1`` not cleared by a core reset
     - The lane's reset lasts at least two ``clk_half`` edges. The input
       valid clears on the first, so the stale ``dose_valid`` clears on the
       second, the edge on which the permuter clears its own valid. The one
       extra cycle writes only permuter row registers without a reset, which
       the next pass overwrites before a row completes.
   * - 7
     - ``word_valid`` of ``u_lane0``'s permuter not cleared by a core reset
     - The stale word lands at address 0 or 1 of a slot pair, whose write
       address is held at 0 during the reset. The reader starts a pair only
       once all 128 words of a pass are written, so the pair is rewritten
       before it is read.
   * - 90 (control)
     - ``frame_blank`` of ``u_lane1`` reloaded at every pass-B take
     - The lane's ``cfg_blank`` pin comes from the lane feed's register,
       which changes only with a pass-A start or skip. At pass B it holds the
       value taken at pass A, so the reload changes nothing inside ``dss``. It
       would show at a bare lane's pins.
   * - 107 (control)
     - the density port closes a word on a ``dens_sof`` restart
     - The extra word carries line 0, index 0, which the horizontal filter
       does not emit, and the restarted map takes 4 core cycles longer (361
       against 357 from first to last sample). The specification gives the
       density rate (25 samples in 28 cycles, a map in 91 ``clk_quarter``
       cycles), not the exact ``dens_ready`` timing after a restart, and both
       meet the rate.
   * - 4
     - bit 352 of the vertical filter's line data stuck at 1 in one tap select
     - Forced into all eight tap selects or into taps 1 to 5, the fault is
       caught by three or four runs each (``slow_strobe``, ``backpressure``,
       ``framing``). Taps 0, 6 and 7 select that line buffer only for lines
       5 to 7, before the filter's output is valid at line 8.
   * - 29
     - line 12 of a map written into the line buffers
     - From line 8 on, the filter reads lines 0 to 7 of the current map, and a
       restart writes all eight again before line 8. The extra write never
       meets a read of the same word.
   * - 16
     - the quarter-rate clock gate's test enable stuck at 0
     - The pin follows ``scan_mode``. While a reset is held both gates pass
       every edge anyway, so the fault shows only in capture mode with the
       resets released, for which the specification defines no behaviour at
       the ports. The divider simulation sees it (see below).

The lane's own sign-off draws its mutants in ``u_lane0`` and runs the same
testbench. It caught all 30 and 17 of its 20 control mutants. Its three
survivors were reproduced the same way, in ``u_lane0`` alone and in all four
lanes, and passed all twelve runs in both forms.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Why no run sees it
   * - 99 (control)
     - the lane input's mirror and blank flags load on every cycle, not only
       at the take of pass A
     - The lane feed changes the lanes' mirror and blank pins only on the
       edge that starts or skips pass A, so the flags load the same values.
       In the ``commit`` run the configuration's flags changed three times
       between a pass A and its pass B without reaching the lane.
   * - 105 (control)
     - the permuter's ``row_first`` loads on every valid beat, not only on
       part 0 of a row
     - A pass is 128 beats without a stall, and the lane's pipeline passes
       valid straight through, so part 1 of a row always follows part 0 on
       the next cycle and finds the value that part 0 loaded.
   * - 109 (control)
     - the shot sequencer's ``queued`` not cleared by a core reset
     - Its inputs reset normally, so ``queued`` falls by the second reset
       edge, and the lane's reset lasts at least two edges. The
       ``core_reset`` run resets a lane with a strobe queued, and every shot
       after the reset matches the model.

Mutant 107 rests on behaviour that the specification leaves open. Fixing the
``dens_ready`` timing after a restart exactly would let a test see it, and is
left open with the other known weaknesses. The analysis above was done by
reasoning and by the scratch runs. It is not a proof of equivalence.

Mutant 16 and capture mode
--------------------------

The testbench had no run with ``scan_mode`` high. The ``ring_reset`` run now
ends in capture mode (``scan_mode`` high, ``scan_en`` low, the core held in
reset): frames for this block during a ring reset leave marked not
executed, a write whose command byte arrives on the second ring edge after
``rst_ring_n`` rises is refused and one on the third is executed, which
holds only with the synchronizer bypassed, and both resets and a first
commit after scan bring traffic back. Every run also requires each
``scan_out`` to be 0 while ``scan_mode`` is low, and all runs but the
workload drive random ``scan_in`` in function mode. On scratch copies of the
RTL, a reset synchronizer without its scan bypass fails ``ring_reset``, and
``scan_out`` tied to ``scan_in`` fails eleven runs.

Mutant 16 still passes all twelve runs. The sign-off bench is limited to
twelve runs that use the ports only, because the same bench runs on the
flattened netlists. Nothing at the ports shows ``clk_quarter`` while a reset
is held, since both gates then pass every edge. With the resets released in
capture mode, the specification gives no port behaviour, and the block must
be reset after scan before use. On a scratch copy, traffic in that state
broke the memories' read-and-write rule on both the unmodified RTL and the
mutant, at different times, and with no traffic the port traces of the two
were equal. A port check there would only record what this RTL happens to
do, so none was added. The divider simulation, which watches the gate
outputs inside the block, fails on the mutant ("clk_half rose 1 times and
clk_quarter 0 times, expected 1 and 1" at the first core edge in scan, 66 of
894 core edges wrong) and passes on the unmodified RTL.

Release 2.3
-----------

On release 2.3's RTL the draw catches 26 of 30 and 16 of 20 (86.7% and 80%,
top's whole sign-off of the working checkout, Release 2.3 in runs/). The
survivors are the seven above, renumbered by the draw, and one in the read
sequencer's new logic. The RTL with the readiness wait after a held pass
(commit 4548bf0) and the testbench of commit 611ba62 give the same draw and
the same eight survivors in the recorded sign-off (5, 7, 16 and 29 of the
first draw, 90, 91, 98 and 108 of the control draw); the lane's draw catches
30 of 30 and 17 of 20, with 100, 106 and 109 of its control draw surviving, the three of release 2.2:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Why no run sees it
   * - 90 (control)
     - ``landing`` loads on both core edges of the ``clk_half`` cycle that
       holds a pass's last beat or a skip, not only on the one that
       coincides with the ``clk_half`` edge
     - The load on the second edge gives the same value, so the count is
       equal from that edge on. In the core cycle between, the mutant's
       count differs, but nothing reads it then: on the last beat the hold
       takes the landing time from ``last_beat`` itself, and with a skip due
       the skip credit is nonzero, which turns the hold off whatever the
       count. This was reasoned from the RTL and not proved; the tool's
       equivalence check did not settle it.

Release 2.4
-----------

On release 2.4's RTL (commit fd64a56) and testbench (ccb8750) the top's draw
catches 26 of 30 and 16 of 20 and leaves the same eight survivors with the same
numbers (5, 7, 16 and 29; 90, 91, 98 and 108), and the lane's leaves 100, 106
and 109 (record run of Release 2.4 in runs/). Mutant 90 loads ``landing`` one
core edge early, during a pass's last beat; the readiness wait does not read
the count during that beat, so the reasoning above still holds for it.
