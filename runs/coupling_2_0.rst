Coupling screen on release 1.2 and on the 2.0 base
==================================================

The coupling screen of the Coupling record is now a check with limits, and it
fails a level when any of its nets is over the limit of its group. Release
2.0 must pass it at both levels (Release 2.0, section Signal integrity at the
top, of the plan). It was run on release 1.2's layouts, where it must fail,
and on the first routed base of release 2.0, which carries none of the cures
yet.

Limits
------

The share of a net is its coupling to the other nets of its level over its
total capacitance (wire and pins, slow corner). A net fails when it is over
the limits of any group that it belongs to.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Fails when
   * - top
     - nets into a lane input
     - share over 0.5 and coupling over 10 fF
   * - top
     - nets into an SRAM input
     - share over 0.5 and coupling over 10 fF
   * - top
     - reset tree
     - share over 0.5 and coupling over 10 fF
   * - top
     - clock spines into the lanes' clock pins
     - share over 0.3
   * - top
     - nets into asynchronous set and reset pins
     - share over 0.3
   * - lane
     - nets into an SRAM input
     - share over 0.5 and coupling over 10 fF
   * - lane
     - reset tree
     - share over 0.5 and coupling over 10 fF
   * - lane
     - clock nets into the SRAMs
     - share over 0.3
   * - lane
     - nets into asynchronous set and reset pins
     - share over 0.3

The groups are found by query. The reset tree is traced forward from the
level's ``rst_`` ports as in the Coupling record. Clock pins are those that the
Liberty view marks as clocks, so the top's clock group holds the four spine
nets driven by ``spine_*`` buffers. Asynchronous pins are those with a set or
clear arc in the Liberty view, which in ASAP7 are ``SETN`` and ``RESETN`` of
``DFFASRHQNx1``. Every flop of ``u_core_reset_sync`` and
``u_ring_reset_sync`` must have such a pin, and the check stops if one has
none. The synchronizers of ``dss_sync`` reset synchronously through their
data input, so their reset is covered by the reset tree. The lane has no flop
with an asynchronous pin, so its last group is empty and is not required. The
top's SRAM clock nets are printed but not judged, because the plan sets no
limit for them.

The check fails when a database cannot be read, a report line cannot be
parsed, a required group is empty or a table is incomplete.

What was run
------------

``make coupling-check`` extracts each level's final database with every
coupling kept by its pair of nets and writes a table per group, and
``scripts/check_coupling.py`` then applies the limits. The top needs the
lane's slow Liberty view, which is in the lane's own abstract folder. The
folder ``build/eco/abstract`` of release 1.2 holds the top's views only, and a
run pointed at it stopped at once because ``dss_lane_slow.lib`` cannot be read.

.. code-block:: sh

   make coupling-check THREADS=4 COUPLING_CHECK_DIR=build/checks/coupling_r12 \
     COUPLING_TOP_DATABASE=$R12/build/eco/results/asap7/dss/base/6_final.odb \
     COUPLING_TOP_VIEWS=$R12/build/dss_lane/abstract \
     COUPLING_LANE_DATABASE=$R12/build/dss_lane/results/asap7/dss_lane/base/6_final.odb
   make coupling-check THREADS=4

``$R12`` is a checkout of release 1.2's commit (0ed8e89) whose build holds
release 1.2's lane and ECO top. The second line ran on the 2.0 base routed from commit cc8eb14, whose stages
were all unchanged for this working tree.
Both levels take under ten seconds each. The lane of the 2.0 base is byte for
byte release 1.2's lane (``6_final.odb`` and ``final.def``), so the lane
figures below hold for both.

Results
-------

Release 1.2 fails at the top with 183 nets, and the 2.0 base with 168. A net
can fail in two groups, so the counts by group add up to 185 and 169. The lane
passes. The run on release 1.2 ended as follows.

.. code-block:: text

   dss lane_inputs: 672 nets into the lanes, 165 with share over 0.5 and coupling over 10 fF
   dss sram_inputs: 1311 nets into the SRAMs, 10 with share over 0.5 and coupling over 10 fF
   dss reset: 77 nets of the reset tree, 4 with share over 0.5 and coupling over 10 fF
   dss lane_clocks: 4 clock nets into the lanes, 4 with share over 0.3
   dss async_reset: 3 nets into asynchronous set and reset pins, 2 with share over 0.3
   dss sram_clocks: 24 clock nets into the SRAMs, 0 with share over 0.3 (reported, not judged)
   COUPLING FAIL dss: lane_inputs 165, sram_inputs 10, reset 4, lane_clocks 4, async_reset 2

The worst share is that of any net in the group, failing or not.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Nets
     - Failing, release 1.2
     - Failing, 2.0 base
     - Worst share, release 1.2
     - Worst share, 2.0 base
   * - top
     - nets into the lanes
     - 672
     - 165
     - 155
     - 0.900
     - 0.883
   * - top
     - nets into the SRAMs
     - 1,311 and 1,326
     - 10
     - 3
     - 0.553
     - 0.544
   * - top
     - reset tree
     - 77 and 82
     - 4
     - 7
     - 0.816
     - 0.806
   * - top
     - clock spines into the lanes
     - 4
     - 4
     - 4
     - 0.657
     - 0.656
   * - top
     - asynchronous set and reset pins
     - 3 and 4
     - 2
     - 0
     - 0.469
     - 0.049
   * - top
     - SRAM clocks (not judged)
     - 24
     - 0
     - 0
     - 0.024
     - 0.045
   * - lane
     - nets into the SRAMs
     - 449
     - 0
     - 0
     - 0.521 (7.86 fF)
     - same
   * - lane
     - reset tree
     - 25
     - 0
     - 0
     - 0.514 (1.63 fF)
     - same
   * - lane
     - SRAM clocks
     - 8
     - 0
     - 0
     - 0.013
     - same

The failing nets into the lanes feed ``u_lane3`` above all (123 of release
1.2's flagged nets and 113 of the 2.0 base's), on its coverage bus. All four
clock spines fail in both layouts, the ``clk_core`` spines worst. The worst
nets of release 1.2 are these:

.. csv-table::
   :header-rows: 1

   "Group", "Net", "Driver", "Loads", "Coupling (fF)", "Total (fF)", "Share", "Worst aggressors (fF)"
   "lanes", "``net13199``", "``load_slew13200`` (BUFx2)", "``u_lane3/cov_data[48]``", "15.07", "16.74", "0.900", "``_07184_`` 4.12, ``_07156_`` 2.11"
   "lanes", "``net10504``", "``load_slew10504`` (BUFx4)", "``u_lane3/cov_data[90]``", "21.42", "24.36", "0.879", "``net10543`` 4.15, ``net10441`` 4.06"
   "SRAMs", "``net10737``", "``load_slew10737`` (BUFx3)", "``u_tile_buffer.u_ram0.u_macro/wd_in[72]``", "13.35", "24.14", "0.553", "``net10739`` 1.52, ``net10740`` 1.11"
   "reset", "``net10192``", "``load_slew10192`` (BUFx3)", "``u_reset_pipe.lane_rst_n[2]``, ``[3]`` and a scan input", "20.72", "25.39", "0.816", "``net11059`` 1.94, ``net10477`` 1.89"
   "reset", "``net10191``", "``load_slew10191`` (BUFx5)", "``u_reset_pipe.lane_rst_n[0]``, ``[1]``", "17.59", "22.66", "0.777", "``net11076`` 2.13, ``_08297_`` 1.98"
   "clock", "``spine_0_branch_0_y``", "``spine_0_branch_0`` (BUFx24)", "``u_lane0/clk_core``, ``u_lane1/clk_core``", "11.03", "16.77", "0.657", "``spine_1_branch_0_y`` 2.93, ``_06647_`` 1.84"
   "clock", "``spine_0_branch_2_y``", "``spine_0_branch_2`` (BUFx24)", "``u_lane2/clk_core``, ``u_lane3/clk_core``", "11.14", "17.04", "0.653", "``_07088_`` 2.53, ``spine_1_branch_2_y`` 1.73"
   "clock", "``spine_1_branch_2_y``", "``spine_1_branch_2`` (BUFx24)", "``u_lane2/clk_half``, ``u_lane3/clk_half``", "13.70", "28.22", "0.486", "``net10475`` 2.46, ``_07064_`` 2.32"
   "clock", "``spine_1_branch_0_y``", "``spine_1_branch_0`` (BUFx24)", "``u_lane0/clk_half``, ``u_lane1/clk_half``", "11.66", "26.70", "0.437", "``spine_0_branch_0_y`` 2.96, ``net10403`` 1.63"
   "asynchronous", "``net10222``", "``load_slew10222`` (BUFx10)", "``u_ring_reset_sync`` ``RESETN`` pins", "7.56", "16.13", "0.469", "``net10232`` 3.05, ``port_buffer_net_310054`` 1.57"
   "asynchronous", "``net11129``", "``rebuffer11129`` (INVx2)", "``u_core_reset_sync`` ``RESETN`` pins", "3.30", "9.95", "0.331", "``clknet_2_0_0__06604_`` 0.55, ``_05535_`` 0.44"

In the 2.0 base the worst nets are ``_07155_`` into ``u_lane3/cov_data[49]``
(19.33 of 21.90 fF, 0.883), ``net10870`` into ``u_tile_buffer.u_ram0``
(11.59 of 21.33 fF, 0.544), the reset net ``net11177`` before
``u_reset_pipe.lane_rst_n[0]`` and ``[1]`` (14.16 of 19.68 fF, 0.720) and the
``clk_core`` spine into ``u_lane2`` and ``u_lane3`` (11.45 of 17.44 fF,
0.656). Its synchronizers' reset nets pass at 0.016 and 0.018 only because of
where they were placed and routed. No shield holds them there, so a later
base can fail them again until the shields of the plan are drawn.

Checks of the scripts
---------------------

The failing run on release 1.2 is the check's own failing case, and it
reproduces the counts of the Coupling record for release 1.1 (165, 10 and 4),
whose top release 1.2 keeps. ``make coupling-faults`` runs
``tests/cases/coupling_faults.sh``. It passes two sets of tables that sit
on the limits, and it must see the check fail on a net raised over each
group's limit at both levels, on an empty required group, a row that cannot be
parsed, a share that does not match its figures, a missing table or folder,
and a net missing from the pins table. It also raises one net in a copy of
the last real tables of each level, gives the router a database that does not
exist, and gives it the lane's placed database, which stops with a net that
is not routed. Every case was caught.

The check that a line of the router's coupling report cannot be parsed has
no fault case, because the report can't be altered between the router and the
script. ``make coupling`` still writes the record of the Coupling record, and
was run on release 1.2 against the 2.0 base.

What is not analysed
--------------------

As in the Coupling record, the figures are capacitances and not noise margins.
The top sees the lanes and SRAMs as abstracts, and the fast corner's pin loads
are not used.

Cures in the working build
--------------------------

The cures of Release 2.0 in the plan were then added one by one and the screen
run on the top after each, on the working checkout's build:

.. list-table::
   :header-rows: 1

   * - Build
     - Lane inputs
     - SRAM inputs
     - Reset tree
     - Lane clocks
     - Asynchronous resets
   * - first 2.0 base (commit cc8eb14)
     - 155
     - 3
     - 7
     - 4
     - 0
   * - spares, feed repeaters, sized ``scan_en`` tree, held and shielded
       spines and synchronizer resets (commit 31ed434)
     - 0
     - 1
     - 5
     - 2
     - 3
   * - reset tree repeaters, tie cells beside their flops, held routes
       inside the core's edges (commit 05ceaeb)
     - 0
     - 0
     - 1
     - 2
     - 0
   * - shared shields of neighbouring spine runs (commit 824c0f0)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - coupled repair stage, two rounds (commit 3e3151c)
     - 0
     - 0
     - 0
     - 1
     - 1
   * - blockages beside held runs kept, held nets held through the coupled
       repair's reroute, short held nets given a run, lane delay cells
       (commit 5a503d4)
     - 0
     - 1
     - 0
     - 0
     - 0
   * - release 2.0: the power grid's channel straps and resizable feed
       repeaters in the coupled repair (commit d498e8f)
     - 0
     - 1
     - 0
     - 0
     - 0

The build of commit 824c0f0 passed the screen at both levels. The clk_half
branches had read 0.35 because the clk_half and clk_core branches run four
tracks apart and share the shield between them, whose via points the step had
taken as crowded, so it drew neither that shield nor the blockage of the track
beside the clock, and ``cov_data`` nets took that track. The synchronizers'
reset nets had taken the core's topmost M6 tracks, beyond the ends of the M5
straps, so their north shields had no strap to join.

The coupled repair then failed the screen on two nets. ``spine_0_branch_2_y``
reads 0.345 against 0.3, with 2.16 fF to ``net12320``, which the repair's
reroute brought beside the branch. ``net14579`` is a net that the repair made
by putting a hold buffer before ``u_ring_reset_sync``'s ``RESETN`` pins, and
reads 0.333 of 1.34 fF. Both are open: the repair's reroute must keep the
held nets' neighbouring tracks blocked, and the hold repair must leave the
synchronizers' reset nets alone or the held-net step must run after it.

Release 2.0 build
-----------------

The blockages of the tracks beside the held runs are now kept until the final
stage, and the coupled repair holds the ``dont_touch`` nets as special wires
while it reroutes, so no net comes between a spine and its shield. The
synchronizers' hold buffers, which stood beside their flops, are moved 12 um
away (``HELD_MIN_RUN``), so their held nets reach 11.8 um. In the build of
commit 5a503d4 the spines read at most 0.289 (``spine_0_branch_2_y``) and the
asynchronous reset nets 0.185, and the lane passes. The top fails one SRAM
input:

.. code-block:: text

   dss sram_inputs: 1742 nets into the SRAMs, 1 with share over 0.5 and coupling over 10 fF
     FAIL _07294_: coupling 11.34 fF of 19.88 fF, share 0.570, driver _35796_/Y (AO32x2_ASAP7_75t_SL), loads u_tile_buffer.u_ram1.u_macro/addr_in[7], worst aggressors net14492 1.08, net14434 1.00, net14506 0.89
   COUPLING FAIL dss: sram_inputs 1

The release build (commit d498e8f) fails the same net, at 11.19 fF of
21.09 fF and a share of 0.531, and passes every other net at both levels.
Its driver lies 21.5 um west and 13.5 um south of the SRAM pin, under the
40 um at which the feed repeaters start, but the net also feeds the first
repeater of another SRAM input 30 um to the west, so its wire is about 80 um
long. The repeater rule looks at each pin's distance to its driver and not at
the length of the whole net.

Two further rules were tried in a second checkout. A repeater half way to the
driver for every SRAM input on a net whose pins span more than 40 um put 248
repeaters in, passed the SRAM inputs, and failed a reset net instead
(``net12194``, 10.37 fF, 0.536), driven by a buffer that the repair after
global routing had added with loads 52 um away. Running the feed repeaters
again after that repair left another reset net over the limit (``net12196``,
10.20 fF, 0.529), whose loads all lie within 36 um of its driver while its pins
span 54 um. A rule that splits such reset nets half way to their far loads was
written, but the build that carried it stopped in the coupled repair on router
violations (Release 2.0 build, in the timing with coupling record), so it was
never screened. The repeaters on the SRAM address nets cost their paths up to
70 ps of setup with coupling, more than the coupled repair could recover, so
none of these rules was kept. The screen stays open in the pending list, with
one net over the limit in the release build.
