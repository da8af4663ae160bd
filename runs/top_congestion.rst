Top global routing overflow
===========================

The top's global route ended with 15 to 18 gcell edges one track over their
capacity, which the detailed router then cleared without a violation. Four
layouts that changed its surroundings moved the overflow but did not remove
it. A fifth, which pairs the tile SRAMs by write word, took it down to one or
two edges.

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

Write-word pairing
------------------

A register stage for each pin channel would change the RTL, so the floorplan
was tried first. Side 0 of each bank (``u_ram0`` and ``u_ram2``) takes one
write word and side 1 (``u_ram1`` and ``u_ram3``) the other. The floorplan
now finds the two SRAMs that share a net on ``wd_in[0]`` and places them as
one mirrored pair around a pin channel, so that each 128-bit write word runs
to one channel only. The order from west to east is ``u_ram0``, ``u_ram2``,
``u_ram1``, ``u_ram3``. The read selects still join both channels, as they did
in every order.

.. list-table::
   :header-rows: 1

   * - Global route
     - Paired by bank
     - Paired by write word
   * - edges over the adjusted capacity after repair
     - 17
     - 1, and 2 after the grid's M7 straps were run to the die's edge (one
       track each, at the pin edge of ``u_ram2`` and in the centre channel)
   * - edges short of physical tracks
     - 0
     - 0
   * - tightest area
     - pin edges of ``u_ram1`` and ``u_ram2``
     - pin edge of ``line_buffer[5]`` (110% of what the detailed router can fill)

The detailed route then left six end-of-line violations on M5, at two
adjacent read data pins (``rdata_out[42]`` and ``rdata_out[43]``) of
``line_buffer[5]`` and ``line_buffer[7]``::

  Violations left: 4 Lef58EolKeepOut on M5, 2 Lef58SpacingEndOfLine on M5.

A further detailed route from the routed wires closes them. It is the
scripted eco stage between routing and the final database, and took 16 s::

  route eco: 6 router violations before
  route eco: 0 router violations after

What is left
------------

One or two gcell edges stay one track over the global router's adjusted capacity,
which keeps 15% of each layer back, and every edge has free physical tracks.
The detailed router closes the route with no violation after the eco. The
remaining crowding lies at the line buffers' pin channels, whose read data
fan out to the filters below them.
