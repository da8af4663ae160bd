Mutant survivors
================

The top's whole sign-off draws 30 mutants from the synthesized netlist, 20 of
them in control logic, and the testbench caught 26 and 17 of them (86.7% and
85%, against bars of 85% and 70%). The seven survivors were each reproduced
on a scratch copy of the RTL, restricted to the named lane instance where the
fault sits in one lane, and run through all twelve testbench runs. Every one
passed, and the runs that exercise the fault were repeated with seeds 2 to 7
without a failure. Messages added to the scratch copy showed each fault being
triggered in those runs. No check was found that the specification supports
and that any of them would fail, so the testbench is unchanged.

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
     - The pin follows ``scan_mode``, which the functional testbench holds low.
       The fault matters only in scan mode, where the dividers must be
       bypassed. The divider simulation covers that mode, and the mutant run
       does not use it.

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
