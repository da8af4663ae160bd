Lane clock tree and routing
===========================

The placed lane was taken through the clock tree, global and detailed
routing, fill and GDS. The first runs stopped at extraction, because the
detailed router left shorts on the slot SRAMs' pins, and the clock tree
clocked the SRAMs well after their registers. Both were traced to the
floorplan and to the tree's hookup and fixed. The lane now routes without a
violation, meets setup at both corners and misses hold at its input ports.

SRAM pin access
---------------

The first detailed route ended with 202 violations, all on M4 and M5 at
x = 51.35 um, the pin edge of ``u_slot_store.u_pair1_even.u_macro``, which the
router put down to pins hemmed in by supply wires. Extraction then refused the
layout for its 44 shorts. The log lines are kept with the tools' excerpts.

A VSS and VDD pair of M5 straps stood 1.1 um in front of that macro's pins,
and no other macro had a strap that close. Moving the macro so that the pair
stood 1.5 um, then 2.1 um, away left 353 and then 3 violations. The macro
placement now keeps every strap pair at least 2.5 um in front of and 1 um
behind each pin edge (``flow/strap_clearance.tcl``), and the lane routes
clean. The same rule placed the top's line buffers, where one more cause
showed up (see the top's record).

.. list-table::
   :header-rows: 1

   * - Nearest strap in front of the pins
     - Router violations
   * - 1.1 um
     - 202
   * - 1.5 um
     - 353
   * - 2.1 um
     - 3
   * - 2.5 um or more
     - 0

SRAM clocks
-----------

The SRAM clock pins are taken off their nets while the tree is built and hung
on the register tree afterwards. Hung on the nearest leaf net, a read clock
arrived 243 ps after the lane's pin against 125 to 130 ps for the registers,
because the leaf's wire to the pin carried 69 fF. Each SRAM clock pin now
gets a copy of the nearest leaf buffer, driven from the same parent net and
placed at the pin.

.. list-table::
   :header-rows: 1

   * - SRAM clock hookup
     - Latest read clock (ps)
   * - on the nearest leaf net, by the macro's origin
     - 243
   * - on the nearest leaf net, by the pin
     - 222
   * - own leaf buffer beside the pin
     - 172

The lane's two trees start at adjacent pins but clock 114 and 2,121
registers, and their mean latencies came out at 156 ps (``clk_core``) and
179 ps (``clk_half``). The crossings between them, the slot store among them,
were timed with that 23 ps offset, which the top does not deliver. The flow
now delays the earlier tree at its pin by buffers until the means lie within
12 ps (178 and 179 ps), so the top sees the same inner latency on both pins.

Result
------

Setup is met at both corners. Hold fails at 15 endpoints at the slow corner
and 145 at the fast one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS ``clk_core`` / ``clk_half`` (ps)
     - Hold WNS ``clk_core`` / ``clk_half`` (ps)
     - Hold endpoints failing
   * - slow
     - +28.7 / +10.0
     - -14.9 / -22.9
     - 1 / 14
   * - fast
     - +142.6 / +133.5
     - -41.6 / -39.8
     - 57 / 88

All 15 failing endpoints at the slow corner and 127 of the 145 at the fast
one start at ``rst_n``, and ten more at ``scan_in``, ``cfg_mirror``,
``cfg_blank`` and ``shot_strobe``. The lane's constraints give every port a
minimum delay of 0 against the mean register arrival, and a source latency of
346 ps early and 414 ps late on both clock pins. A port path must therefore be
longer than the 68 ps spread plus the tree's own spread at the fast corner,
while its setup budget is half a core period less the same spread at the slow
corner. For ``rst_n``, which fans out to all 2,234 registers, the repair found
no delay that met both and took its hold padding back. In an earlier route of
the same netlist, ``u_shot_sequencer.active`` missed hold by 27.8 ps at the
fast corner while its setup from ``rst_n`` had 74.7 ps at the slow corner.

The fix needs either a minimum input delay on ``rst_n`` and the other
register-driven inputs that counts the top's launching register and wire, or
a register on ``rst_n`` inside the lane, which adds a cycle of reset latency
and changes the interface specification. Neither is in this run.

The lane's routed netlist was proved equal to its RTL, and its LEF and its
Liberty views for each corner were written from the routed database.
