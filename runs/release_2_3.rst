Release 2.3
===========

Release 2.3 places and routes both levels again from the RTL (Release 2.3 in
the plan). The RTL mends the recovery after a late pass, and the flow's
coupled repair reads the design as timing with coupling does.

Recovery after a late pass
--------------------------

A pass that was late by less than the underrun's way to the skip credit
(about 23 core cycles) had its successor started on its last beat, before the
underrun of its shot reached the credit. That successor was late by as much
and underran too, and the two credits then skipped the two passes after it,
so one late pass cost two underruns and two skips. With strobes every 256
cycles, the last late pass of a 1,200-cycle tile stall was late by 10 cycles
(last beat on edge 6154, its shot started on 6164 and found the pair empty,
which fills 20 edges after the last beat). Release 2.2's factor bank release
starts maps 64 cycles earlier, which made that case the common one.

The read sequencer now keeps a copy of the lanes' shot timing from lane 0's
strobe and holds the next start while the previous pass's shot has started or
can start before its last beat lands, until the underrun reaches the credit
(Top pipeline in the plan). The held pass is then skipped.

A scratch copy of the testbench swept tile and density stalls from 200 to
3,000 cycles in steps of 37, with strobes as soon as ``shot_ready`` is high,
every 256 cycles and at random, and a bound probe counted every started pass
whose predecessor had started and underrun (456 runs each):

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs with a pass started behind a late pass
     - Runs with an error
   * - release 2.2
     - 72
     - 0
   * - release 2.3
     - 0
     - 0

Recovery, from the end of the stall to word 0 of the first unblanked shot
after the last blanked one, with strobes every 256 cycles (the same with
strobes as soon as ``shot_ready`` is high), on a second scratch copy built on
the committed testbench's stall runs:

.. list-table::
   :header-rows: 1

   * - Stall from frame 4
     - Release 2.2: blanked, recovery
     - Release 2.3: blanked, recovery
   * - tile, 1,200 cycles
     - 8 to 21, 3,179
     - 8 to 19, 2,667
   * - density, 800 to 1,000 cycles, and 1,400 to 2,000
     - as the plan's table
     - unchanged
   * - density, 1,200 cycles
     - 8 to 23, 3,838
     - 8 to 21, 3,326
   * - tile, 600 to 2,000 in steps of 50, average
     - 2,779
     - 2,638

The testbench's underrun run fails on release 2.2's RTL (14 blanked shots,
recovery 3,179) and passes on the new one. ``make underrun-skip-check``
fails on release 2.2's RTL at shots 18 (periodic strobes and the 1,200-cycle
stall), 14 (900), 22 (1,500) and 20 (density, 1,200), and passes with 68
underruns and 68 skips in each lane. ``make shot-copy-check`` passes (214
shots, 146 passes landed in the underrun run) and fails on a copy whose shots
run one cycle short. Sign-off's function checks pass; the mutant draw leaves
one survivor in the new logic (Mutant survivors).

Timing with coupling and the coupled repair
-------------------------------------------

On release 2.2's layouts the coupled repair read the lane's ``rst_n`` path
into ``u_shot_sequencer.select_first`` at +1.1 ps of hold, and timing with
coupling at -2.9 ps. The port budgets take their reference register from the
mean clock arrival when the constraints are read. The repair read them before
its parasitics, on the flow's estimates, and with both corners loaded, and
named ``u_slot_store.fill_limit`` registers other than the check's, whose
launch came 3.9 ps later (238.17 against 234.23 ps). At the top the repair read
``tile_data[10]`` at -4.74 ps of hold and +24.4 ps of setup, the check -3.31
and +20.4. The repair's timer also credits the reference register's clock
path on output ports: it read a lane output's hold at +44.3 ps where the
check reads +0.2. The hold repair could not move these endpoints within its
setup margin.

Each run below is a whole build of both levels from the RTL with four
threads' timing with coupling afterwards (``make coupled-timing``); slack in
ps, the check's worst reading:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane hold (func, scan)
     - Top views setup, hold
     - Flat setup, hold
     - Kept
   * - T1
     - parasitics read ahead of the constraints in the repair
     - -6.9 (lane only)
     - not run
     - not run
     - no; with both corners loaded the budgets named a register 2 ps
       early at the fast corner, and the repair pushed the rst_n paths into
       setup
   * - T2
     - T1 undone; a buffer in front of each endpoint that the repair leaves
       short, on its own reading
     - -0.2 (lane only, ``slot_data[12]``)
     - not run
     - not run
     - no; the output ports read 44 ps apart
   * - T3
     - the fast corner's reference registers pinned; the buffers chosen on
       the check's own readings of each round's input
     - +6.4
     - -13.8, -3.0
     - -18.5, -3.0
     - no; the setup budgets read against the fast corner's register, and
       the top drew 113.73 mW
   * - T4
     - each corner's register for its own budgets; endpoints the repair
       leaves short added; clock leaves aimed at 50 ps at the top
     - -3.8, -3.8
     - +6.2, +2.8
     - +4.5, +2.8
     - partly; the lane margin of 8 ps left ``select_first`` unfinished,
       and a hold repair took a scan net's driver to 0.37 ns of slew
       (sign-off's electrical check failed); the top drew 113.29 mW
   * - T5
     - paths from ports at the ports' margin; a design repair after the hold
       repair
     - +1.0, +1.0
     - +6.6, -2.5
     - +6.6, -2.5
     - partly; a finishing buffer took load off a net shared with another
       SRAM input, and the top drew 113.48 mW
   * - T6
     - a second, buffer-only hold repair after the design repair; clock
       leaves aimed at 50 ps in the lane too
     - +0.9, -5.6 (``scan_in[2]``)
     - +4.6, +3.1
     - +2.1, +3.7
     - the commit's flow

T4 to T6 also carry the shield rule: in the first build with the top's
clock aim, three held nets' routes stopped at 12 violations, all between two
VSS shield pieces that ended 0.032 um apart on one M6 track (end-of-line
spacing), and a shield now stops four spacings short of an earlier one.

T6 layouts: sign-off
--------------------

``make signoff-lane`` and ``make signoff-top`` in the working checkout at the
flow of commit c9d68ac, not recorded:

.. code-block:: text

   SIGNOFF PASS dss_lane: 29 passed
     power_mw=15.172 setup_slack_ns=0.021877 hold_slack_ns=0.003178
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.5577 % (at most 1.5), 10.9 mV at clkbuf_3_4__f_clk_core (245.106, 172.8)
   PASS  goals        4 of 4 items passed
   FAIL  record       17 of 18 items passed
           fail wire_length_um: 4.1072e+05, recorded as 4.0102e+05 (within 8.02e+03)
   SIGNOFF FAIL dss (not signed off): 29 passed; failed: ir, record

The top drew 113.19 mW at the workload (goal 113.4), with setup +83.5 ps and
hold +9.4 ps. The record compares with release 2.2's figures and would be
written again by a recorded run. The drop sits at a clock buffer beside the
density port's registers, on the VSS rail; release 2.2 read 1.18%. The
coupling screen (``make coupling-check``) failed three nets into SRAMs, each
just over the bounds: the lane's ``_02640_`` into a slot SRAM's
``wdata_in[34]`` (10.06 fF, share 0.551) and two top nets into a line buffer's
read address (12.95 fF at 0.531, 11.99 fF at 0.522).

The earlier runs' sign-off: T3's top failed the power goal (113.73 mW); T4's
top passed the goals (113.29 mW) and failed the electrical check; T5's top
failed the power goal (113.48 mW). Every lane run passed.

Not done
--------

The layout is not signed off, so release 2.3 is not declared. Open: the top's
IR drop, the three coupling screen nets, and the lane's scan-mode hold at
``scan_in[2]`` in timing with coupling, which no repair times. The figures of
T6 come from a working checkout whose build was not run from a clean clone.
