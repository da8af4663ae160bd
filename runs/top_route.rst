Top clock tree and routing
==========================

The top was taken from placement to GDS with the routed lane's abstract, its
four lanes as blocks and the lane's GDS merged in. It routes without a
violation and meets hold at both corners. Setup fails at four scan port
paths of ``u_lane3``, and the clock tree is deeper than the top's insertion
ceiling.

SRAM pin access
---------------

The first detailed route left 674 violations at x = 314.4 um, the pin edge of
``line_buffer[3]``, where an M5 strap pair stood 0.13 um inside the macro,
over its pins. With the lane's strap rule applied to the top's macros, the
next run left 697 violations at ``line_buffer[1]`` (x = 274.75 um), with no
strap near it, which the router put down to an obstruction taking the tracks.

The SRAMs' pins are 24 nm squares at a 48 nm pitch on the macro's edge. That
macro's edge lay exactly on the M5 track grid (x = 0.012 + 0.048 k), so a
track crossed every pin and the router reached the pins by stacked vias,
which collide at that pitch. The placement rule now
also keeps M5 tracks off the pins, and both levels route clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
   * - strap pair over ``line_buffer[3]``'s pins
     - 674
   * - straps clear, ``line_buffer[1]``'s pins under M5 tracks
     - 697
   * - straps clear and pins off the tracks
     - 0

Scan ports
----------

The lanes' scan chains leave at each lane's north-west corner, and the top's
scan ports are on the west edge, so ``u_lane3``'s chains cross about 290 um
of the die. After the first clock tree ``scan_out[30]`` missed its 260 ps
budget by 82.7 ps: the lane's arc from ``clk_half`` to ``scan_out[6]`` took
379 ps, and the top's wire 297 ps. The west edge now lists the lanes' scan
outputs and inputs lowest, nearest the lane row and ``u_lane3``'s first, and
long late nets may take wider wires at global routing. Starting and ending
each lane chain on the flop nearest its pin was tried and dropped: the lane
pads its port paths for hold in any case (see the lane's record), and the
start flop beside ``scan_in`` raised the lane's setup arc from 72 to 113 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst ``scan_out`` (ps)
     - Worst lane ``scan_in`` (ps)
   * - first tree, after repair
     - -82.7
     - met
   * - outputs lowest on the west edge, routed
     - -65.2
     - -14.5
   * - lane chains start and end beside their pins, routed
     - -7.0
     - -69.5
   * - lanes' outputs and inputs lowest, routed (this run)
     - -7.6
     - -67.2

The four paths left are ``scan_out[24]`` and ``u_lane3/scan_in[7]``, ``[5]``
and ``[2]``. Their budget is the functional one of the remaining ports (260
ps), the top's wire to ``u_lane3`` takes 175 to 200 ps at 0.6 ps/um, and the
lane's arcs carry 70 to 110 ps of hold padding from its own port constraints.
A top-level scan flop per lane chain at the west edge, or a functional budget
that reflects the scan ports' use, would close them. Neither is in this run.

Clock tree and global routing
-----------------------------

The top's registers see a mean late latency of 431 to 434 ps at the slow
corner (about 413 ps between early and late), against the specification's 380
ps for the top. The tree balances the lane registers, 150 to 175 ps behind the
lanes' pins, against the top's registers, and the lanes lie 110 to 250 um from
the clock root at the north edge. The lanes' ``clk_core`` and ``clk_half``
pins are reached at 214 to 239 ps and 267 to 269 ps, up to 54 ps apart
against the 30 ps that the lane's constraints allow.

The global router ended with 14 M6 edges one track over its adjusted capacity,
all with free tracks beside them, at the mouths of the lanes' pins and in the
tile SRAM channels. At the platform's reserve of a quarter of each layer, the
count was 74. The detailed router left no violation in either case.

Result
------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS ``clk_core`` / ``clk_half`` / ``clk_quarter`` (ps)
     - Setup endpoints failing
     - Hold WNS, all clocks (ps)
   * - slow
     - -7.6 / -67.2 / +11.7
     - 4
     - +26.0
   * - fast
     - +185.3 / +177.9 / +141.4
     - 0
     - +9.9

The routed netlist was proved equal to the RTL with the lanes as black boxes.
Figures through the SRAMs rest on their typical-only views and are estimates.
