Coupling on the top's reset and block input nets
================================================

Release 1.1 turned the router's noise cures off at the top (``NOISE_CURES =
0`` in ``flow/dss/config.mk``, run E4 of :doc:`recovery`). In release 1.0 they
had buffered the reset nets, the nets into the lanes and SRAMs and the nets
over them, against a crosstalk that no limit of the specification names, and
no run had measured the coupling that they guarded against. This record
measures the coupling capacitance on those nets in the routed top of both
releases. It is a screen by capacitance, and noise and glitches themselves are
not analysed here or by any other check.

What was run
------------

``make coupling`` runs ``tools/coupling.tcl`` in the router once for each
database, and then ``scripts/coupling_summary.py`` on the two folders of
tables. The runs of this record were made on four threads:

.. code-block:: sh

   make coupling THREADS=4 COUPLING_DIR=/var/cache/dss/coupling \
     COUPLING_BASE_NAME=1.0 COUPLING_NAME=1.1 \
     COUPLING_BASE_DATABASE=/var/cache/dss/release/build/dss/results/asap7/dss/base/6_final.odb \
     COUPLING_BASE_VIEWS=/var/cache/dss/release/build/dss_lane/abstract

Release 1.0 is the routed top of its clean rebuild (commit 2ec7248, Clean
rebuild and release 1.0). Release 1.1 is the routed top of the working build
(``build/dss/results/asap7/dss/base/6_final.odb``), whose final DEF equals that
of release 1.1's clean rebuild byte for byte. Each was read with the lane views
of its own tree, and those views are equal in both.

The script extracts the final database afresh with the platform's RC rules
(``rcx_patterns.rules``, the one RC set of ASAP7, which the flow's final stage
also uses), keeping every coupling by its pair of nets. The SPEF beside each
database was not used, because the flow's extraction folds part of the
couplings into ground. Read with its couplings kept, in one session a release,
the SPEF gives 23,277 fF of coupling for release 1.1 and 22,100 fF for release
1.0, where the fresh extraction gives 47,911 and 51,584 fF, with the same wire
capacitance (66,084 and 68,458 fF). Pin loads are the slow corner's (SS,
0.63 V, 100 C), the larger of rise and fall, with the lanes' slow abstract
view. The script stops when a net's wire capacitance in the coupling report
differs from the timer's.

For each net the coupling is the sum of its couplings to other nets of the top,
the total is its wire and pin capacitance, and the share is the coupling over
the total. The report also gives coupling to metal that belongs to no net of
the top (4,260 fF over the whole of release 1.1 and 2,169 fF in release 1.0).
That part stays in the total but not in the coupling.

The groups are found by query:

- Reset nets: every net reached forward from ``rst_core_n`` and ``rst_ring_n``
  through buffers, inverters, the cells of ``u_core_reset_sync``,
  ``u_ring_reset_sync`` and ``u_reset_pipe``, and any gate that drives one of
  those cells (the synchronizers' scan mux), the trace stopping at every other
  cell. The set ends at the synchronous reset gates, at the lanes' ``rst_n``
  pins and at the scan inputs that the reset registers also feed.
- Nets into the lanes: every net on an input pin of a ``dss_lane`` instance,
  the clock spines and scan inputs included.
- Nets into the SRAMs: every net on an input pin of a ``fakeram`` or
  ``fakeregfile`` instance, the clock nets included.

The lanes' ``rst_n`` nets are in two groups. In release 1.0 the cures had split
many of these nets with buffers, so its figures for the lanes and SRAMs cover
only the last piece before the pin, and its reset tree holds more and shorter
nets.

Results
-------

The tables are as ``scripts/coupling_summary.py`` printed them
(``/var/cache/dss/coupling/summary.rst``). The router's lines behind the
figures quoted below are kept with the tools' excerpts.

.. list-table::
   :header-rows: 1

   * - Group
     - Layout
     - Nets
     - Median share
     - Worst share
     - Share over 0.3
     - Share over 0.5
     - Share over 0.5 and coupling over 10 fF
     - Median coupling (fF)
     - Worst coupling (fF)
     - Coupling, all nets (fF)
   * - Reset nets
     - 1.0
     - 136
     - 0.277
     - 0.841
     - 67
     - 46
     - 0
     - 1.13
     - 6.26
     - 252.8
   * - Reset nets
     - 1.1
     - 76
     - 0.199
     - 0.816
     - 26
     - 9
     - 4
     - 0.78
     - 20.69
     - 220.4
   * - Nets into the lanes
     - 1.0
     - 672
     - 0.365
     - 0.849
     - 385
     - 257
     - 0
     - 1.61
     - 11.32
     - 1,261.3
   * - Nets into the lanes
     - 1.1
     - 672
     - 0.572
     - 0.900
     - 471
     - 367
     - 165
     - 4.41
     - 24.34
     - 4,175.6
   * - Nets into the SRAMs
     - 1.0
     - 1,771
     - 0.044
     - 0.482
     - 102
     - 0
     - 0
     - 0.25
     - 10.76
     - 1,555.2
   * - Nets into the SRAMs
     - 1.1
     - 1,311
     - 0.039
     - 0.552
     - 121
     - 12
     - 10
     - 0.21
     - 22.58
     - 2,826.6

Into the lanes, the median share rose from 0.365 to 0.572 and the coupling on
the group from 1,261 to 4,176 fF. Release 1.1 has 165 nets over a share of 0.5
and 10 fF of coupling, where release 1.0 has none. Of those, 130 carry coverage
data (``cov_data``), 15 factor data and 9 scan inputs, and 122 go into
``u_lane3``, whose feed runs furthest along the channel. The four clock spines
into the lanes have double width and spacing, and still reach shares of 0.44
to 0.66 at 11.0 to 13.7 fF (release 1.0: 0.34 to 0.56 at 7.7 to 11.3 fF). The
largest neighbour of the ``clk_core`` spine into ``u_lane0`` and ``u_lane1`` is
the ``clk_half`` spine beside it, with 2.93 of its 11.03 fF.

The reset tree has fewer nets than in release 1.0 and a lower median share,
but its long nets couple more. The worst, ``net10192``, carries ``rst_lanes``
to the ``lane_rst_n`` registers of lanes 2 and 3 with 20.7 fF. The nets into
the synchronizers' asynchronous reset pins are ``net10222`` (ring, share
0.469, 7.56 fF, from a ``BUFx10``) and ``net11129`` (core, 0.331, 3.30 fF),
against 0.462 at 2.03 fF and 0.463 at 2.19 fF in release 1.0.

Into the SRAMs, the median share did not move. Ten nets of release 1.1 pass
the same threshold, all write data and addresses of the tile SRAM ``u_ram0``.
The largest couplings sit on the line buffers' shared write data, up to
22.6 fF at a share of 0.42 on a net that an ``INVx8`` drives into four line
buffers.

Worst nets
----------

.. csv-table:: Reset nets, 1.0: the 10 worst by share and by coupling
   :header-rows: 1

   "Net", "Driver", "Loads", "Coupling (fF)", "Total (fF)", "Share", "Rank by share", "Rank by coupling"
   "``net26074``", "``load_slew26123/Y (BUFx2_ASAP7_75t_R)``", "``u_reset_pipe.lane_rst_n\[3\]$_DFF_P_/D``", "4.10", "4.88", "0.841", "1", "-"
   "``net17622``", "``rebuffer17622/Y (BUFx2_ASAP7_75t_R)``", "``_35051_/A``", "3.84", "4.72", "0.814", "2", "-"
   "``net27463``", "``load_slew27512/Y (BUFx5_ASAP7_75t_R)``", "``load_slew26377/A``", "5.81", "7.29", "0.797", "3", "3"
   "``net2608``", "``rebuffer2608/Y (BUFx2_ASAP7_75t_R)``", "``load_slew26123/A``", "4.32", "5.62", "0.769", "4", "-"
   "``net17390``", "``rebuffer17390/Y (BUFx2_ASAP7_75t_L)``", "``load_slew26064/A``", "4.10", "5.48", "0.749", "5", "-"
   "``net26075``", "``load_slew26124/Y (BUFx2_ASAP7_75t_R)``", "``u_reset_pipe.lane_rst_n\[0\]$_DFF_P_/D``", "2.67", "3.58", "0.747", "6", "-"
   "``net20421``", "``rebuffer20421/Y (BUFx3_ASAP7_75t_R)``", "``max_length19464/A``", "4.63", "6.20", "0.747", "7", "-"
   "``net2609``", "``rebuffer2609/Y (BUFx2_ASAP7_75t_R)``", "``load_slew25944/A``", "3.34", "4.49", "0.744", "8", "-"
   "``net5182``", "``rebuffer5182/Y (BUFx3_ASAP7_75t_R)``", "``rebuffer20275/A``", "5.97", "8.03", "0.743", "9", "2"
   "``net19493``", "``load_slew19493/Y (BUFx4_ASAP7_75t_R)``", "``u_tile_buffer.u_sequencer.skip_credit\[0\]$_DFFE_PP_/SI``", "6.26", "8.47", "0.739", "10", "1"
   "``net2605``", "``rebuffer2605/Y (BUFx2_ASAP7_75t_SL)``", "``load_slew25943/A``", "5.19", "7.06", "0.735", "-", "9"
   "``net18243``", "``rebuffer18243/Y (BUFx3_ASAP7_75t_R)``", "``rebuffer5180/A``", "5.26", "7.39", "0.712", "-", "7"
   "``net2611``", "``rebuffer2611/Y (BUFx2_ASAP7_75t_SL)``", "``load_slew26124/A, u_reset_pipe.lane_rst_n\[1\]$_DFF_P_/D``", "5.39", "7.87", "0.685", "-", "5"
   "``net2646``", "``rebuffer2646/Y (BUFx3_ASAP7_75t_R)``", "``_57903_/B, load_slew27586/A``", "5.15", "8.67", "0.594", "-", "10"
   "``net20028``", "``load_slew20028/Y (BUFx6f_ASAP7_75t_R)``", "``_37428_/B, _39561_/B, _39562_/C, load_slew20027/A``", "5.28", "9.11", "0.579", "-", "6"
   "``net2612``", "``rebuffer2612/Y (BUFx6f_ASAP7_75t_R)``", "``load_slew20026/A, rebuffer2613/A``", "5.21", "9.29", "0.561", "-", "8"
   "``net2606``", "``rebuffer2606/Y (BUFx6f_ASAP7_75t_R)``", "``_37404_/B, _52866_/A, _57873_/A, _57874_/A, and 6 more``", "5.71", "13.62", "0.419", "-", "4"

.. csv-table:: Reset nets, 1.1: the 10 worst by share and by coupling
   :header-rows: 1

   "Net", "Driver", "Loads", "Coupling (fF)", "Total (fF)", "Share", "Rank by share", "Rank by coupling"
   "``net10192``", "``load_slew10192/Y (BUFx3_ASAP7_75t_R)``", "``u_lane_feed.back_pair\[30\]$_DFF_P_/SI, u_reset_pipe.lane_rst_n\[2\]$_DFF_P_/D, u_reset_pipe.lane_rst_n\[3\]$_DFF_P_/D``", "20.69", "25.37", "0.816", "1", "1"
   "``net10191``", "``load_slew10191/Y (BUFx5_ASAP7_75t_R)``", "``u_reset_pipe.lane_rst_n\[0\]$_DFF_P_/D, u_reset_pipe.lane_rst_n\[1\]$_DFF_P_/D``", "17.59", "22.66", "0.777", "2", "2"
   "``_05347_``", "``u_reset_pipe.rst_lanes$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)``", "``load_slew10191/A, load_slew10192/A``", "6.20", "8.84", "0.701", "3", "-"
   "``net11152``", "``rebuffer11152/Y (INVx2_ASAP7_75t_R)``", "``u_control.u_transfer.status_ack$_DFF_P_/SI``", "7.44", "11.04", "0.674", "4", "9"
   "``_34643_``", "``_57942_/Y (INVx2_ASAP7_75t_R)``", "``u_reset_pipe.rst_feed$_DFF_P_/D, u_reset_pipe.rst_lanes$_DFF_P_/D, u_reset_pipe.rst_strobe$_DFF_P_/D``", "7.67", "12.95", "0.592", "5", "7"
   "``_34693_``", "``_57992_/Y (OA222x2_ASAP7_75t_R)``", "``u_reset_pipe.ring_stage$_DFF_P_/D``", "4.33", "7.40", "0.586", "6", "-"
   "``net10618``", "``load_slew10618/Y (BUFx4_ASAP7_75t_R)``", "``_38662_/B, _38674_/C, _38678_/C, _38682_/C, and 10 more``", "15.40", "26.50", "0.581", "7", "3"
   "``_05319_``", "``u_reset_pipe.rst_ring$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)``", "``load_slew10183/A, load_slew10184/A``", "12.06", "21.41", "0.563", "8", "4"
   "``net11125``", "``rebuffer11125/Y (INVx2_ASAP7_75t_R)``", "``u_reset_pipe.rst_control$_DFF_P_/D, u_reset_pipe.rst_density$_DFF_P_/D, u_reset_pipe.rst_fetch$_DFF_P_/D``", "7.72", "13.74", "0.562", "9", "6"
   "``_05392_``", "``u_reset_pipe.core_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)``", "``_57942_/A, rebuffer11123/A, u_tile_buffer.group_select\[7\]\[1\]$_DFF_P_/SI``", "3.94", "8.15", "0.484", "10", "-"
   "``net10222``", "``load_slew10222/Y (BUFx10_ASAP7_75t_R)``", "``_57991_/A, u_ring_reset_sync.stage1_n$_DFF_PN0_/RESETN, u_ring_reset_sync.stage2_n$_DFF_PN0_/RESETN``", "7.56", "16.13", "0.469", "-", "8"
   "``net10187``", "``load_slew10187/Y (BUFx8_ASAP7_75t_R)``", "``_43729_/A, _43756_/A2, _43758_/A2, _43760_/A2, and 53 more``", "8.85", "35.45", "0.250", "-", "5"
   "``net10185``", "``load_slew10185/Y (BUFx5_ASAP7_75t_R)``", "``_36357_/A3, _36359_/A3, _36361_/A3, _36365_/A3, and 52 more``", "7.06", "32.75", "0.215", "-", "10"

.. csv-table:: Nets into the lanes, 1.0: the 10 worst by share and by coupling
   :header-rows: 1

   "Net", "Driver", "Loads", "Coupling (fF)", "Total (fF)", "Share", "Rank by share", "Rank by coupling"
   "``net5409``", "``rebuffer5409/Y (BUFx2_ASAP7_75t_L)``", "``u_lane0/cov_data[86]``", "4.46", "5.26", "0.849", "1", "-"
   "``net5886``", "``rebuffer5886/Y (BUFx3_ASAP7_75t_R)``", "``u_lane3/cov_data[46]``", "6.45", "7.79", "0.828", "2", "5"
   "``net18328``", "``rebuffer18328/Y (BUFx2_ASAP7_75t_R)``", "``u_lane2/cov_data[24]``", "3.78", "4.59", "0.825", "3", "-"
   "``net25686``", "``load_slew25735/Y (BUFx2_ASAP7_75t_R)``", "``u_lane2/cov_data[45]``", "3.07", "3.77", "0.814", "4", "-"
   "``net5834``", "``rebuffer5834/Y (BUFx3_ASAP7_75t_R)``", "``u_lane3/cov_data[27]``", "5.06", "6.32", "0.800", "5", "-"
   "``net25677``", "``load_slew25726/Y (BUFx2_ASAP7_75t_R)``", "``u_lane0/cov_data[91]``", "3.08", "3.89", "0.792", "6", "-"
   "``net25718``", "``load_slew25767/Y (BUFx2_ASAP7_75t_R)``", "``u_lane2/cov_data[101]``", "3.65", "4.62", "0.789", "7", "-"
   "``net20149``", "``rebuffer20149/Y (BUFx3_ASAP7_75t_R)``", "``u_lane3/cov_data[20]``", "4.43", "5.63", "0.786", "8", "-"
   "``net27787``", "``max_length27836/Y (BUFx5_ASAP7_75t_R)``", "``u_lane3/cov_data[45]``", "3.64", "4.63", "0.786", "9", "-"
   "``net27741``", "``max_length27790/Y (BUFx5_ASAP7_75t_R)``", "``u_lane0/cov_data[90]``", "3.11", "3.99", "0.781", "10", "-"
   "``net5402``", "``rebuffer5402/Y (BUFx3_ASAP7_75t_R)``", "``u_lane0/cov_data[82]``", "6.18", "8.03", "0.770", "-", "7"
   "``net5418``", "``rebuffer5418/Y (BUFx3_ASAP7_75t_R)``", "``u_lane0/cov_data[94]``", "6.13", "8.15", "0.751", "-", "8"
   "``net20150``", "``rebuffer20150/Y (BUFx3_ASAP7_75t_R)``", "``u_lane3/cov_data[23]``", "5.67", "7.57", "0.748", "-", "10"
   "``net5437``", "``rebuffer5437/Y (BUFx3_ASAP7_75t_R)``", "``u_lane0/cov_data[108]``", "6.25", "8.38", "0.747", "-", "6"
   "``net20146``", "``rebuffer20146/Y (BUFx3_ASAP7_75t_R)``", "``u_lane3/cov_data[15]``", "5.76", "8.38", "0.687", "-", "9"
   "``spine_0_branch_2_y``", "``spine_0_branch_2/Y (BUFx24_ASAP7_75t_L)``", "``u_lane2/clk_core, u_lane3/clk_core``", "8.71", "15.65", "0.556", "-", "2"
   "``spine_0_branch_0_y``", "``spine_0_branch_0/Y (BUFx24_ASAP7_75t_L)``", "``u_lane0/clk_core, u_lane1/clk_core``", "7.68", "15.05", "0.511", "-", "4"
   "``spine_1_branch_2_y``", "``spine_1_branch_2/Y (BUFx24_ASAP7_75t_L)``", "``u_lane2/clk_half, u_lane3/clk_half``", "11.32", "26.07", "0.434", "-", "1"
   "``spine_1_branch_0_y``", "``spine_1_branch_0/Y (BUFx24_ASAP7_75t_L)``", "``u_lane0/clk_half, u_lane1/clk_half``", "8.61", "25.10", "0.343", "-", "3"

.. csv-table:: Nets into the lanes, 1.1: the 10 worst by share and by coupling
   :header-rows: 1

   "Net", "Driver", "Loads", "Coupling (fF)", "Total (fF)", "Share", "Rank by share", "Rank by coupling"
   "``net13199``", "``load_slew13200/Y (BUFx2_ASAP7_75t_R)``", "``u_lane3/cov_data[48]``", "15.07", "16.74", "0.900", "1", "-"
   "``net10504``", "``load_slew10504/Y (BUFx4_ASAP7_75t_R)``", "``u_lane3/cov_data[90]``", "21.43", "24.36", "0.880", "2", "-"
   "``_07103_``", "``_35548_/Y (INVx3_ASAP7_75t_R)``", "``u_lane3/cov_data[21]``", "19.07", "21.79", "0.875", "3", "-"
   "``_07108_``", "``_35553_/Y (INVx3_ASAP7_75t_R)``", "``u_lane3/cov_data[26]``", "21.91", "25.33", "0.865", "4", "9"
   "``_07088_``", "``_35533_/Y (INVx3_ASAP7_75t_R)``", "``u_lane3/cov_data[6]``", "20.62", "23.90", "0.863", "5", "-"
   "``net10441``", "``load_slew10441/Y (BUFx10_ASAP7_75t_R)``", "``u_lane3/cov_data[27]``", "23.02", "26.71", "0.862", "6", "5"
   "``_07146_``", "``_35591_/Y (INVx2_ASAP7_75t_R)``", "``u_lane3/cov_data[64]``", "14.13", "16.40", "0.861", "7", "-"
   "``_07062_``", "``_35507_/Y (INVx3_ASAP7_75t_R)``", "``u_lane2/fac_data[4]``", "12.62", "14.66", "0.861", "8", "-"
   "``net10447``", "``load_slew10447/Y (BUFx4_ASAP7_75t_R)``", "``u_lane3/cov_data[33]``", "20.10", "23.51", "0.855", "9", "-"
   "``_06716_``", "``_35161_/Y (INVx1_ASAP7_75t_R)``", "``u_lane0/cov_data[105]``", "8.49", "9.95", "0.853", "10", "-"
   "``net10494``", "``load_slew10494/Y (BUFx10_ASAP7_75t_R)``", "``u_lane3/cov_data[80]``", "22.42", "26.32", "0.852", "-", "7"
   "``net10486``", "``load_slew10486/Y (BUFx10_ASAP7_75t_R)``", "``u_lane3/cov_data[72]``", "23.85", "28.18", "0.847", "-", "2"
   "``net10477``", "``load_slew10477/Y (BUFx4f_ASAP7_75t_R)``", "``u_lane3/cov_data[63]``", "23.65", "28.13", "0.841", "-", "3"
   "``net10443``", "``load_slew10443/Y (BUFx6f_ASAP7_75t_R)``", "``u_lane3/cov_data[29]``", "23.12", "27.95", "0.827", "-", "4"
   "``_07167_``", "``_35612_/Y (INVx4_ASAP7_75t_R)``", "``u_lane3/cov_data[85]``", "21.63", "26.18", "0.826", "-", "10"
   "``net10436``", "``load_slew10436/Y (BUFx10_ASAP7_75t_R)``", "``u_lane3/cov_data[19]``", "24.34", "29.69", "0.820", "-", "1"
   "``net10427``", "``load_slew10427/Y (BUFx6f_ASAP7_75t_R)``", "``u_lane3/cov_data[5]``", "22.79", "28.19", "0.809", "-", "6"
   "``net10449``", "``load_slew10449/Y (BUFx6f_ASAP7_75t_R)``", "``u_lane3/cov_data[35]``", "22.39", "28.28", "0.792", "-", "8"

.. csv-table:: Nets into the SRAMs, 1.0: the 10 worst by share and by coupling
   :header-rows: 1

   "Net", "Driver", "Loads", "Coupling (fF)", "Total (fF)", "Share", "Rank by share", "Rank by coupling"
   "``net26428``", "``max_length26477/Y (BUFx5_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[30]``", "6.86", "14.22", "0.482", "1", "6"
   "``net17457``", "``rebuffer17457/Y (BUFx4f_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[96]``", "6.34", "13.40", "0.473", "2", "9"
   "``net26427``", "``load_slew26476/Y (BUFx6f_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[27]``", "6.29", "13.41", "0.469", "3", "10"
   "``net8211``", "``rebuffer8211/Y (BUFx4f_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[92]``", "6.29", "13.48", "0.467", "4", "-"
   "``net8208``", "``rebuffer8208/Y (BUFx4f_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[91]``", "6.04", "13.16", "0.459", "5", "-"
   "``net6598``", "``rebuffer6598/Y (BUFx3_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[5\].u_ram.u_macro/wdata_in[62]``", "5.22", "11.40", "0.458", "6", "-"
   "``net8181``", "``rebuffer8181/Y (BUFx4_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[80]``", "5.60", "12.26", "0.457", "7", "-"
   "``net26807``", "``load_slew26856/Y (BUFx6f_ASAP7_75t_R)``", "``u_tile_buffer.u_ram2.u_macro/wd_in[110]``", "6.52", "14.29", "0.456", "8", "8"
   "``net6400``", "``rebuffer6400/Y (BUFx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[4\].u_ram.u_macro/wdata_in[25], u_density_path.u_line_buffers.line_buffer\[5\].u_ram.u_macro/wdata_in[25]``", "10.76", "23.76", "0.453", "9", "1"
   "``net19025``", "``rebuffer19025/Y (BUFx5_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[104]``", "6.56", "14.61", "0.449", "10", "7"
   "``net6593``", "``rebuffer6593/Y (BUFx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[4\].u_ram.u_macro/wdata_in[61], u_density_path.u_line_buffers.line_buffer\[5\].u_ram.u_macro/wdata_in[61]``", "10.48", "23.48", "0.446", "-", "2"
   "``net6604``", "``rebuffer6604/Y (BUFx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[4\].u_ram.u_macro/wdata_in[63], u_density_path.u_line_buffers.line_buffer\[5\].u_ram.u_macro/wdata_in[63]``", "9.74", "23.41", "0.416", "-", "3"
   "``net6485``", "``rebuffer6485/Y (BUFx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[4\].u_ram.u_macro/wdata_in[41], u_density_path.u_line_buffers.line_buffer\[5\].u_ram.u_macro/wdata_in[41]``", "9.41", "22.84", "0.412", "-", "4"
   "``net6583``", "``rebuffer6583/Y (BUFx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[4\].u_ram.u_macro/wdata_in[59], u_density_path.u_line_buffers.line_buffer\[5\].u_ram.u_macro/wdata_in[59]``", "8.26", "21.45", "0.385", "-", "5"

.. csv-table:: Nets into the SRAMs, 1.1: the 10 worst by share and by coupling
   :header-rows: 1

   "Net", "Driver", "Loads", "Coupling (fF)", "Total (fF)", "Share", "Rank by share", "Rank by coupling"
   "``net10737``", "``load_slew10737/Y (BUFx3_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[72]``", "13.34", "24.14", "0.552", "1", "-"
   "``net10765``", "``load_slew10765/Y (BUFx3_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[111]``", "12.24", "22.23", "0.551", "2", "-"
   "``_07558_``", "``_36003_/Y (AO32x2_ASAP7_75t_R)``", "``u_tile_buffer.u_ram2.u_macro/addr_in[0]``", "9.01", "16.40", "0.549", "3", "-"
   "``net10771``", "``load_slew10771/Y (BUFx3_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[118]``", "12.30", "22.46", "0.548", "4", "-"
   "``_07250_``", "``_35695_/Y (AO32x2_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/addr_in[0]``", "9.64", "17.83", "0.541", "5", "-"
   "``net10759``", "``load_slew10759/Y (BUFx3_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[100]``", "11.92", "22.25", "0.536", "6", "-"
   "``net10833``", "``load_slew10833/Y (BUFx3_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/addr_in[7]``", "11.30", "21.30", "0.530", "7", "-"
   "``_07258_``", "``_35703_/Y (AO32x2_ASAP7_75t_L)``", "``u_tile_buffer.u_ram0.u_macro/addr_in[2]``", "10.05", "19.17", "0.524", "8", "-"
   "``net10751``", "``load_slew10751/Y (BUFx3_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[90]``", "11.20", "21.48", "0.521", "9", "-"
   "``net10764``", "``load_slew10764/Y (BUFx3_ASAP7_75t_R)``", "``u_tile_buffer.u_ram0.u_macro/wd_in[109]``", "11.46", "22.03", "0.520", "10", "-"
   "``_07724_``", "``_36169_/Y (INVx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[57], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[57], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[57], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[57]``", "22.31", "51.08", "0.437", "-", "2"
   "``_07700_``", "``_36145_/Y (INVx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[33], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[33], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[33], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[33]``", "22.58", "53.47", "0.422", "-", "1"
   "``_07726_``", "``_36171_/Y (INVx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[59], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[59], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[59]``", "17.24", "42.89", "0.402", "-", "9"
   "``_07728_``", "``_36173_/Y (INVx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[61], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[61], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[61], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[61]``", "18.85", "48.45", "0.389", "-", "4"
   "``_07730_``", "``_36175_/Y (INVx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[63], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[63], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[63], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[63]``", "18.75", "50.03", "0.375", "-", "5"
   "``net10595``", "``load_slew10595/Y (BUFx5_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[43], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[43], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[43], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[43], and 2 more``", "18.58", "56.08", "0.331", "-", "6"
   "``net10599``", "``load_slew10599/Y (BUFx5_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[47], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[47], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[47], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[47], and 2 more``", "17.18", "54.67", "0.314", "-", "10"
   "``net10569``", "``load_slew10569/Y (BUFx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[15], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[15], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[15], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[15], and 4 more``", "19.37", "70.33", "0.275", "-", "3"
   "``net10573``", "``load_slew10573/Y (BUFx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[20], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[20], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[20], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[20], and 4 more``", "18.50", "69.53", "0.266", "-", "7"
   "``net10575``", "``load_slew10575/Y (BUFx8_ASAP7_75t_R)``", "``u_density_path.u_line_buffers.line_buffer\[0\].u_ram.u_macro/wdata_in[22], u_density_path.u_line_buffers.line_buffer\[1\].u_ram.u_macro/wdata_in[22], u_density_path.u_line_buffers.line_buffer\[2\].u_ram.u_macro/wdata_in[22], u_density_path.u_line_buffers.line_buffer\[3\].u_ram.u_macro/wdata_in[22], and 4 more``", "17.29", "69.09", "0.250", "-", "8"

What is not analysed
--------------------

Noise and glitches are not analysed by any check. The sign-off command has no
check of crosstalk, noise or glitches, and its timing, like the flow's, counts
every coupling as a capacitance to ground, so neither the delay that a
switching neighbour adds nor a glitch on a quiet net is seen anywhere. The
project's own scripts have no such check either. The figures here are
capacitances, and a share is a screen, not a noise margin.

Also unchecked: the wires inside the lanes and SRAMs, which the top sees only
as abstracts (the lane's own routing was not measured), the fast corner's pin
loads, and the buffered nets of release 1.0 upstream of the last piece before
each pin.

Recommendation for the next base release
----------------------------------------

A net should be treated when its coupling exceeds half its load and 10 fF.
With the cures on, release 1.0 has no such net in any group. Release 1.1 has
179 (4 reset nets, 165 into the lanes and 10 into the SRAMs). Clocks and
asynchronous resets should be treated from a share of 0.3, whatever their
capacitance, because a pulse on them is not filtered by a capture edge.

- The four lane clock spines should be shielded by supply wires on both sides,
  since double spacing left them at 0.44 to 0.66.
- The two nets into the synchronizers' asynchronous reset pins (0.33 and 0.47)
  should be shielded or given double spacing, since a glitch there resets a
  whole domain.
- The flagged data and reset nets, the feed into ``u_lane3`` foremost, should
  get a repeater near half their length, which bounds each piece as the cures
  did in release 1.0 (at most 6.5 fF on a data net into the lanes). The
  coverage and factor buses should also get double spacing in the channel
  where the tracks allow. Turning every cure back on is not proposed, because
  at the top they took 15,668 buffers (run E1 of :doc:`recovery`).
- The paths through the flagged nets should be timed once with switching
  neighbours before their setup margin is relied on, and ``make coupling``
  should be run on each base release, with its flagged count recorded here.

Checks of the scripts
---------------------

``tools/coupling.tcl`` was run once on release 1.1's placed database
(``3_place.odb``), which has no routing, and stopped with a ``FAIL`` line (the
first reset net is not routed) and exit 1. On a database path that does not
exist it stopped with exit 1 before reading anything. A first version, which
only checked that the design had coupled wire, passed the placed database,
because that holds 4.7 fF of wire, so the check was made per net.
``scripts/coupling_summary.py`` stops with exit 1 on a missing table, an
empty one and one with a header but no net.
