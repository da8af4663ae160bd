#!/bin/bash
# Figures of one level at each saved stage of the flow: cells and area by kind
# (scripts/cell_growth.tcl on the stage database) and the worst setup and hold
# slack (scripts/stage_timing.tcl, one session a corner). The floorplan is timed
# without wires and placement on estimated wires, both at the slow corner with
# ideal clocks; from the clock tree on, with the tree, at
# the slow and the fast corner; the global route stage on its routes, and the
# final stage on its extracted parasitics. Beside them stands the count of repair
# buffers on the scan_en tree, which must be 0 at every stage of a level whose
# flow plans that tree (the top).
#
#   scripts/stage_figures.sh LEVEL OUT_DIR
#
# BUILD (default build), THREADS (default 4) and ROUTER, the router's command,
# come from the environment (make stage-figures). Writes OUT_DIR/LEVEL.stages.tsv, and
# fails when any session fails or any figure is missing. A metal-only ECO gives its results
# folder as STAGE_RESULTS, its saved stages as STAGES, the start layout's synthesized netlist
# as STAGE_NETLIST and its lane views as STAGE_LANE_VIEWS, beside the spare check's own
# settings (scripts/check_spares.sh).
set -u
level=$1
out=$(realpath -m "$2")
build=${BUILD:-build}
threads=${THREADS:-4}
router=${ROUTER:?ROUTER names the router command}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
libs=$platform/lib/NLDM
results=$(realpath "${STAGE_RESULTS:-$build/$level/results/asap7/$level/base}")
growth_script=$(realpath scripts/cell_growth.tcl)
timing_script=$(realpath scripts/stage_timing.tcl)
netlist=$(realpath "${STAGE_NETLIST:-$build/$level/synth.v}")
mkdir -p "$out/$level"

cell_libs() {
  local corner=$1
  for vt in LVT RVT SLVT; do ls $libs/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*; done
}
case $level in
  dss) macros="fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64"; layers=M2-M7
       lane_views=$(realpath "${STAGE_LANE_VIEWS:-$build/dss_lane/abstract}"); planned_tree=1 ;;
  dss_lane) macros="fakeregfile_128x64"; lane_views=""; layers=M2-M6; planned_tree=0 ;;
  *) echo "FAIL unknown level $level"; exit 1 ;;
esac
corner_libs() {
  local corner=$1 name=$2
  echo $(cell_libs $corner) $(for m in $macros; do echo $libs/$m.lib; done) \
    ${lane_views:+$lane_views/dss_lane_$name.lib}
}

# stage database, constraints, wires
stages=${STAGES:-2_floorplan 3_place 4_cts 5_1_grt 6_final}
declare -A sdc=([2_floorplan]=2_floorplan.sdc [3_place]=3_place.sdc [4_cts]=4_cts.sdc [5_1_grt]=5_1_grt.sdc [6_final]=6_final.sdc)
declare -A wires=([2_floorplan]=none [3_place]=placement [4_cts]=placement [5_1_grt]=global_route [6_final]=$results/6_final.spef)
for stage in $stages; do
  [ -n "${sdc[$stage]:-}" ] || { echo "FAIL no stage $stage"; exit 1; }
done

pids=()
for stage in $stages; do
  db=$results/$stage.odb
  [ -r "$db" ] || { echo "FAIL $db is missing"; exit 1; }
  ( cd "$out/$level" && CELL_GROWTH_DATABASE=$db CELL_GROWTH_NETLIST=$netlist \
      CELL_GROWTH_TABLE=$out/$level/$stage.cells.txt \
      $router -no_init -threads $threads -exit $growth_script > $out/$level/$stage.cells.log 2>&1 ) &
  pids+=($!)
  corners="slow"
  case $stage in 2_floorplan|3_place) ;; *) corners="slow fast" ;; esac
  for corner in $corners; do
    case $corner in slow) c=SS ;; fast) c=FF ;; esac
    ( cd "$out/$level" && PLATFORM_DIR=$platform STAGE_DATABASE=$db STAGE_SDC=$results/${sdc[$stage]} \
        STAGE_LIBS="$(corner_libs $c $corner)" STAGE_WIRES=${wires[$stage]} STAGE_LAYERS=$layers \
        STAGE_RESULT=$out/$level/$stage.$corner.tsv \
        $router -no_init -threads $threads -exit $timing_script > $out/$level/$stage.$corner.log 2>&1 ) &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do wait $pid || status=1; done

# one row a stage; a figure that a session did not write fails the table
table=$out/$level.stages.tsv
printf 'stage\tcells\tarea_um2\trepair_cells\trepair_um2\thold_cells\thold_um2\tclock_cells\tsetup_slow_ps\thold_slow_ps\thold_fast_ps\tscan_en_repair\n' > $table
field() { awk -F'\t' -v k=$2 '{for (i = 1; i < NF; i += 2) if ($i == k) print $(i + 1)}' $1 2>/dev/null; }
# a kind's cells and area: the sum of its prefixes' rows
kind() { awk -v k="$2" 'index($0, k" ") == 1 && $0 !~ / all / && NF >= 4 {c += $(NF-1); a += $NF} END {printf "%d %.2f\n", c, a}' $1 2>/dev/null; }
for stage in $stages; do
  cells=$out/$level/$stage.cells.txt
  final=$(awk '$1 == "final" {print $2, $3}' $cells 2>/dev/null)
  repair=$(kind $cells "setup and design repair")
  hold=$(kind $cells "hold")
  clock=$(kind $cells "clock tree" | cut -d' ' -f1)
  setup=$(field $out/$level/$stage.slow.tsv setup_ps)
  scan_repair=$(field $out/$level/$stage.slow.tsv scan_en_repair)
  hold_slow=$(field $out/$level/$stage.slow.tsv hold_ps)
  hold_fast=-
  case $stage in
    2_floorplan|3_place) hold_slow=- ;;
    *) hold_fast=$(field $out/$level/$stage.fast.tsv hold_ps) ;;
  esac
  row="$stage ${final:-} ${repair:-0 0} ${hold:-0 0} ${clock:-0} ${setup:-} ${hold_slow:-} ${hold_fast:-} ${scan_repair:-}"
  set -- $row
  if [ $# -ne 12 ] || [ -z "$final" ] || [ -z "$setup" ] || [ -z "$hold_fast" ] || [ -z "$hold_slow" ] || [ -z "$scan_repair" ]; then
    echo "FAIL $level $stage: a figure is missing ($row)"; status=1
  elif [ $planned_tree -eq 1 ] && [ "$scan_repair" != 0 ]; then
    echo "FAIL $level $stage: $scan_repair repair buffers on the scan_en tree"; status=1
  fi
  echo "$row" | tr ' ' '\t' >> $table
done
column -t $table

# spare cells by kind at each saved stage
scripts/check_spares.sh $level "$out" || status=1
[ $status -eq 0 ] && echo "PASS $level figures by stage in $table" || echo "FAIL $level figures by stage"
exit $status
