Lane port hold
==============

The lane's first whole sign-off run passed every check but slack and record.
Hold failed at the input pins at all three corners and at the slot outputs at
the typical and fast corners.

::

  fail hold/func/FF: -0.041593 ns (at least 0), rst_n to u_shot_sequencer.select_valid$_SDFF_PP0_/D; 138 of 4843 endpoints miss
  fail output_hold/func/FF: -0.027544 ns (at least 0), u_shot_sequencer.slot_data[56]$_DFF_P_/QN to slot_data[56]; 71 of 77 endpoints miss

Cause
-----

Every input had a minimum delay of 0 against the lanes' mean register
arrival, and both clock pins a source latency of 346 ps early and 414 ps late.
A hold path from a pin was therefore launched at the early end of that window
and captured at the late end, 68 ps apart, and had to be longer than that
plus the lane's own spread. That is about 99 ps at the fast corner, where the
``rst_n`` path to the sequencer's registers takes 57 ps, while its setup slack
at the slow corner was only 26 ps. Buffering that met hold at the fast corner
would have cost about twice its delay at the slow one. The slot outputs had
the same window with an output delay of 0.

Two assumptions made the window too wide and the delays too small. The window
was set from a planned pin arrival of 380 ps, of which its 5% variation makes
19 ps, and the minimum delays counted nothing of what drives and captures the
pins at the top.

Fix
---

The lane's constraints now take what the top delivers:

- The top's spines reach both clock pins at about 190 ps at the slow corner
  (see the top's clock record), so the window is 190 ps with 5% of it and
  half the 30 ps that the two pins may lie apart, 165 to 215 ps.
- The inputs that the top's flops launch (``rst_n``, ``cfg_*``,
  ``shot_strobe``, ``cov_*`` and ``fac_*``) have a minimum delay of 20 ps. The
  top balances those flops on the lanes' mean register arrival, and its
  fastest flop's clock-to-output is 22 ps at the fast corner with the early
  derate, ahead of at least the 12 um channel.
- The slot outputs have a minimum delay of 8 ps, the fast corner's delay of
  the top's port buffer in the band below the lane, since the top's 260 ps
  port budget also counts from the mean register arrival.

The lane's sign-off configuration holds these budgets.

The scan chains are now gated at both ends by ``scan_mode``, so in function
mode the scan ports are constant and are no longer padded for hold. The
flow frees ``scan_mode`` in the lane, where it reaches only those gates, so
that the gates' paths still get the hold repair that scan mode needs; the
paths from the free inputs themselves are not timed in the flow. The lane's
timing view is written with ``scan_mode`` free, so that it keeps the scan
arcs for the top's scan mode.

Result
------

.. list-table::
   :header-rows: 1

   * - Corner
     - Before, hold WNS (endpoints)
     - Before, output hold WNS (endpoints)
     - After, hold WNS
     - After, output hold WNS
   * - slow
     - -22.5 ps (16)
     - met
     - +30.7 ps
     - +60.7 ps
   * - typical
     - -32.9 ps (110)
     - -5.4 ps (60)
     - +20.9 ps
     - +24.4 ps
   * - fast
     - -41.6 ps (138)
     - -27.5 ps (71)
     - +1.1 ps
     - +3.4 ps

Setup at the slow corner went from +10.4 ps to +14.6 ps. Scan mode gives the
same hold figures, since the top's flops and port buffers that drive and take
these pins are the same in it, and the scan constraints now carry the same
minimum delays. A first run with the scan constraints' minimum delays still at
0 missed hold in scan mode by 13.5 ps at the fast corner (172 endpoints), and
four scan inputs met their gates with no buffer. The stitch now puts a buffer
at each scan input port, ahead of the gate.

The whole run after these changes passes every check of the lane (SIGNOFF
PASS), and its figures are recorded. The fast corner's hold is met by only
1.1 ps at ``cov_data[115]``, against the 4 to 6 ps by which flat timing has
read hold inside a block worse than the block alone. Flat timing was not run.
