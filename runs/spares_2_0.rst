Spare cells of release 2.0
==========================

Release 2.0 places spare cells at both levels for later metal-only changes
(Release 2.0 in the plan). ``make check-spares`` counts each level's spares
by kind in the saved databases of every stage, checks each against the
level's spare list, and fails if one was removed, resized, moved or connected
to anything but its group's tie cell. The figures below come from that check
on the build of commit 487fcc0 in the working checkout, whose flow inputs are
those of release 2.0.

Counts by stage
---------------

The spare gates are placed after global placement and the spare flops after
the clock tree, so the placement stage counts no flops.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Spares
     - Groups
     - Flops
     - NAND2, NOR2, INV
     - AND2, OR2, XOR2, AOI22, OAI22, BUF, AO22, TIELO
     - Area (um2)
     - Farthest row site (um)
   * - lane, ``3_place``
     - 56
     - 4
     - 0
     - 8 each
     - 4 each
     - 5.5
     - 27.8
   * - lane, ``4_cts``, ``5_route``, ``6_final``
     - 64
     - 4
     - 8
     - 8 each
     - 4 each
     - 8.4
     - 27.7
   * - top, ``3_place``
     - 700
     - 50
     - 0
     - 100 each
     - 50 each
     - 68.5
     - 28.5
   * - top, ``4_cts``, ``5_route``, ``6_final``
     - 800
     - 50
     - 100
     - 100 each
     - 50 each
     - 105.0
     - 28.7

No stage of either level removed, resized, moved or connected a spare, and
every row site lies within 28.7 um of a group, inside the 30 um reach.

Share of the levels
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Spare area
     - Share of the cell area (``6_final``)
     - Utilization with the spares, over the core less the SRAMs
   * - lane
     - 8.4 um2
     - 0.37% of 2,277.0 um2
     - 56.0%
   * - top
     - 105.0 um2
     - 1.85% of 5,676.8 um2
     - 14.0%

The lane's utilization by the floorplan check's own measure, which counts the
SRAM halos and the blocked strips as used, is given in the sign-off record.
The top's groups also have to reach the channels between the lanes and the
slot band, which makes its share larger than the 1% first estimated. The
spare list of each level, with each cell's instance, kind, location and
group, is a hand-off file (``make handoff``).

.. code-block:: text

   dss_lane: SPARES PASS 6_final: 64 listed spares in place, tied low and unconnected
   dss: SPARES PASS 6_final: 800 listed spares in place, tied low and unconnected
   PASS dss spares at every stage
