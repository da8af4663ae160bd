Top clocks and lane spines
==========================

The top's routed run met its port budgets but for the lanes' scan ports, and
its clock tree missed the specification's clock budgets in two ways.

Figures here are nominal latencies (the mean of early and late arrival) at
the slow corner, counted from the loads of the ``clk_core`` port as the clock
report counts them, with the lanes' clock pins as the top's abstract sees them.

Cause
-----

The tree builder balanced the top's registers against the lanes' registers,
about 150 ps behind each lane's pins, and reached the lanes' pins through up
to four levels of its own tree, whose buffers lay where its clustering put
them. ``clk_half`` also passed the tree's root buffer ahead of its clock gate.
The lanes' pins were reached at 172 to 224 ps, and the top's registers were
then held at up to 401 ps, over the 380 ps ceiling of ``clk_core``. The
builder balances registers and not the lanes' pins, so the ``clk_core`` and
``clk_half`` pins of one lane lay up to 50 ps apart, against the 30 ps that
the lane's constraints allow.

Fix
---

The lanes' clock pins are held off their nets while the tree is built and
get spines of their own afterwards (``flow/dss/lane_spines.tcl``). Each spine
starts beside its source, runs down the centre channel to just inside the
strip above the lanes, and ends in one branch buffer for each pair of
neighbouring lanes, placed halfway between their pins, so that all four lanes
are reached over equal wires. The ``clk_half`` gate takes the clock port's
net directly, not the tree's root buffer. Delay cells in front of the earlier
spine match the two spines, and the top's trees are then delayed at their
roots until their registers lie 140 ps behind the pins, which is the lanes'
inner latency less 10 ps to keep the top under its ceiling. The spines are
routed at double width and spacing like the trunks.

The lane's constraints take the spines' arrival of 190 ps (see the lane's
port hold record).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Bound
   * - ``clk_core`` registers, top
     - up to 401 ps
     - 310 to 354 ps
     - 380 ps
   * - ``clk_half`` registers, top
     - 366 to 397 ps
     - 294 to 350 ps
     - 450 ps
   * - ``clk_quarter`` registers, top
     - 362 to 395 ps
     - 348 to 399 ps
     - 450 ps
   * - lanes' ``clk_core`` pins
     - 172 to 196 ps
     - 180 to 182 ps
     - 190 +- 15 ps
   * - lanes' ``clk_half`` pins
     - 221 to 224 ps
     - 181 to 182 ps
     - 190 +- 15 ps
   * - largest pin offset in one lane
     - 50 ps
     - 1.2 ps
     - 30 ps

Sign-off reads the mean register arrival of ``clk_core``, ``clk_half`` and
``clk_quarter`` at 356, 350 and 380 ps at the slow corner, against 400, 404
and 399 ps before; it counts from the clock port with the port's input
driver. Its clock checks pass, and its slack checks pass in both modes at all
three corners, with +24.0 ps of setup at the slow corner and +6.4 ps of hold
at the fast one. The lanes' scan ports, which missed the functional budget by
up to 67.2 ps before, are constant in function mode and meet the 3 ns scan
budget with at least 5.6 ns to spare.

The fast corner reaches the pins at 110 to 112 ps, and the top's registers at
158 to 221 ps. The ``clk_quarter`` registers lie about 25 ps behind the other
two clocks' at both corners, because their gate still takes the tree's root
buffer. Skew at the crossing register pairs, the flat timing and the clock
report itself were not run in this round, since the project's clock report
did not run to its end.
