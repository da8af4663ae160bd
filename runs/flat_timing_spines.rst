Flat timing with lane spines
============================

The routed top and lane of commit 1a9e3a2 were timed flat, as in the first
flat timing run: the top's netlist and parasitics with the lane's netlist in
all four lane places and its parasitics under each instance, and the top
alone with the lanes as blocks of their Liberty views. ``make flat-timing`` ran
one session for each mode, corner and view. No session has a failing
endpoint, so every total negative slack is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flat (ps)
     - Setup, top alone (ps)
     - Hold, flat (ps)
     - Hold, top alone (ps)
   * - ``func``
     - slow
     - 57.5
     - 57.5
     - 23.3
     - 23.3
   * - ``func``
     - fast
     - 162.8
     - 162.8
     - 3.2
     - 3.2
   * - ``scan``
     - slow
     - 4,435.9
     - 4,435.9
     - 23.3
     - 23.3
   * - ``scan``
     - fast
     - 4,560.8
     - 4,560.8
     - 3.2
     - 3.2

Both views now give the same worst paths, which lie in the top. The slow
corner's worst setup path runs from the density port into the lockup latch of
a scan chain, and the fast corner's worst hold path is a shift path inside the
factor unit::

  setup: worst slack 57.5 ps, total negative slack 0.0 ps, violating endpoints 0
    57.5 ps  u_density_path.u_port.word_data[32]$_DFF_P_/QN (clk_quarter) to scan_lockup_0/D (clk_quarter)
  hold: worst slack 3.2 ps, total negative slack 0.0 ps, violating endpoints 0
    3.2 ps  u_density_path.u_factor_unit.bank_pipe[4]$_DFF_P_/QN (clk_quarter) to u_density_path.u_factor_unit.address_pipe[29]$_DFF_P_/SI (clk_quarter)

In the first run the flat view read 9.7 ps less hold than the top alone at the
slow corner, on the path from ``scan_in[33]``, because the lanes' registers
pulled the mean register arrival earlier. With the spines the lanes' and the
top's registers sit at the same mean arrival, and in function mode the scan
inputs are constant, so the two views agree. The lane's own sign-off reads
1.1 ps of hold at the fast corner at ``cov_data[115]``, against its minimum
input delay. Flat, every path in and across the lanes holds with more than
the 3.2 ps of the top's worst path.

The sessions report the three worst paths of each view, not a separate worst
path inside the lanes. Figures through the SRAMs rest on their typical-only
views and are estimates.
