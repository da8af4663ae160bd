#!/bin/sh
# usage, from the repository root:
#   scripts/scan_sim.sh                                  both levels' final netlists
#   scripts/scan_sim.sh lane [NETLIST]                   the lane alone
#   scripts/scan_sim.sh top [NETLIST [LANE_NETLIST]]     the top with four lanes
# chain lengths are checked against the stitch's reports (LANE_CHAINS, TOP_CHAINS), with the
# spare flops of the levels' spare lists (LANE_SPARES, TOP_SPARES) on no chain; runs go
# into SCAN_SIM_DIR and the benches come from TESTBENCH_DIR
set -e

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LANE_NETLIST=build/dss_lane/results/asap7/dss_lane/base/6_final.v
TOP_NETLIST=build/dss/results/asap7/dss/base/6_final.v
LANE_CHAINS=${LANE_CHAINS:-build/dss_lane/reports/asap7/dss_lane/base/scan_chains.tsv}
TOP_CHAINS=${TOP_CHAINS:-build/dss/reports/asap7/dss/base/scan_chains.tsv}
LANE_SPARES=${LANE_SPARES:-build/dss_lane/reports/asap7/dss_lane/base/spares.tsv}
TOP_SPARES=${TOP_SPARES:-build/dss/reports/asap7/dss/base/spares.tsv}
testbench=${TESTBENCH_DIR:-tb}
seed=${SEED:-1}

level=${1:-both}
if [ "$level" = both ]; then
  status=0
  "$0" lane || status=1
  "$0" top || status=1
  exit $status
fi

case $level in
lane)
  netlist=${2:-$LANE_NETLIST}
  lane_netlist=$netlist
  defines=-DDSS_SCAN_LANE
  ;;
top)
  netlist=${2:-$TOP_NETLIST}
  lane_netlist=${3:-$LANE_NETLIST}
  defines=
  ;;
*)
  echo "usage: scripts/scan_sim.sh [lane [NETLIST] | top [NETLIST [LANE_NETLIST]]]"
  exit 2
  ;;
esac

name=$level
if [ -n "$2" ]; then
  name=${level}_$(basename "$2" .v)
fi
work=${SCAN_SIM_DIR:-build/scan_sim}/$name
rm -rf "$work"
mkdir -p "$work/inputs" "$work/cells"

fail() {
  echo "SCAN FAIL: $level: $1"
  exit 1
}

# inputs, copied so that a flow run meanwhile cannot mix two layouts
for file in "$netlist" "$lane_netlist" "$LANE_CHAINS" "$LANE_SPARES"; do
  [ -f "$file" ] || fail "$file is missing"
done
cp "$lane_netlist" "$work/inputs/lane.v"
cp "$LANE_CHAINS" "$work/inputs/lane_chains.tsv"
cp "$LANE_SPARES" "$work/inputs/lane_spares.tsv"
sources="$work/inputs/lane.v"
if [ "$level" = top ]; then
  [ -f "$TOP_CHAINS" ] || fail "$TOP_CHAINS is missing"
  [ -f "$TOP_SPARES" ] || fail "$TOP_SPARES is missing"
  cp "$netlist" "$work/inputs/top.v"
  cp "$TOP_CHAINS" "$work/inputs/top_chains.tsv"
  cp "$TOP_SPARES" "$work/inputs/top_spares.tsv"
  sources="$work/inputs/top.v $sources"
fi

# a report from another run than the netlist would make every length check meaningless;
# the spare flops that the level's spare list names are on no chain by design
scan_flops() {
  awk -v spares="$2" 'BEGIN { while ((getline line < spares) > 0) { split(line, field, "\t"); if (field[2] == "flop") spare[field[1]] = 1 } }
    /^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ / { name = $2; sub(/^\\/, "", name); if (name in spare) exempt++; else flops++ }
    END { print flops + 0, exempt + 0 }' "$1"
}
check_report() {
  spares=$3
  set -- "$1" "$2" $(scan_flops "$1" "$spares")
  listed=$(($(wc -l < "$2") - 1))
  echo "$(basename "$1"): $4 spare flops of $(basename "$spares") exempted"
  if [ "$3" -ne "$listed" ]; then
    fail "$(basename "$1") holds $3 scan flops besides its spares but its chain report lists $listed"
  fi
}
check_report "$work/inputs/lane.v" "$work/inputs/lane_chains.tsv" "$work/inputs/lane_spares.tsv"

# stitched length of every chain at scan_in, lane l's chain k being chain 8l+k at the top
lane_counts() {
  awk -F'\t' -v offset="$1" 'NR > 1 { count[$1]++ } END { for (chain in count) print chain + offset, count[chain] }' \
    "$work/inputs/lane_chains.tsv"
}
if [ "$level" = lane ]; then
  lane_counts 0 > "$work/chains.txt"
else
  check_report "$work/inputs/top.v" "$work/inputs/top_chains.tsv" "$work/inputs/top_spares.tsv"
  : > "$work/chains.txt"
  for lane in 0 1 2 3; do
    lane_counts $((lane * 8)) >> "$work/chains.txt"
  done
  awk -F'\t' 'NR > 1 { count[$1]++ } END { for (chain in count) print chain, count[chain] }' \
    "$work/inputs/top_chains.tsv" >> "$work/chains.txt"
fi
sort -n -o "$work/chains.txt" "$work/chains.txt"

# the kit's combinational models are read as they are, and our own models stand
# in for its sequential ones, whose tables Verilator cannot read; every model is
# copied for each threshold voltage that the netlists use
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  [ -f "$kit/$file" ] || fail "$kit/$file is missing"
done
cat "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$kit"/empty.v \
  "$testbench"/cells/sequential_models.v "$testbench"/cells/icg_model.v > "$work/cells/R.v"
for vt in L SL; do
  sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$work/cells/R.v" > "$work/cells/$vt.v"
done
cells="$work/cells/R.v $work/cells/L.v $work/cells/SL.v"

start=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module dss_scan_tb -Mdir "$work/obj" -o scan_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    $defines $sources macros/*.v $cells "$testbench"/dss_scan_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "the testbench did not build ($work/build.log)"
fi
built=$(date +%s)

# the chains shift random state onto the memories' pins, so the models' reports
# of a word read and written at once are expected here and only counted
status=0
"$work/obj/scan_tb" +chains="$work/chains.txt" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  +verilator+error+limit+1000000 > "$work/run.log" 2>&1 || status=$?
finished=$(date +%s)

collisions=$(grep -c 'read and written' "$work/run.log" || true)
grep -E '^chain |chains, |^SCAN|%Fatal|%Error' "$work/run.log" | grep -v 'read and written' || true
echo "$level: build $((built - start)) s, run $((finished - built)) s, $collisions memory collision reports ignored"
passed=$(grep -c '^chain .*PASS$' "$work/run.log" || true)
expected=$(wc -l < "$work/chains.txt")
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/run.log" || [ "$passed" -ne "$expected" ]; then
  fail "$passed of $expected chains passed ($work/run.log)"
fi
echo "SCAN PASS: $level, $passed chains"
