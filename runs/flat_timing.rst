Flat timing across the hierarchy
================================

The routed top of 2026-12-21 08:33 was timed flat with the routed lane of
2026-12-21 09:34 in all four lane places: the top's netlist and parasitics, the
lane's netlist four times with its parasitics under each instance, and the
top's constraints of each mode. For comparison the top was also timed alone,
with the lanes as blocks of their Liberty views of 09:34, as the top's own
sign-off times it. ``scripts/flat_timing.sh`` (``make flat-timing``) ran one
session of ``scripts/flat_timing.tcl`` for each mode, corner and view. The top's
tree was built against the lane of 08:31, which the lane of 09:34 replaced with
the same ports.

Result
------

No session has negative slack. Slack is in ps, and no endpoint fails in any
session, so every total negative slack is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flat
     - Setup, top alone
     - Hold, flat
     - Hold, top alone
   * - ``func``
     - slow
     - 26.0
     - 26.0
     - 13.8
     - 23.5
   * - ``func``
     - fast
     - 148.7
     - 148.7
     - 9.9
     - 9.9
   * - ``scan``
     - slow
     - 4,440.3
     - 4,440.3
     - 13.8
     - 23.5
   * - ``scan``
     - fast
     - 4,557.1
     - 4,557.1
     - 9.9
     - 9.9

The worst setup path lies in the top in both views, from the density port into
the lockup latch of a scan chain, which has half a cycle::

  setup: worst slack 26.0 ps, total negative slack 0.0 ps, violating endpoints 0
    26.0 ps  u_density_path.u_port.word_data[34]$_DFF_P_/QN (clk_quarter) to scan_lockup_0/D (clk_quarter)
    36.6 ps  u_lane3/u_interpolator.window[20]$_DFF_P_/QN (clk_half) to u_lane3/u_interpolator.scale_factor[479]$_DFF_P_/D (clk_half)
  hold: worst slack 13.8 ps, total negative slack 0.0 ps, violating endpoints 0
    13.8 ps  scan_in[33] (clk_core) to u_density_path.u_hfilter.previous[0]$_DFFE_PP_/SI (clk_quarter)

The flat view reads 9.7 ps less hold at the slow corner, on the path from
``scan_in[33]``. Port budgets count from the mean clock arrival at the
registers, and in the flat view that mean includes the lanes' ``clk_core``
registers, which arrive at 342 ps on average against the top's 378 ps. The
reference register is therefore earlier, and so are the inputs. The top's own
sign-off counts only the top's registers, so this difference belongs to the
flat view and not to the layout.

Inside the lanes and across their boundary, the fast corner leaves at least
10.4 ps of hold (a scan path in ``u_permuter``), and every path from a register
of the top into a lane holds with at least 64.6 ps. The slowest lane path has 36.6 ps of
setup at the slow corner.

Clock gates in scan
-------------------

In ``scan`` the constraints hold ``scan_mode`` at 1, which holds the test enable
of the divider's two clock gates. OpenSTA passes no rising edge through a clock
gate whose enable is constant 1, so the first run left 12,780 register clock
pins untimed: every register of the top's divided domains and every lane's
``clk_half`` register. The script now moves that constant off the gates and
onto the other cells that the port's buffer tree reaches (two reset bypass
gates and an inverter), and it fails whenever a register takes no clock edge.
On the layouts of 08:31 and 08:33 that changed the ``scan`` figures at the
slow corner as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
   * - gates left under the constant
     - 4,507.1
     - 32.9
   * - constant moved off the gates
     - 4,440.3
     - 13.6

Earlier layout
--------------

With the lane of 08:31, the function mode failed setup at the slow corner by
52.0 ps from ``scan_in[31]`` into ``u_lane3``, and by 65.0 ps on the same path
with the lane as a block. The chain input crossed about 290 um of the top to
``u_lane3`` and six hold buffers inside the lane. The lane of 09:34 gates its
chains with ``scan_mode``, so in function mode the path carries a constant and
is no longer timed.

Not checked
-----------

The lanes' Liberty views are written from the lane's function-mode
constraints, so the top-alone ``scan`` figures compare only the top's paths.
Figures through the SRAMs rest on their typical-only views and are estimates.

The flat timing was seen to fail on a lane SPEF cut to half its length::

  FLAT_TIMING_DIR=build/timing_scripts/faults/flat_timing LANE_SPEF=build/timing_scripts/faults/lane_truncated.spef \
    MODES=func CORNERS=fast VIEWS=flat scripts/flat_timing.sh
  Error: flat_timing.tcl, 89 43108 loaded drivers have no parasitics
  flat timing func fast flat: did not run (build/timing_scripts/faults/flat_timing/func_fast_flat/flat_timing.log)
