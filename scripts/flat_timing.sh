#!/bin/bash
# usage: scripts/flat_timing.sh   (MODES, CORNERS and VIEWS narrow the runs; VIEWS=lane times the lane alone)
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
output=${FLAT_TIMING_DIR:-$build/timing_scripts/flat_timing}
threads=${THREADS:-4}
jobs=${JOBS:-2}
modes=${MODES:-func scan}
corners=${CORNERS:-slow fast}
views=${VIEWS:-flat abstract}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
top=$build/dss/results/asap7/dss/base
lane=$build/dss_lane/results/asap7/dss_lane/base
abstract=${LANE_VIEWS:-$build/dss_lane/abstract}
liberty=$build/timing_scripts/liberty
constraints=${CONSTRAINTS_DIR:-constraints}

# liberty
# The timer is given plain copies, written under a temporary name so that runs side by side
# never read half a file.
mkdir -p "$liberty"
for vt in LVT RVT SLVT; do
  for file in "$kit"/asap7sc7p5t_*_"$vt"_SS_nldm_2[12]*.lib* "$kit"/asap7sc7p5t_*_"$vt"_FF_nldm_2[12]*.lib*; do
    name=$(basename "$file" .gz)
    [ -s "$liberty/$name" ] && continue
    case $file in
      *.gz) gunzip -c "$file" > "$liberty/$name.$$" ;;
      *) cp "$file" "$liberty/$name.$$" ;;
    esac && mv "$liberty/$name.$$" "$liberty/$name" || exit 1
  done
done

# inputs
# Every session reads one copy of the views and constraints, taken before the first starts, so
# that a layout or an edit that lands meanwhile cannot reach only some of them.
inputs=$output/inputs
mkdir -p "$inputs"
cp -p "${TOP_NETLIST:-$top/6_final.v}" "$inputs/top.v" &&
  cp -p "${TOP_SPEF:-$top/6_final.spef}" "$inputs/top.spef" &&
  cp -p "${LANE_NETLIST:-$lane/6_final.v}" "$inputs/lane.v" &&
  cp -p "${LANE_SPEF:-$lane/6_final.spef}" "$inputs/lane.spef" &&
  cp -p "${TOP_SPARES:-$build/dss/reports/asap7/dss/base/spares.tsv}" "$inputs/top_spares.tsv" &&
  cp -p "${LANE_SPARES:-$build/dss_lane/reports/asap7/dss_lane/base/spares.tsv}" "$inputs/lane_spares.tsv" || exit 1
# LANE_VIEW_SUFFIX picks the lane's views of another reading of its parasitics, such as
# dss_lane_slow_doubled.lib; they are copied under the corner's plain name
for corner in $corners; do
  cp -p "$abstract/dss_lane_$corner${LANE_VIEW_SUFFIX:-}.lib" "$inputs/dss_lane_$corner.lib" || exit 1
done
for mode in $modes; do
  cp -p "$constraints/dss.$mode.sdc" "$constraints/dss_lane.$mode.sdc" "$inputs/" || exit 1
done
for view in "${TOP_NETLIST:-$top/6_final.v}" "${TOP_SPEF:-$top/6_final.spef}" \
  "${LANE_NETLIST:-$lane/6_final.v}" "${LANE_SPEF:-$lane/6_final.spef}"; do
  echo "$view $(date -r "$view" '+%Y-%m-%d %H:%M')"
done > "$inputs/sources.txt"

# one session for each mode, corner and view
runs=()
for mode in $modes; do
  for corner in $corners; do
    for view in $views; do
      runs+=("$mode $corner $view")
    done
  done
done

start_run() {
  local mode=$1 corner=$2 view=$3 kind
  case $corner in
    slow) kind=SS ;;
    fast) kind=FF ;;
    *) echo "flat timing: unknown corner $corner"; return 1 ;;
  esac
  local libs folder=$output/${mode}_${corner}_$view
  libs=$(ls "$liberty"/asap7sc7p5t_*_"$kind"_nldm_*.lib | tr '\n' ' ')
  for sram in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
    libs="$libs $kit/$sram.lib"
  done
  mkdir -p "$folder"
  rm -f "$folder/flat_timing.txt" "$folder/figures.tsv"
  MODE=$mode CORNER=$corner VIEW=$view REPORT_DIR=$folder TIMING_LIBS=$libs \
    TOP_NETLIST=$inputs/top.v TOP_SPEF=$inputs/top.spef LANE_NETLIST=$inputs/lane.v LANE_SPEF=$inputs/lane.spef \
    LANE_LIBERTY=$inputs/dss_lane_$corner.lib TOP_SDC=$inputs/dss.$mode.sdc LANE_SDC=$inputs/dss_lane.$mode.sdc \
    TOP_SPARES=$inputs/top_spares.tsv LANE_SPARES=$inputs/lane_spares.tsv \
    sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$folder/flat_timing.log" 2>&1
}

running=0
for run in "${runs[@]}"; do
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  start_run $run &
  running=$((running + 1))
done
wait

# verdict
# The abstract view is timed only for comparison, but it must run. The flat view decides.
status=0
summary=$output/summary.tsv
echo -e "mode\tcorner\tview\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing" > "$summary"
for run in "${runs[@]}"; do
  set -- $run
  folder=$output/${1}_${2}_$3
  if [ ! -s "$folder/figures.tsv" ] || [ ! -s "$folder/flat_timing.txt" ]; then
    grep -E '^Error' "$folder/flat_timing.log" | tail -3
    echo "flat timing $run: did not run ($folder/flat_timing.log)"
    status=1
    continue
  fi
  tail -1 "$folder/figures.tsv" >> "$summary"
  verdict=$(tail -1 "$folder/flat_timing.txt")
  echo "flat timing $run: ${verdict#flat timing: }"
  if [ "$3" = flat ] && [ "$verdict" != "flat timing: no negative slack" ]; then
    status=1
  fi
done
column -t -s $'\t' "$summary"
exit $status
