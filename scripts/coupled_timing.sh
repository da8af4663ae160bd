#!/bin/bash
# usage: scripts/coupled_timing.sh   (after the coupled extraction of both levels; see checks.mk)
# COUPLED_STEPS=capacitance and COUPLED_LEVELS=dss_lane narrow it to the capacitance check of a level
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
output=${COUPLED_TIMING_DIR:-$build/checks/coupled_timing}
lane=${LANE_RESULTS:-$build/dss_lane/results/asap7/dss_lane/base}
top=${TOP_RESULTS:-$build/dss/results/asap7/dss/base}
views=${LANE_VIEWS:-$build/dss_lane/abstract}
threads=${THREADS:-4}
jobs=${JOBS:-1}
steps=${COUPLED_STEPS:-capacitance timing}
levels=${COUPLED_LEVELS:-dss_lane dss}
parasitics=$output/parasitics
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# Both parasitics come from one database and one set of rules, so the totals may differ only by
# the rounding of the files' six digits. A bound of 0.01% still fails the loss of the 10 fF of
# coupling that the coupling screen flags on one net, at either level.
bound=0.01

fail() {
  echo "FAIL $*"
  exit 1
}

case " $steps " in *" timing "*) levels="dss_lane dss" ;; esac
inputs="$views/dss_lane_slow.lib $views/dss_lane_fast.lib $views/dss_lane_slow_doubled.lib $views/dss_lane_fast_uncoupled.lib"
for level in $levels; do
  case $level in
    dss_lane) inputs="$inputs $lane/6_final.v $lane/6_final.spef $parasitics/dss_lane.spef" ;;
    dss) inputs="$inputs $top/6_final.v $top/6_final.spef $parasitics/dss.spef" ;;
    *) fail "no level $level" ;;
  esac
done
for file in $inputs; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# one copy of each level's netlist and parasitics for every reading, so that a layout that
# lands meanwhile cannot reach only some of them
for level in $levels; do
  if [ $level = dss ]; then
    mkdir -p "$output/inputs/dss" && cp -p "$top/6_final.v" "$top/6_final.spef" "$output/inputs/dss/" ||
      fail "the top's views cannot be copied"
    top=$output/inputs/dss
  else
    mkdir -p "$output/inputs/dss_lane" && cp -p "$lane/6_final.v" "$lane/6_final.spef" "$output/inputs/dss_lane/" ||
      fail "the lane's views cannot be copied"
    lane=$output/inputs/dss_lane
  fi
done

# scaled copies
# Setup counts every coupling twice to ground, for a neighbour that switches the other way, and
# hold counts none of it.
for level in $levels; do
  python3 scripts/coupled_spef.py "$parasitics/$level.spef" 2 "$parasitics/$level.doubled.spef" \
    0 "$parasitics/$level.uncoupled.spef" || fail "the scaled copies of $level cannot be written"
done

# wire capacitance against the flow's parasitics
status=0
slow_libs="$(ls "$kit"/asap7sc7p5t_*_SS_nldm_2[12]*.lib* | tr '\n' ' ')"
for level in $levels; do
  case " $steps " in *" capacitance "*) ;; *) break ;; esac
  if [ $level = dss ]; then
    results=$top
    libs="$slow_libs $kit/fakeram_256x128.lib $kit/fakeregfile_128x64.lib $kit/fakeregfile_64x64.lib"
  else
    results=$lane
    libs="$slow_libs $kit/fakeregfile_128x64.lib"
  fi
  folder=$output/capacitance/$level
  mkdir -p "$folder"
  LEVEL=$level REPORT_DIR=$folder TOTAL_BOUND_PERCENT=$bound TIMING_LIBS=$libs \
    LANE_LIBERTY=$views/dss_lane_slow.lib NETLIST=$results/6_final.v FLOW_SPEF=$results/6_final.spef \
    COUPLED_SPEF=$parasitics/$level.spef DOUBLED_SPEF=$parasitics/$level.doubled.spef \
    UNCOUPLED_SPEF=$parasitics/$level.uncoupled.spef \
    sta -no_init -no_splash -threads "$threads" -exit scripts/coupled_capacitance.tcl > "$folder/capacitance.log" 2>&1
  if [ -s "$folder/capacitance.txt" ]; then
    grep -E '^(flow|coupled|totals)' "$folder/capacitance.txt" | sed "s/^/$level /"
  else
    grep -E '^Error' "$folder/capacitance.log" | tail -3
  fi
  tail -1 "$folder/capacitance.txt" 2>/dev/null | grep -q 'within the bound$' || {
    echo "$level: the wire capacitance check failed ($folder/capacitance.log)"
    status=1
  }
done

# timing
# Each reading is timed by the flat timing script: the lane alone, the top with the lanes'
# abstracts and the whole block flat, in both modes.
# The top on views reads the lane's view of the same reading (dss_lane_slow_doubled.lib for the
# doubled couplings, dss_lane_fast_uncoupled.lib for none).
run_timing() {
  local name=$1 corners=$2 top_spef=$3 lane_spef=$4 suffix=$5
  LANE_VIEW_SUFFIX=$suffix BUILD=$build FLAT_TIMING_DIR=$output/$name MODES="func scan" CORNERS="$corners" VIEWS="lane abstract flat" \
    THREADS=$threads JOBS=$jobs LANE_VIEWS=$views TOP_NETLIST=$top/6_final.v LANE_NETLIST=$lane/6_final.v \
    TOP_SPEF=$top_spef LANE_SPEF=$lane_spef scripts/flat_timing.sh > "$output/$name.log" 2>&1
}
case " $steps " in *" timing "*) ;; *) exit $status ;; esac
run_timing plain "slow fast" "$top/6_final.spef" "$lane/6_final.spef" ""
run_timing doubled slow "$parasitics/dss.doubled.spef" "$parasitics/dss_lane.doubled.spef" _doubled
run_timing uncoupled fast "$parasitics/dss.uncoupled.spef" "$parasitics/dss_lane.uncoupled.spef" _uncoupled

python3 scripts/coupled_timing_table.py "$output" || status=1
exit $status
