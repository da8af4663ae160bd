#!/bin/bash
# usage: ENDPOINTS='pin ...' THROUGH_NETS='net ...' scripts/endpoint_readings.sh   (after make coupled-timing on the same layout)
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
coupled=${COUPLED_TIMING_DIR:-$build/checks/coupled_timing}
output=${READINGS_DIR:-$coupled/endpoints}
threads=${THREADS:-2}
jobs=${JOBS:-2}
modes=${MODES:-func scan}
views=${VIEWS:-flat abstract lane}
readings=${READINGS:-doubled uncoupled}
near=${NEAR_PS:-3}
liberty=$build/timing_scripts/liberty
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL $*"
  exit 1
}

# The sessions read the inputs that timing with coupling copied for its own readings, so that
# both see the same netlists, parasitics, lane views and constraints.
for reading in $readings; do
  for file in top.v top.spef lane.v lane.spef top_spares.tsv lane_spares.tsv; do
    [ -s "$coupled/$reading/inputs/$file" ] || fail "$coupled/$reading/inputs/$file is missing; run make coupled-timing first"
  done
done
[ -s "$coupled/parasitics/dss.spef" ] || fail "$coupled/parasitics/dss.spef is missing"
ls "$liberty"/asap7sc7p5t_*_SS_nldm_*.lib > /dev/null 2>&1 || fail "no Liberty copies in $liberty; run make flat-timing once"

# one session for each reading, mode and view
runs=()
for mode in $modes; do
  for reading in $readings; do
    corner=slow
    [ "$reading" = uncoupled ] && corner=fast
    for view in $views; do
      runs+=("$reading $corner $mode $view")
    done
  done
done

start_run() {
  local reading=$1 corner=$2 mode=$3 view=$4 kind libs
  local inputs=$coupled/$reading/inputs folder=$output/${reading}_${mode}_$view
  case $corner in
    slow) kind=SS ;;
    fast) kind=FF ;;
  esac
  libs=$(ls "$liberty"/asap7sc7p5t_*_"$kind"_nldm_*.lib | tr '\n' ' ')
  for sram in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
    libs="$libs $kit/$sram.lib"
  done
  mkdir -p "$folder"
  rm -f "$folder/endpoints.tsv"
  MODE=$mode CORNER=$corner VIEW=$view REPORT_DIR=$folder TIMING_LIBS=$libs ENDPOINTS="${ENDPOINTS:-}" THROUGH_NETS="${THROUGH_NETS:-}" NEAR_PS=50 \
    TOP_NETLIST=$inputs/top.v TOP_SPEF=$inputs/top.spef LANE_NETLIST=$inputs/lane.v LANE_SPEF=$inputs/lane.spef \
    LANE_LIBERTY=$inputs/dss_lane_$corner.lib TOP_SDC=$inputs/dss.$mode.sdc LANE_SDC=$inputs/dss_lane.$mode.sdc \
    TOP_SPARES=$inputs/top_spares.tsv LANE_SPARES=$inputs/lane_spares.tsv \
    sta -no_init -no_splash -threads "$threads" -exit scripts/endpoint_readings.tcl \
    > "$folder/endpoint_readings.log" 2>&1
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

status=0
for run in "${runs[@]}"; do
  set -- $run
  folder=$output/${1}_${3}_$4
  if [ ! -s "$folder/endpoints.tsv" ]; then
    grep -E '^Error' "$folder/endpoint_readings.log" | tail -3
    echo "endpoint readings $run: did not run ($folder/endpoint_readings.log)"
    status=1
  fi
done
[ $status = 0 ] || exit 1

python3 scripts/endpoint_readings.py "$output" "$coupled/parasitics/dss.spef" "$near" | tee "$output/readings.txt"
exit "${PIPESTATUS[0]}"
