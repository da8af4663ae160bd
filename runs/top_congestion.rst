Top global routing overflow
===========================

The top's global route ends with gcell edges one track over their capacity,
which the detailed router then clears without a violation. The overflow is
still open: four layouts that changed its surroundings moved it but did not
remove it.

Where it is
-----------

Every run put most of the overflow in the same places, read from the global
router's congestion report:

- on the pin edges of the two inner tile SRAMs (``u_ram1`` at x = 167.0 um and
  ``u_ram2`` at x = 212.6 um), in their top 25 um (y = 164 to 189 um)
- in the row along the north edge above those two pin edges
- a few edges at the line buffers' pin edges (x = 274.7 and 296.4 um) and at
  the mouths of the lanes' pins in the channel above the lane row

The nets through those edges are the tile buffer's data and the repair
buffers on them (``rebuffer*``, ``max_length*``, ``load_slew*``), running east
and west over ``u_ram1`` and ``u_ram2`` on M6. Side 0 of each bank
(``u_ram0`` and ``u_ram2``) takes one write word and side 1 the other, and
each read select chooses among all four SRAMs, so both the write data and
the read data join the two pin channels, that of ``u_ram0`` and ``u_ram1``
and that of ``u_ram2`` and ``u_ram3``, across the inner pair. Over the SRAMs,
M2 and M4 are the macros' own, so M6 is the only horizontal layer there, and
it also carries the grid's M6 straps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (M2 / M4 / M6)
   * - routed top before this work
     - 15 (0 / 3 / 12)
   * - lane clock spines and gated scan chains
     - 18 (2 / 1 / 15)
   * - tile port pins only over the channels and beside the SRAM group
     - 26 (1 / 3 / 22)
   * - centre channel open to cells below the clock region, spines' run lifted into the strip
     - 16 (3 / 2 / 11)
   * - global route's capacity cut by a further 5% on M6 over every SRAM
     - 1,108 (14 / 20 / 1,073)
   * - spines and gated chains, denser M7 and M8 grid (this run)
     - 17 (5 / 2 / 10)

Moving the tile pins over the channels moved the north-edge overflow from
above ``u_ram2`` to above ``u_ram1`` and added edges at the pin edges, and
opening the centre channel did not change the picture, so both were taken
back. The region cut was meant as a smaller reserve over the SRAMs, but the
router's region setting takes capacity away on top of the layer's reserve,
and it was taken back too.

What is left
------------

The cause lies in the tile buffer's data paths, which join both pin channels,
and in a floorplan that puts the inner pair of SRAMs between those channels
at the top of the strip, where the port registers sit. Registering the write
data and the read selects once for each pin channel, or a floorplan whose
crossings run below the SRAMs, is the next step. Neither is in this run, so
the overflow stands in the pending list.
