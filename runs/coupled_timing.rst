Timing with coupling
====================

The flow's parasitics keep only the couplings above the extraction's threshold
and fold the rest into ground, and the timer then counts every coupling once
as a capacitance to ground. In release 1.2's lane the flow's SPEF holds
3,605 fF of its 13,547 fF of wire as coupling (26.6%), and at its top 23,419 of
66,634 fF (35.1%). The routed databases were therefore extracted again with
the same rules and every coupling listed by its pair of nets, which gives
10,796 fF (79.7%) in the lane and 50,505 fF (75.8%) at the top. Each level was
then timed twice more: setup at the slow corner with each coupling counted
twice to ground, as for a neighbour that switches the other way, and hold at
the fast corner with no coupling at all.

What was run
------------

``make coupled-timing`` extracts the final database of each level with the
router (``tools/coupled_extraction.tcl``), writes from each extraction a copy
with the couplings doubled and one without them (``scripts/coupled_spef.py``),
checks the wire capacitance (``scripts/coupled_capacitance.tcl``) and times
every reading with the flat timing script, on four threads:

.. code-block:: sh

   make coupled-timing THREADS=4 COUPLED_TIMING_DIR=build/checks/coupled_r12 \
     COUPLED_LANE=$R12/build/dss_lane/results/asap7/dss_lane/base \
     COUPLED_TOP=$R12/build/eco/results/asap7/dss/base \
     COUPLED_LANE_VIEWS=$R12/build/dss_lane/abstract
   make coupled-timing THREADS=4

``$R12`` is a checkout of release 1.2's commit (0ed8e89) with its build. The first run reads release 1.2: the lane of release 1.1, which release 1.2
keeps, and the routed top of the 1.2 ECO with its own final SPEF. The second
reads the first base of release 2.0 as built from the current sources
(``build/``). The 2.0 lane is byte for byte the lane of
release 1.2 (the same final DEF, netlist and SPEF), so its figures are the
same in both runs.

OpenSTA 3.1.0's ``read_spef -coupling_reduction_factor`` acts only at 0. With
0.5 and 2 the lane read the same 13,546.8 fF of wire as with 1, so the scaled
copies are written by the script: each coupling becomes a capacitance to
ground on its own net's node, times 2 or times 0. Each coupling is listed
under both of its nets, so both nets receive it.

Timing uses the flat timing script (Flat timing) with three views: the
lane alone with its own constraints, the top with the lanes' Liberty
abstracts, and the top flat with the four lane netlists and their parasitics.
Each view is timed in ``func`` and ``scan`` with the constraints of that mode,
which carry the 5% OCV derates, and at the slow corner (SS) for setup and the
fast corner (FF) for hold. The same sessions on the flow's own SPEF give the
comparison.

Wire capacitance
----------------

The timer reads the flow's SPEF and then the coupled extraction, each with
its couplings counted once to ground, and compares the wire capacitance of
every net. Both come from the same database and rules file, and the
extraction only lists its couplings differently, so each net may differ only
by the rounding of the files' six significant digits. The check fails when the
design totals differ by more than 0.01%, or when a net has wire in the
extraction only. The bound is ten times the rounding and still catches the
10 fF that one net flagged by the coupling screen would lose (0.015% of the
top's wire, 0.074% of the lane's). The same session checks the doubled and
the uncoupled copies net by net against the extraction.

.. list-table::
   :header-rows: 1

   * - Layout
     - Wire (fF)
     - Coupling, flow SPEF (fF)
     - Coupling, extraction (fF)
     - Totals differ
     - Net ratios, extraction over flow
   * - lane, 1.2 and 2.0
     - 13,546.8
     - 3,605.1
     - 10,796.2
     - 0.0000%
     - 0.99998 to 1.00001
   * - top, 1.2 (ECO)
     - 66,633.5
     - 23,418.5
     - 50,505.1
     - 0.0000%
     - 0.99998 to 1.00002
   * - top, 2.0 base
     - 65,303.2
     - 22,403.6
     - 49,335.6
     - 0.0000%
     - 0.99999 to 1.00001

The extreme ratios all belong to nets of about 0.02 fF.

Release 1.2
-----------

Slack in ps. The coupled column is setup with doubled coupling at the slow
corner and hold without coupling at the fast corner, and the plain column the
same check on the flow's SPEF. Failing endpoints are those of the coupled
reading.

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Check
     - Coupled
     - Plain
     - Change
     - Failing
   * - lane
     - func
     - setup
     - -23.2
     - +16.3
     - -39.5
     - 8
   * - lane
     - func
     - hold
     - -9.8
     - +2.0
     - -11.8
     - 8
   * - lane
     - scan
     - setup
     - +4,546.6
     - +4,558.1
     - -11.5
     - 0
   * - lane
     - scan
     - hold
     - -9.8
     - +2.0
     - -11.8
     - 8
   * - top
     - func
     - setup
     - -103.9
     - +81.1
     - -185.0
     - 40
   * - top
     - func
     - hold
     - -7.8
     - +6.4
     - -14.2
     - 48
   * - top
     - scan
     - setup
     - +4,392.9
     - +4,423.8
     - -30.9
     - 0
   * - top
     - scan
     - hold
     - -7.8
     - +6.4
     - -14.2
     - 48
   * - flat
     - func
     - setup
     - -103.9
     - +63.9
     - -167.8
     - 74
   * - flat
     - func
     - hold
     - -7.8
     - +6.4
     - -14.2
     - 46
   * - flat
     - scan
     - setup
     - +4,392.9
     - +4,423.8
     - -30.9
     - 0
   * - flat
     - scan
     - hold
     - -7.8
     - +6.4
     - -14.2
     - 46

Release 1.2 misses in both modes at both levels::

  setup: worst slack -103.9 ps, total negative slack -1306.1 ps, violating endpoints 40
    -103.9 ps  u_tile_buffer.tile_data_sampled[69]$_DFF_P_/QN (clk_core) to u_tile_buffer.u_ram0.u_macro/wd_in[69] (clk_core)
    -95.8 ps  u_tile_buffer.tile_data_sampled[69]$_DFF_P_/QN (clk_core) to u_tile_buffer.u_ram2.u_macro/wd_in[69] (clk_core)
    -65.5 ps  u_tile_buffer.tile_data_sampled[186]$_DFF_P_/QN (clk_core) to u_tile_buffer.u_ram0.u_macro/wd_in[58] (clk_core)

Top setup. The misses end on the tile SRAMs' write data, the nets that the
coupling screen flagged into ``u_ram0`` (Coupling record). On the worst path
two ``INVx1`` repeaters and a ``BUFx2`` drive the long write data net and take
202, 145 and 145 ps at the slow corner with the coupling doubled. The fix is
to size those drivers for their coupled load (``INVx4`` or larger, or one
``BUFx4`` in place of the inverter pair) and to give the flagged write data and
address nets into the tile SRAMs a repeater near half their length, as the
plan already asks of the flagged nets. The flat view adds the lane misses to
the top's and finds no other path.

Lane setup. Eight endpoints fail, all ``u_interpolator.scale_factor`` bits
fed by ``u_interpolator.window[35]`` and ``window[23]``. The window bit fans
out through ``rebuffer1095`` (``BUFx2``), ``rebuffer765`` (``INVx3``) and
``rebuffer1351`` (``BUFx3``), whose loads grow from 17.5, 21.6 and 17.8 fF to
25.9, 29.7 and 25.0 fF once coupling is doubled, and the path arrives 164 ps
later at the adder chain. The fix is to upsize these three drivers (a
``BUFx6f`` for the ``BUFx2``) or split the window bit's 23 loads into two
trees, and to set the lane's setup repair margin from the coupled reading.

Hold. Without coupling, hold falls by 12 to 14 ps, which is more than the
flow's 8 ps hold margin leaves. In the lane the misses are the ``clk_half``
input ports into their first registers (``cov_skip`` to ``u_input.in_skip``
at -9.8 ps, ``cov_data[114]`` and ``[115]`` into ``u_input.in_coverage``), at
the top the tile SRAMs' write data from ``tile_data_sampled`` through one
``OAI22x1`` (-7.8 ps into ``u_ram1``). The fix is hold buffers on these two
groups of paths for 15 ps more margin, since both are short paths into an
input register or an SRAM pin where the only delay is wire.

Release 2.0 base
----------------

The lane is the one of release 1.2, with the same figures. The new top misses
in the same places, with fewer setup endpoints (19 against 40 at the top alone)
and a slightly worse hold::

  setup: worst slack -98.7 ps, total negative slack -835.5 ps, violating endpoints 19
    -98.7 ps  u_tile_buffer.tile_data_sampled[213]$_DFF_P_/QN (clk_core) to u_tile_buffer.u_ram0.u_macro/wd_in[85] (clk_core)
    -93.5 ps  u_tile_buffer.tile_data_sampled[208]$_DFF_P_/QN (clk_core) to u_tile_buffer.u_ram0.u_macro/wd_in[80] (clk_core)
  hold: worst slack -9.3 ps, total negative slack -143.6 ps, violating endpoints 44
    -9.3 ps  u_tile_buffer.tile_data_sampled[131]$_DFF_P_/QN (clk_core) to u_tile_buffer.u_ram0.u_macro/wd_in[3] (clk_core)

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Check
     - Coupled
     - Plain
     - Change
     - Failing
   * - lane
     - func
     - setup
     - -23.2
     - +16.3
     - -39.5
     - 8
   * - lane
     - func
     - hold
     - -9.8
     - +2.0
     - -11.8
     - 8
   * - lane
     - scan
     - setup
     - +4,546.6
     - +4,558.1
     - -11.5
     - 0
   * - lane
     - scan
     - hold
     - -9.8
     - +2.0
     - -11.8
     - 8
   * - top
     - func
     - setup
     - -98.7
     - +88.4
     - -187.1
     - 19
   * - top
     - func
     - hold
     - -9.3
     - +8.6
     - -17.9
     - 44
   * - top
     - scan
     - setup
     - +4,393.4
     - +4,406.9
     - -13.5
     - 0
   * - top
     - scan
     - hold
     - -9.3
     - +8.6
     - -17.9
     - 44
   * - flat
     - func
     - setup
     - -98.7
     - +63.9
     - -162.6
     - 52
   * - flat
     - func
     - hold
     - -9.3
     - +8.6
     - -17.9
     - 43
   * - flat
     - scan
     - setup
     - +4,393.4
     - +4,406.9
     - -13.5
     - 0
   * - flat
     - scan
     - hold
     - -9.3
     - +8.6
     - -17.9
     - 43

The worst setup path again drives ``u_ram0``'s write data through two
``INVx1`` repeaters (``rebuffer11430`` and ``rebuffer11431``, 158 and 181 ps)
and an ``OAI22x1`` (137 ps), so the same fixes apply: drivers sized for the
coupled load and a repeater near half the length of the flagged nets into the
tile SRAMs, and 15 ps more hold margin on the tile SRAMs' write data and on
the lane's ``clk_half`` input registers. The base is not final. It has no
spare cells and none of the coupling treatment of the plan yet, so these
figures are the starting point for that work.

Release 2.0 repair
------------------

The flow now repairs the routed database of each level against its own
coupled extraction before the final stage (``flow/coupled_repair.tcl``, the
``coupled`` stage of the Makefile). The stage extracts the database after the
route eco with every coupling kept, writes the doubled and uncoupled copies,
and reads them in a router session for the slow and the fast corner, with the
level's functional constraints. It removes the fillers, repairs setup and then
hold, legalizes the new and resized cells with every other cell locked,
removes the wires of each net whose pins changed, routes again incrementally
and in detail, and fills again. The stage fails on a router violation, an
unrouted net, or a dont_touch net (spare ties) whose wires changed.

The repair times the coupled parasitics directly, so its margins do not carry
the measured gaps between plain and coupled timing (up to 187 ps of setup and
18 ps of hold). Setup keeps 10 ps for the reroute, which moved the repaired
lane's slack by 5 ps. Hold keeps 8 ps in the lane, for flat timing that reads
hold inside a lane 4 to 6 ps worse than the lane alone, and 3 ps at the top,
whose own paths read the same flat and on the abstracts.

The first 2.0 base (spares, feed repeaters and the sized ``scan_en`` tree)
missed as follows before the stage::

  lane setup: worst slack -32.0 ps, violating endpoints 10
    u_interpolator.window[24]$_DFF_P_/QN (clk_half) to u_interpolator.scale_factor[95]$_DFF_P_/D (clk_half)
  lane hold: worst slack -8.1 ps, violating endpoints 6
    cov_skip (clk_half) to u_input.in_skip$_SDFF_PP0_/D (clk_half)
  top setup: worst slack -67.4 ps, violating endpoints 22
    u_tile_buffer.tile_data_sampled[98]$_DFF_P_/QN (clk_core) to u_tile_buffer.u_ram2.u_macro/wd_in[98] (clk_core)
  top hold: worst slack -14.3 ps, violating endpoints 101
    u_tile_buffer.tile_data_sampled[202]$_DFF_P_/QN (clk_core) to u_tile_buffer.u_ram2.u_macro/wd_in[74] (clk_core)

The worst top path drives the write data through two ``INVx1`` cells of the
placement repair (172 and 114 ps), an ``OAI22x1`` (141 ps) and a feed repeater
(``BUFx2``, 131 ps). A stronger ``REPEATER_CELL`` would shorten only the last
of the four stages and place the whole top again, and a larger
``HOLD_SLACK_MARGIN`` would pad every hold path of the level, while the misses
lie on a few dozen endpoints. The repair stage alone was therefore chosen.

In the lane the stage resized 13 cells for setup (2 larger, 11 to a faster
threshold voltage) and added 272 hold buffers with 92 cells resized, on the
``clk_half`` input registers and the slot store. The top, placed again on the
repaired lane's abstract, read -11.3 ps of setup and -9.6 ps of hold in the
stage before repair. It resized 18 cells for setup and added 501 hold buffers
on the tile SRAMs' write data, with 31 cells resized. Both routes ended with
no violation, and the wires of every dont_touch net (4 in the lane, 50 at the
top) are unchanged.

Slack in ps, setup at the slow corner with couplings doubled and hold at the fast corner
without coupling, first base against the repaired build (``make coupled-timing``). The
plain column is the repaired build on the flow's own SPEF. The first base was timed
with the same scripts on its lane and its top with the lanes' abstracts, not flat.

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Check
     - First base
     - Failing before
     - Repaired
     - Failing after
     - Plain, repaired
   * - lane
     - func
     - setup
     - -32.0
     - 10
     - +10.0
     - 0
     - +25.7
   * - lane
     - func
     - hold
     - -8.1
     - 6
     - +2.0
     - 0
     - +2.4
   * - lane
     - scan
     - setup
     - +4,510.4
     - 0
     - +4,510.1
     - 0
     - +4,534.4
   * - lane
     - scan
     - hold
     - -8.1
     - 6
     - +0.5
     - 0
     - +2.4
   * - top
     - func
     - setup
     - -67.4
     - 22
     - -6.3
     - 4
     - +72.5
   * - top
     - func
     - hold
     - -14.3
     - 101
     - +1.9
     - 0
     - +10.3
   * - top
     - scan
     - setup
     - +4,333.8
     - 0
     - +4,355.0
     - 0
     - +4,384.8
   * - top
     - scan
     - hold
     - -14.3
     - 101
     - +1.9
     - 0
     - +10.3
   * - flat
     - func
     - setup
     - not timed
     - 
     - -6.3
     - 4
     - +64.2
   * - flat
     - func
     - hold
     - not timed
     - 
     - +1.9
     - 0
     - +10.3
   * - flat
     - scan
     - setup
     - not timed
     - 
     - +4,355.0
     - 0
     - +4,384.8
   * - flat
     - scan
     - hold
     - not timed
     - 
     - +1.9
     - 0
     - +10.3

Standard cells, without fillers and macros:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Area before (um2)
     - Cells after
     - Area after (um2)
   * - lane
     - 17,277
     - 2,293.0
     - 17,549
     - 2,315.6
   * - top
     - 46,911
     - 5,653.5
     - 46,825
     - 5,658.3

One round leaves the top 6.3 ps short of setup with the couplings doubled, on
four endpoints of the tile SRAMs (``beat_count[0]`` into ``u_ram3``'s
``addr_in[0]``, and ``tile_data_sampled[212]`` into ``wd_in[84]`` of ``u_ram0``
and ``u_ram2``), where the stage itself had read +12.1 ps before its reroute.
The same script run once more on the repaired top database, outside the make
flow, read -6.3 ps before and +13.4 ps after its setup repair, resized 27
cells and added 320 (mostly hold buffers), and the result timed at +15.2 ps of
setup and +2.1 ps of hold on the abstracts in ``func`` mode. The stage does
one round only, so the top still misses in this build.

Plain timing at the final stage stays met: the lane at +26.6 ps setup (slow)
and +3.9 ps hold (fast), the top at +72.5 ps setup and +4.8 ps hold.

At the workload (sign-off's ``power`` check, typical corner) the repaired top
draws 52.37 mW, of which 41.31 mW in the SRAMs and 11.06 mW in its own cells,
and each repaired lane 15.24 mW, so the block draws about 113.3 mW against the
plan's aim of 113.4 mW. At the mean power of each level's hold buffers, the
stage's own buffers take about 0.09 mW at the top and 0.04 mW in each lane. The
first base's power was not measured, so the change is this estimate only.

Checks of the scripts
---------------------

``make coupled-timing`` fails on both layouts above, on the negative slack
that the table lists. ``tests/cases/coupled_timing_faults.sh`` (``make
coupled-timing-faults``) copies parts of a finished run with one fault each,
and every copy was caught (run on release 1.2's folder):

- couplings of the first nets of the lane's extraction dropped, 10 fF in all:
  ``totals differ by -0.0739%, bound 0.01%`` and the capacitance check fails
- the lane's extraction cut off inside a net: the script stops with ``ends
  inside the net *100``
- one run's ``figures.tsv`` deleted: the table stops because the file is
  missing
- a worst path line garbled: the table stops on the line it cannot parse
- the lane's ``clk_half`` made 100 ps shorter and timed again on the flow's
  SPEF: the table fails with ``lane func slow setup plain -720.9 ps``

``tests/cases/coupled_repair_faults.sh`` (``make coupled-repair-faults``) runs
the lane's coupled repair on its database with the wires of one spare tie net
removed. The stage's route wires it anew, and the stage fails with
``coupled repair: 0 router violations, 1 dont_touch nets rerouted``.

The flat timing script's path file (``paths.txt``) had been empty in every
session, because its report ran in a scope that did not know the path. It now
holds the worst paths.

Not checked
-----------

- Hold at the slow corner without coupling, and setup at the fast corner with
  doubled coupling, were not timed.
- Couplings between the top's wires and the lane's own wires are in neither
  extraction, because each level is extracted alone and the top sees the lane
  as an abstract.
- Doubling every coupling is a bound for opposite switching on every net at
  once. No timing windows and no noise or glitch analysis were run. The
  clock nets are doubled too, on the launch and capture sides alike.
- The ``scan`` setup figures rest on the 10 ns shift clock and are far from
  any limit, so they show only the size of the effect.

Working build with every cure
-----------------------------

``make coupled-timing`` on the working checkout's build of commit 3e3151c
(spares, held and shielded nets, feed repeaters, the sized ``scan_en`` tree and
two rounds of the coupled repair at both levels) met every view but one. Slack
in ps, with coupling against the flow's own SPEF:

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Check
     - With coupling
     - Plain
   * - lane
     - func
     - setup, slow
     - +9.9
     - +25.9
   * - lane
     - func and scan
     - hold, fast
     - +1.9 and +0.7
     - +2.4
   * - top on the lanes' views
     - func
     - setup, slow
     - +15.3
     - +73.1
   * - top on the lanes' views
     - func and scan
     - hold, fast
     - +2.4
     - +11.9
   * - flat
     - func
     - setup, slow
     - -2.8, one endpoint
     - +69.4
   * - flat
     - func and scan
     - hold, fast
     - +2.4
     - +11.0

Scan-mode setup passes by more than 4.3 ns in every view. The one miss is
flat only: ``u_lane3/u_shot_sequencer.shot_ready`` into the top's
``u_strobe_fanout.lane_ready_sampled[3]``, a path that crosses the lane's
boundary, so neither level's repair stage sees its coupled delay as a whole.
The top's repair times the lane through its Liberty view, which is written
from the lane's plain parasitics. It stays open, with the lane's view written
from the doubled extraction, or a setup margin on the lanes' output paths at
the top, as the fixes to weigh.

Release 2.0 build
-----------------

Release 2.0's build (commit d498e8f) adds four changes to the one above: the
top's coupled repair reads the lane's views written from the lane's own
coupled extraction (doubled at the slow corner, none at the fast one), the
coupled repair's reroute holds the ``dont_touch`` nets as special wires, the
lane's hold repair may use the ``HB`` delay cells, and the coupled repair may
resize the feed repeaters, with buffer removal off. ``make coupled-timing
THREADS=6`` on that build, run in a second checkout whose ``6_final.odb``
files equal the working checkout's byte for byte, fails on two figures. Slack
in ps:

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Check
     - With coupling
     - Plain
   * - lane
     - func
     - setup, slow
     - +8.7
     - +25.6
   * - lane
     - func and scan
     - hold, fast
     - +2.9 and -1.0, one endpoint
     - +3.2 and +2.6
   * - top on the lanes' views
     - func
     - setup, slow
     - +5.3
     - +70.7
   * - top on the lanes' views
     - func and scan
     - hold, fast
     - +0.9
     - +11.8
   * - flat
     - func
     - setup, slow
     - -2.6, two endpoints
     - +53.4
   * - flat
     - func and scan
     - hold, fast
     - +2.4
     - +11.8

Scan-mode setup passes by more than 4.3 ns in every view. The two misses are
these:

.. code-block:: text

   lane   scan  fast    hold   -1.0   2.6   -3.6   1   scan_in[2] (clk_core) to u_permuter.row[16]$_DFFE_PP_/SI (clk_half)
   flat   func  slow    setup  -2.6   53.4  -56.0  2   tile_data[112] (clk_core) to u_tile_buffer.tile_data_sampled[112]$_DFF_P_/D (clk_core)

The lane's miss is its ``scan_in[2]`` pin into its chain's head, a path that
exists only in scan mode, which no repair reads, since the repairs time the
function mode. The flat miss is a ``tile_data`` input, described below, which
the top's repair met on the lanes' views (+5.3 ps) but which reads 7.9 ps
worse flat. The path lies in the top alone, so the difference comes from how
the two readings see the lanes' load on the top's nets and clock tree; it was
not traced further.

Earlier builds of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build of commit 5a503d4, without the resizable repeaters and before the
power grid's channel straps, read:

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Check
     - With coupling
     - Plain
   * - lane
     - func and scan
     - hold, fast
     - +2.9 and -1.0
     - +3.2 and +2.6
   * - top on the lanes' views
     - func
     - setup, slow
     - -29.4, 8 endpoints
     - +54.9
   * - top on the lanes' views
     - func and scan
     - hold, fast
     - -8.4, 2 endpoints
     - +9.7
   * - flat
     - func
     - setup, slow
     - -46.8, 15 endpoints
     - +35.6

The path out of ``u_lane3`` that failed in the build of commit 3e3151c now
met flat timing. Every top failure was a ``tile_data`` input into
``u_tile_buffer.tile_data_sampled``, for setup and hold alike:

.. code-block:: text

   330.00  762.23 ^ input external delay
    60.20  822.43 ^ tile_data[112] (in)
   126.31  948.74 ^ input808/Y (BUFx2_ASAP7_75t_R)
    99.30 1048.04 ^ hold14280/Y (BUFx2_ASAP7_75t_R)
    54.88 1102.91 ^ hold14281/Y (BUFx4_ASAP7_75t_R)
           -29.40   slack (VIOLATED)

The ``tile_data`` pins lie over the tile SRAMs ``u_ram2`` and ``u_ram1``,
which reach to within 0.1 um of the core's north edge, so the input buffers
stand in the channels beside them. ``input808`` sat 15 um west of its pin and
drove 54 um east across ``u_ram2`` and ``u_ram1`` to the hold buffers at the
sampling register, beside the rest of the bus. The port net and that wire
carried 15.6 and 22.9 fF with coupling doubled, against 9.2 and 13.4 fF in the
flow's parasitics, and the path's arrival moved by about 100 ps between the
two readings. The ports' budgets leave a narrower window than that once hold
buffers are in, so the coupled repair met setup (+5.9 ps) only to lose it to
hold (-12.1 ps left), and the second round's reroute then took setup to
-29.4 ps.

The build of commit 487fcc0 added the power grid's channel straps (Layers
and power grid, in the plan), which moved the top's placement, and read
-179.3 ps of setup on the lanes' views and flat, on 33 endpoints of the reset
pipe's paths from ``u_reset_pipe.rst_lanes`` to the lanes' reset registers
through six ``dont_touch`` ``BUFx2`` feed repeaters (71 to 142 ps each with
couplings doubled), which no repair could resize. Top hold was met
(+2.6 ps). Letting the coupled repair resize the repeaters, with buffer
removal off, gave the release build above.

Further attempt
~~~~~~~~~~~~~~~

A build in a second checkout of commit 5a503d4 added, for the top, twice the
spacing on M4 to M7 for the 1,493 nets from the 256 ``tile_data`` ports through
their input and hold buffers to the sampling registers, a repeater half way to
the driver for SRAM inputs on nets that span more than 40 um, and a third
coupled round for the lane that repaired hold alone in scan mode. The lane's
scan round took its worst scan hold from +1.0 to +13.2 ps with 11 cells. The
top's first coupled round then read -129.7 ps of setup on the tile SRAMs'
``ce_in`` and address pins, whose nets had gained repeaters and lost tracks to
the spaced bus, ended at -35.7 ps, and its reroute left four router violations,
at which the stage stops. None of it was kept. Timing with coupling stays in
the pending list with the release build's figures above.
