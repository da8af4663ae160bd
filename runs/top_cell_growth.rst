Top cell growth
===============

The top's synthesized netlist holds 28,679 standard cells, and its final
database holds 53,129. Neither count includes the four lanes, the 14 SRAMs,
or the final database's 10,644 taps, 98,065 decap cells and 27,014 fill cells.
The flow added 24,470 cells and removed 20, so the cell count grew by 85% and
the cell area by 59%, from 4,259 to 6,768 um2. The figures come from ``make
cell-growth`` on the final database of the clean rebuild of commit 2ec7248
(Clean rebuild and release 1.0).

Added cells by kind
-------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Name prefixes
     - Cells
     - Area (um2)
   * - Setup and design repair
     - ``rebuffer`` 17,018, ``load_slew`` 3,333, ``max_length`` 1,079, ``wire`` 42, ``remap`` 16
     - 21,488
     - 1,820.9
   * - Hold repair
     - ``hold``
     - 1,422
     - 122.1
   * - Clock tree
     - ``clkbuf_leaf`` 213, ``clkbuf`` 55, ``clkbuf_sram`` 24, ``spine`` 8, ``tree_delay`` 5,
       ``spine_delay`` 2
     - 307
     - 74.7
   * - Scan
     - ``scan_gate`` 8, ``scan_out_buffer`` 4, ``scan_lockup`` 2
     - 14
     - 1.4
   * - Port buffers
     - ``output`` 273, ``input`` 243
     - 516
     - 40.7
   * - Tie cells
     - named after their loads, 643 high and 80 low
     - 723
     - 31.6
   * - Other
     -
     - 0
     - 0
   * - Added
     -
     - 24,470
     - 2,091.5
   * - Removed
     - 4 buffers, 2 inverters, 2 tie cells, 12 gates
     - 20
     - 1.9

The check reconciles the counts (28,679 - 20 + 24,470 = 53,129) and the
registers. All 5,441 synthesized flops and clock gates are still in the
database under their own names, 5,435 of them as scan flops. With the 2
lockup latches, the database holds 5,443 registers. The script was also run
on the stage databases of an earlier build of the same layout (its final DEF
equals the clean rebuild's) to find the stage that added each kind.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Added
     - Removed
     - Main additions
   * - Synthesis
     - 28,679
     - 0
     - 0
     -
   * - Floorplan
     - 29,407
     - 730
     - 2
     - tie cells
   * - Global placement
     - 46,311
     - 17,638
     - 6
     - 16,370 ``rebuffer``, 524 port buffers, 18 scan cells
   * - Placement repair
     - 47,670
     - 19,011
     - 20
     - 650 ``rebuffer``, 615 ``max_length``, 105 ``load_slew``, 16 ``remap``
   * - Clock tree
     - 48,854
     - 20,195
     - 20
     - 307 clock tree cells, 877 ``hold``
   * - Global routing
     - 53,129
     - 24,470
     - 20
     - 3,228 ``load_slew``, 464 ``max_length``, 42 ``wire``, 543 ``hold``
   * - Detailed routing and final
     - 53,129
     - 24,470
     - 20
     -

Where the growth comes from
---------------------------

Global placement is timing-driven and keeps the buffers of its last repair
pass, which placed 16,370 of the 17,018 ``rebuffer`` cells. The repair after
global routing, which works from the global routes rather than from the
placement's estimate, adds most of the ``load_slew`` and ``max_length``
buffers. These buffers are spread thinly. The 21,474 repair buffers and
inverters sit on 14,580 source nets, and 11,992 of those nets carry only one.
The netlist's 5,186 full adders (``FAx1``, the kit's only full adder) drive
8,101 of the buffers. Scan flops drive 4,702, inverters 4,038, ports 1,179 and
the SRAM outputs 1,019.

Hold repair adds 877 buffers once the clock tree is built and 543 after
global routing.

The clock tree holds the tree builder's 268 buffers, the 24 SRAM leaf
buffers of ``flow/clock_tree_post.tcl``, and 15 cells of
``flow/dss/lane_spines.tcl`` (8 spine buffers, 2 spine delay cells and 5
tree delay cells).

The floorplan gives every tied pin a tie cell of its own, 730 in place of
the netlist's two. Of the 723 that remain, 708 each hold one pin of the ten
register files.

The scan stitch adds a ``scan_mode`` gate at each end of the top's four chains,
a buffer at each ``scan_out`` port and the 2 lockup latches. The four buffers
through which the netlist held ``scan_out[32]`` to ``scan_out[35]`` low are
gone after global placement, where the stitch takes over those ports.
Placement repair removed the stitch's four ``scan_in`` buffers again, and it
replaced 12 gates and 2 inverters with the 16 ``remap`` cells.

Nets with the most repair buffers
---------------------------------

Each repair buffer is traced up through added buffers and inverters to the
synthesized net that it carries. Loads are counted behind the added buffers.

.. list-table::
   :header-rows: 1

   * - Net
     - Buffers
     - Loads
     - Source
   * - ``scan_en``
     - 589
     - 5,439
     - port
   * - ``_07731_``
     - 26
     - 295
     - ``filtered_line[0]``
   * - ``scan_mode``
     - 23
     - 17
     - port
   * - ``_07650_``
     - 23
     - 325
     - ``filtered_line[0]``
   * - ``_18014_``
     - 23
     - 283
     - ``filtered_line[0]``
   * - ``_07652_``
     - 22
     - 283
     - ``filtered_line[1]``
   * - ``_07735_``
     - 22
     - 272
     - ``filtered_line[2]``
   * - ``_18017_``
     - 22
     - 291
     - ``filtered_line[1]``
   * - ``_06745_``
     - 21
     - 1
     - ``fac_data[1]`` to ``u_lane0``
   * - ``_07653_``
     - 21
     - 330
     - ``filtered_line[1]``
   * - ``_18021_``
     - 21
     - 287
     - ``filtered_line[2]``
   * - ``_18013_``
     - 20
     - 276
     - ``filtered_line[0]``
   * - ``_06750_``
     - 19
     - 1
     - ``fac_data[6]`` to ``u_lane0``
   * - ``_06752_``
     - 19
     - 1
     - ``fac_data[8]`` to ``u_lane0``
   * - ``_07651_``
     - 19
     - 286
     - ``filtered_line[1]``

``scan_en`` reaches the 5,435 scan flops and the four lanes' pins. Ten of the
nets are driven by the netlist's inverters on the three low bits of
``u_density_path.u_hfilter.filtered_line``, which synthesis split into
inverted copies of about 300 loads each. Three carry inverted bits of
``u_factor_fetch.fac_data`` from the east end of the strip to ``u_lane0``'s
``fac_data`` pins, 275 to 310 um away, at about one buffer every 15 um.

Checks and limits
-----------------

The check fails when it is given the lane's synthesized netlist in place of
the top's. The logic cells still balance, because every cell that is not in the
netlist counts as added. The registers do not:

.. code-block:: text

   registers: 2261 synthesized, 0 kept, 2 lockup latches added, database 5443
   FAIL the netlist is of dss_lane, the database of dss
   FAIL 2261 synthesized registers are not in the database
   FAIL registers do not reconcile: 2261 synthesized + 2 lockup latches, database 5443
   FAIL blocks differ: 18 in the database, 4 synthesized, 4 of those missing

A copy of the netlist with one cell repeated fails the logic count (28,680 -
20 + 24,470 = 53,130 against 53,129).

Kinds are taken from the name prefixes that each step gives its cells.
``rebuffer``, ``load_slew``, ``max_length`` and ``wire`` cannot be told apart
by purpose, so setup repair and repair of slew, capacitance and wire length
are counted together. The 7,542 kept cells that changed master (the 5,435
scan swaps among them) are not growth and are not broken down here.
