Lane placement
==============

The lane was placed in an 80.244 x 68.58 um outline, with the four slot SRAMs
in a row above a 10.8 um band for the shot sequencer and output register.
The scan swap replaced all 2,234 flops, and the stitch made eight chains of
274 to 280 flops with one lockup latch, where chain 7 passes from
``clk_half`` to ``clk_core`` flops.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``clk_core``
     - +86.7
     - 0
     - +0.7
   * - ``clk_half``
     - +82.5
     - 0
     - -10.2 (2 endpoints)

Utilization is 63% (3,289 um2 of cells, taps and SRAMs over 5,186 um2 of
core), and the global placer ended at an overflow of 0.099. SLVT cells are
7.9% of the placed standard cells after repair.

The first placement stitched each chain as one pass along a strip, which
ended half the chains at the far side of the lane. A chain's end then reached
its ``scan_out`` pin on the north-west corner over the whole lane, and at the
top the lane's ``scan_out`` arc took 232 ps before the 300 um run to the
west edge. The stitch now runs each clock segment of a chain out along the
lower half of its strip and back along the upper half, so that every chain
ends near the scan ports. The lane's slack rose from +27.7 and +23.7 ps to
+86.7 and +82.5 ps in the same run, which also took a newer lane SDC, so the
two changes are not separated.

Hold at placement is measured with ideal clocks and the SDC's early and late
source latencies (346 and 414 ps), and is left to the clock tree step.
