#!/bin/bash
# usage: scripts/lane_timing.sh RESULTS COUPLED SPARES   (a lane's results folder, the folder of its
# coupled extraction with dss_lane.doubled.spef and dss_lane.uncoupled.spef, and its spare list)
set -u
cd "$(dirname "$0")/.."

results=$1
coupled=$2
spares=$3
output=${LANE_TIMING_DIR:-build/checks/lane_timing}
threads=${THREADS:-2}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

for file in "$results/6_final.v" "$results/6_final.spef" "$coupled/dss_lane.doubled.spef" \
  "$coupled/dss_lane.uncoupled.spef" "$spares"; do
  [ -s "$file" ] || { echo "FAIL $file is missing or empty"; exit 1; }
done

# readings: the flow's parasitics at both corners, every coupling doubled at the slow corner
# and none at the fast one
runs=(
  "plain slow $results/6_final.spef"
  "plain fast $results/6_final.spef"
  "doubled slow $coupled/dss_lane.doubled.spef"
  "uncoupled fast $coupled/dss_lane.uncoupled.spef"
)

start_run() {
  local reading=$1 corner=$2 spef=$3 mode=$4 kind folder
  case $corner in
    slow) kind=SS ;;
    fast) kind=FF ;;
  esac
  folder=$output/${reading}_${corner}_$mode
  mkdir -p "$folder"
  rm -f "$folder/flat_timing.txt" "$folder/figures.tsv"
  MODE=$mode CORNER=$corner VIEW=lane REPORT_DIR=$folder \
    TIMING_LIBS="$(ls "$kit"/asap7sc7p5t_*_*VT_"$kind"_nldm_2[12]*.lib* | tr '\n' ' ') $kit/fakeregfile_128x64.lib" \
    LANE_NETLIST=$results/6_final.v LANE_SPEF=$spef LANE_SDC=constraints/dss_lane.$mode.sdc LANE_SPARES=$spares \
    sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$folder/flat_timing.log" 2>&1
}

# four sessions at a time
for mode in func scan; do
  for run in "${runs[@]}"; do
    start_run $run $mode &
  done
  wait
done

# verdict
status=0
summary=$output/summary.tsv
echo -e "reading\tmode\tcorner\tsetup_wns_ps\tsetup_failing\thold_wns_ps\thold_failing" > "$summary"
for mode in func scan; do
  for run in "${runs[@]}"; do
    set -- $run
    folder=$output/${1}_${2}_$mode
    if [ ! -s "$folder/figures.tsv" ]; then
      grep -E '^Error' "$folder/flat_timing.log" | tail -3
      echo "FAIL lane timing $1 $2 $mode did not run ($folder/flat_timing.log)"
      status=1
      continue
    fi
    tail -1 "$folder/figures.tsv" | awk -F'\t' -v reading=$1 '{ print reading "\t" $1 "\t" $2 "\t" $4 "\t" $6 "\t" $7 "\t" $9 }' >> "$summary"
    grep -q 'no negative slack' "$folder/flat_timing.txt" || status=1
  done
done
column -t -s $'\t' "$summary"
[ $status = 0 ] && echo "PASS lane timing: no negative slack" || echo "FAIL lane timing: negative slack"
exit $status
