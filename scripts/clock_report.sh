#!/bin/sh
# usage: scripts/clock_report.sh [CORNER ...]   (slow, fast; both by default)
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
output=${CLOCK_REPORT_DIR:-$build/timing_scripts/clock_report}
threads=${THREADS:-4}
corners=${*:-slow fast}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
top=$build/dss/results/asap7/dss/base
lane=$build/dss_lane/results/asap7/dss_lane/base
liberty=$build/timing_scripts/liberty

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
  cp -p constraints/dss.func.sdc constraints/dss_lane.func.sdc "$inputs/" &&
  cp -p "${TOP_SPARES:-$build/dss/reports/asap7/dss/base/spares.tsv}" "$inputs/top_spares.tsv" &&
  cp -p "${LANE_SPARES:-$build/dss_lane/reports/asap7/dss_lane/base/spares.tsv}" "$inputs/lane_spares.tsv" || exit 1
for view in "${TOP_NETLIST:-$top/6_final.v}" "${TOP_SPEF:-$top/6_final.spef}" \
  "${LANE_NETLIST:-$lane/6_final.v}" "${LANE_SPEF:-$lane/6_final.spef}"; do
  echo "$view $(date -r "$view" '+%Y-%m-%d %H:%M')"
done > "$inputs/sources.txt"

# one session a corner
for corner in $corners; do
  case $corner in
    slow) kind=SS ;;
    fast) kind=FF ;;
    *) echo "clock report: unknown corner $corner"; exit 1 ;;
  esac
  libs=$(ls "$liberty"/asap7sc7p5t_*_"$kind"_nldm_*.lib | tr '\n' ' ')
  for sram in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
    libs="$libs $kit/$sram.lib"
  done
  mkdir -p "$output/$corner"
  rm -f "$output/$corner/clock_report.txt"
  CORNER=$corner REPORT_DIR=$output/$corner TIMING_LIBS=$libs \
    TOP_NETLIST=$inputs/top.v TOP_SPEF=$inputs/top.spef LANE_NETLIST=$inputs/lane.v LANE_SPEF=$inputs/lane.spef \
    TOP_SDC=$inputs/dss.func.sdc LANE_SDC=$inputs/dss_lane.func.sdc \
    TOP_SPARES=$inputs/top_spares.tsv LANE_SPARES=$inputs/lane_spares.tsv \
    sta -no_init -no_splash -threads "$threads" -exit scripts/clock_report.tcl \
    > "$output/$corner/clock_report.log" 2>&1 &
  eval "job_$corner=$!"
done

status=0
for corner in $corners; do
  eval "job=\$job_$corner"
  wait "$job"
  code=$?
  log=$output/$corner/clock_report.log
  if [ $code -eq 0 ] && [ -s "$output/$corner/clock_report.txt" ]; then
    echo "clock report $corner: every bound met ($log)"
  else
    grep '^MISS ' "$log" | head -40
    misses=$(grep -c '^MISS ' "$log")
    [ "$misses" -gt 40 ] && echo "and $((misses - 40)) more misses in $log"
    grep -E '^Error|^clock report:' "$log" | tail -3
    echo "clock report $corner: failed, exit $code ($log)"
    status=1
  fi
done
exit $status
