Top placement
=============

The top was synthesized with the lanes as black boxes of their placed
Liberty view (27,264 cells, 4,538 registers), floorplanned on a
379.728 x 189.81 um die with the lanes along the south edge, and placed.

Power grid
----------

The first grid put VDD and VSS M7 straps on neighbouring tracks. The grid
generator starts a strap on a track, so each strap covers its own track and
the next, and every VSS strap then touched a reserved M7 track. The generator
dropped those straps and reported the four lanes' VSS pins as cut off from
the rest of the net.

Moving the pair by one track made both straps hit reserved tracks and stopped
the step, which could not repair its channels. The straps now start three
tracks apart on the first track of a group of three, with a pitch of 84
tracks, and the grid reaches every lane pin with the reserved tracks clear.

Exceptions lost in the scan swap
--------------------------------

The first placement failed 88 ``clk_core`` endpoints, all bits of
``u_control.u_transfer.cfg_word`` loaded from the ring domain's held
configuration, and 8 ``clk_ring`` endpoints of the held status. The SDC bounds
both crossings with ``set_max_delay -ignore_clock_latency``, but names the
held registers as cells. The scan swap replaces each flop by a new instance
of the same name, and the timer dropped the ``set_max_delay`` exceptions
whose objects were gone, those on ``u_control.u_ring_node.held_config`` among
them.

The swap now reads the functional SDC again once the flops are replaced. The
placement database keeps all eight ``set_max_delay`` lines, and the crossings
are timed as the SDC states.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS before (ps)
     - Setup WNS after (ps)
     - Setup TNS after (ps)
   * - ``clk_core``
     - -84.8
     - -26.7
     - -40.8 (2 endpoints)
   * - ``clk_half``
     - +61.7
     - +89.7
     - 0
   * - ``clk_quarter``
     - 0.0
     - 0.0 (a lockup latch that borrows)
     - 0
   * - ``clk_ring``
     - -329.9
     - +1,519
     - 0

Repair had spent buffers on the false failures. The placed top now holds
46,845 cells besides its 10,644 taps, against 48,181 before.

The two endpoints left are ``scan_out[26]`` (-26.7 ps) and ``scan_out[31]``
(-14.1 ps), both chains of lane 3 that leave at the west edge. Lane 3's ``scan_out`` arc is 181 ps from ``clk_half``, and
the 290 um run from lane 3's north-west corner to the west edge takes the
rest of the 260 ps budget. This is still open.

Utilization is 52%, with the density filter and factor unit filling the east
half of the strip and little logic west of the tile buffer.
