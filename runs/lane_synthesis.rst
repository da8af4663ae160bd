Lane synthesis
==============

The lane was synthesized alone at the slow corner, with the LVT, RVT and SLVT
views, its four slot SRAMs by their Liberty view, and the lane's functional
SDC. Every register keeps its source name and polarity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 13,833
   * - Registers
     - 2,234 (all DFFHQNx1 before the scan swap)
   * - Area
     - 2,998 um2, of which 1,101 um2 are the four SRAMs
   * - SLVT share
     - 5.1% of standard cells
   * - Estimated slack
     - met at 741 ps with 1 ps to spare

The plan estimated 70,000 cells for a lane at 32 columns. The RTL gives one
fifth of that, because the interpolator's horizontal step multiplies by
constants (each beam's fraction is fixed by its column) and the dose products
are 4 x 16 bits. ``COLUMNS`` stays at 32, and the outline is sized from this
run rather than from the estimate (see the lane's ``config.mk``).
