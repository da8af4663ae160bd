Murray-DSS plan
===============

(Draft of the internal interfaces. The full plan is written around them.)

Clocks and phase
----------------

``clk_half`` and ``clk_quarter`` are ``clk_core`` through two clock-gate
cells. A two-bit phase counter ``phase`` on ``clk_core`` counts 0, 1, 2, 3
and is held at 0 in reset. The gates' enables are registered values::

  half_enable    = reset or phase[0] == 0
  quarter_enable = reset or phase == 0

A gate's enable after core edge k decides whether edge k+1 passes. In reset
both gates pass every edge, so divided-domain registers take the synchronous
reset. The reset falls after edge R, and both divided clocks rise together on
edge R+1 and then every second and fourth edge. Core logic that hands data
to a divided domain reads ``phase``: after edge k, ``phase[0] == 0`` means
that edge k+1 is a ``clk_half`` edge and ``phase == 0`` that it is a
``clk_quarter`` edge. In scan mode the gates' test enable (``scan_mode``)
holds both open.

Resets
------

``rst_core_n`` and ``rst_ring_n`` each pass a two-flop synchronizer with
asynchronous assertion, then two pipeline registers. The result is an active
high synchronous reset: ``rst_core`` for every ``clk_core``, ``clk_half`` and
``clk_quarter`` register of the top, ``rst_ring`` for the ring domain. Each
lane gets ``rst_n``, the inverse of ``rst_core``, through one more register
stage in the top.

Lane interface
--------------

``dss_lane`` has no parameter override. Ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_half``
     - in
     - 1
     -
     - clocks from the top
   * - ``rst_n``
     - in
     - 1
     - ``clk_core``
     - synchronous reset, active low, for both domains
   * - ``cov_valid``
     - in
     - 1
     - ``clk_half``
     - coverage beat
   * - ``cov_first``
     - in
     - 1
     - ``clk_half``
     - beat 0 of a pass
   * - ``cov_pass``
     - in
     - 1
     - ``clk_half``
     - 0 for pass A, 1 for pass B; valid with ``cov_first`` or ``cov_skip``
   * - ``cov_skip``
     - in
     - 1
     - ``clk_half``
     - one-cycle pulse: a pass is skipped (no beats)
   * - ``cov_data``
     - in
     - ``4*COLUMNS``
     - ``clk_half``
     - beat b of a pass: row y = b >> 1, beams x = 32(b mod 2) + i, bits ``4i+3:4i``
   * - ``cov_hold``
     - out
     - 1
     - ``clk_half``
     - the lane cannot take another pass start or skip
   * - ``fac_valid``
     - in
     - 1
     - ``clk_half``
     - factor write
   * - ``fac_index``
     - in
     - 4
     - ``clk_half``
     - entry 5r + c, r = 0 or 1, c = 0 to 4
   * - ``fac_data``
     - in
     - 16
     - ``clk_half``
     - factor F[b+r][4l+c] for band b of lane l
   * - ``cfg_mirror``, ``cfg_blank``
     - in
     - 1
     - ``clk_core``
     - lane configuration, static between loads
   * - ``shot_strobe``
     - in
     - 1
     - ``clk_core``
     - one-cycle strobe from the top's fan-out register
   * - ``shot_ready``
     - out
     - 1
     - ``clk_core``
     - queue free and (streaming or next shot complete or blank)
   * - ``stat_underrun``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse for each underrun
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - test mode, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains; ``scan_out`` is tied low in the RTL
   * - ``slot_valid``, ``slot_start``
     - out
     - 1
     - ``clk_core``
     - from the output register
   * - ``slot_data``
     - out
     - 64
     - ``clk_core``
     - from the output register

Rules between top and lane:

- A pass is 128 beats on consecutive ``clk_half`` cycles, ``cov_first`` with
  beat 0. A pass start (``cov_first``) or skip (``cov_skip``) is sent only when
  the top's registered copy of every ``cov_hold`` is low, and at least four
  ``clk_half`` cycles after the previous start or skip.
- The lane raises ``cov_hold`` no later than the cycle after a start or skip
  reaches its input register, whenever it could not take the next one. It may
  take pass n (or skip n) once shot n-2 has started streaming.
- The lane keeps two sets of ten factors: ``next``, written by ``fac_*``, and
  ``current``, used by the interpolator. When beat 0, 32, 64 or 96 of a pass
  (the first beat of band b = beat / 32) enters the input register, ``next``
  is copied to ``current``. The top writes the ten factors for band b after
  the cycle of the first beat of band b-1 (band 3 of the previous pass for
  b = 0) and before the cycle of the first beat of band b. A skip copies
  nothing.
- ``cfg_mirror`` and ``cfg_blank`` are sampled when a pass-A start or skip
  enters the input register, and hold for that frame. The top changes them
  only in the cycle that it sends a pass-A start or skip.
- The strobe reaches the lane input register two edges after the top samples
  it (top input register, fan-out register). The lane then registers the read
  request on the next edge, the SRAM reads on the one after, and the output
  register loads word 0 on the edge after that.
- ``shot_ready`` of the lane reflects a strobe from the second edge after the
  strobe enters the lane's input register.
- ``stat_underrun`` pulses in the cycle that a blanked shot replaces a late
  one. It does not pulse for a skipped shot.

Top units and their interfaces
------------------------------

``dss`` instantiates these. Signals are ``clk_core`` unless stated.

``dss_density_path`` (density filter, line buffers, factor unit, factor store):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``clk_half``, ``clk_quarter``, ``rst``, ``phase``
     - in
     -
     - clocks, synchronous reset, phase counter
   * - ``dens_valid``, ``dens_sof``, ``dens_sol``, ``dens_data``, ``dens_ready``
     - in, out
     -
     - the density port, registered inside
   * - ``cfg_word``, ``cfg_loaded``
     - in
     - 82, 1
     - the core's loaded configuration
   * - ``frames_finished``
     - in
     - 3
     - count mod 8 of frames whose passes are both sent or skipped and whose factors are all fetched
   * - ``maps_complete``
     - out
     - 3
     - ``clk_quarter`` register: count mod 8 of maps written complete into their bank
   * - ``fs_read_enable``, ``fs_read_bank``, ``fs_read_address``
     - in
     - 1, 1, 5
     - ``clk_half``: factor store read; address 5gy + (gx >> 2)
   * - ``fs_read_data``
     - out
     - 64
     - ``clk_half``: one cycle after the read; factor gx at bits ``16(gx mod 4)+15:16(gx mod 4)``
   * - ``dens_sync_error``
     - out
     - 1
     - sticky

``dss_control`` (ring node and configuration transfer):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_ring``, ``rst_ring``
     - in
     -
     - ring clock and its synchronous reset
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     -
     - ring ports
   * - ``clk_core``, ``rst_core``
     - in
     -
     - core clock and reset
   * - ``status_sticky``
     - in
     - 5
     - ``STATUS`` bits 4 to 0
   * - ``cfg_word``
     - out
     - 82
     - loaded configuration
   * - ``cfg_loaded``
     - out
     - 1
     - a configuration has been loaded since the core reset

``cfg_word`` packing: k0 ``[7:0]``, k1 ``[15:8]``, k2 ``[23:16]``, k3
``[31:24]``, k4 ``[39:32]``, N ``[55:40]``, B ``[71:56]``, G ``[79:72]``,
mirror ``[80]``, blank ``[81]``.

The rest of the top (clock divider, reset synchronizers, tile buffer, lane
feed, factor fetch, strobe fan-out, status) keeps its interfaces internal.
