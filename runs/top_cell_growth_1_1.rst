Top cell growth, release 1.1
============================

The top's synthesized netlist holds 28,679 standard cells, as in release 1.0,
and release 1.1's final database holds 34,033 (release 1.0: 53,129). Neither
count includes the four lanes, the 14 SRAMs, or the final database's 10,644
taps, 100,540 decap cells and 18,918 fill cells. The flow added 5,383 cells
and removed 29, so the cell count grew by 18.7% and the cell area by 20%, from
4,259 to 5,129 um2 (release 1.0: 85% and 59%, to 6,768 um2). The figures come
from ``make cell-growth`` and ``make stage-figures`` on the final and stage
databases of release 1.1's clean rebuild (Clean rebuild and release 1.1),
which gave the same counts as the whole run with the record before it; the
layout is the one of run E14 in Release 1.1 recovery, whose final DEF it
equals byte for byte. Kinds are read from the names that each step gives its
cells, so the count is a record, not a target.

Added cells by kind
-------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Name prefixes
     - Cells
     - Area (um2)
     - Release 1.0 cells
   * - Setup and design repair
     - ``load_slew`` 979, ``rebuffer`` 432, ``wire`` 7, ``remap`` 1
     - 1,419
     - 122.8
     - 21,488
   * - Hold repair
     - ``hold``
     - 2,149
     - 173.4
     - 1,422
   * - Clock tree
     - ``clkbuf_leaf`` 248, ``clkbuf`` 45, ``clkbuf_sram`` 24, ``spine`` 8,
       ``tree_delay`` 3, ``spine_delay`` 2
     - 330
     - 70.6
     - 307
   * - Scan
     - ``scan_gate`` 8, ``scan_out_buffer`` 4, ``scan_in_buffer`` 2,
       ``scan_lockup`` 2
     - 16
     - 1.6
     - 14
   * - Port buffers
     - ``input`` 321, ``output`` 276, ``port_buffer`` 32
     - 629
     - 48.8
     - 516
   * - Planned trees
     - ``tree`` (``scan_en``)
     - 117
     - 8.8
     - 0
   * - Tie cells
     - named after their loads, 643 high and 80 low
     - 723
     - 31.6
     - 723
   * - Added
     -
     - 5,383
     - 457.6
     - 24,470
   * - Removed
     - 4 buffers, 22 inverters, 2 tie cells, 1 gate
     - 29
     - 1.5
     - 20

The check reconciles the counts (28,679 - 29 + 5,383 = 34,033) and the
registers: all 5,441 synthesized flops and clock gates are in the database
under their own names, 5,435 of them as scan flops, and with the 2 lockup
latches the database holds 5,443 registers.

By stage
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Added
     - Removed
     - Main additions
     - Release 1.0 cells
   * - Synthesis
     - 28,679
     - 0
     - 0
     -
     - 28,679
   * - Floorplan
     - 29,407
     - 730
     - 2
     - tie cells
     - 29,407
   * - Placement
     - 31,342
     - 2,692
     - 29
     - 1,207 repair (none kept from global placement), 629 port buffers, 117
       tree buffers, 16 scan cells
     - 47,670
   * - Clock tree
     - 33,241
     - 4,591
     - 29
     - 330 clock tree cells, 1,569 ``hold``
     - 48,854
   * - Global routing
     - 34,033
     - 5,383
     - 29
     - 212 repair, 580 ``hold``
     - 53,129
   * - Detailed routing and final
     - 34,033
     - 5,383
     - 29
     -
     - 53,129

Where the growth went
---------------------

Timing-driven global placement now keeps none of its repair passes, and the
router's noise cures are off, so the 16,370 ``rebuffer`` cells of release
1.0's global placement and most of its 3,333 ``load_slew`` and 1,079
``max_length`` buffers are gone. The full adders, which drove 8,101 repair
buffers in release 1.0, drive 13; scan flops drive 400 (4,702) and
inverters 537 (4,038). The repair buffers sit on 933 source nets, 688 of them
with one.

Hold repair grew from 1,422 to 2,149 cells. Paths without the old repair
buffers are shorter, and the flow's hold repair now also covers scan mode's
port hold and reset removal (``flow/dss/scan_port_hold.tcl``).

``scan_en`` has the planned tree of 117 buffers (a ``BUFx4f`` level over
``BUFx2`` leaves of up to 48 loads), and repair still put 137 buffers on the
net below it, 123 of them straight behind the leaves, whose 48 loads were too
much for a ``BUFx2`` by the router's slew estimate. Release 1.0 had 589 repair buffers
on ``scan_en``; run E4, without a tree, 153. The tree therefore did not take
the place of the repair buffers; stronger leaves (run E6's ``BUFx4f`` at 24
loads left 6 repair buffers) would, and are left for a later release. Since
``scan_en`` is held in function mode, these buffers draw no switching power
at the workload.

The ten inverted copies of the tap select carry 5 to 7 repair buffers each
(release 1.0: 19 to 26).

Nets with the most repair buffers
---------------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Buffers
     - Loads
     - Source
   * - ``scan_en``
     - 137
     - 5,439
     - port (below the planned tree)
   * - ``_05373_``
     - 15
     - 248
     - ``u_density_path.u_port.word_valid``
   * - ``scan_mode``
     - 8
     - 18
     - port
   * - ``_16109_``
     - 7
     - 121
     - a synthesized gate
   * - ``_07653_``
     - 7
     - 330
     - ``filtered_line[1]``
