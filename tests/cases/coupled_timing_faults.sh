# deliberate test bugs: each case below copies a part of a finished coupled timing run into
# build/checks/faults/coupled_timing with one fault, and the check must fail on every copy with
# the message that names that fault.
# usage, from the repository root, after make coupled-timing: sh tests/cases/coupled_timing_faults.sh

run=${COUPLED_TIMING_DIR:-build/checks/coupled_timing}
faults=build/checks/faults/coupled_timing
threads=${THREADS:-4}
missed=0

# $1 case, $2 log, $3 the message that must appear; the check's exit status is in $status
expect_failure() {
  if [ "$status" -eq 0 ]; then
    echo "NOT CAUGHT $1: the check passed ($2)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 -F -- "$3" "$2"); then
    echo "caught $1: $line"
  else
    echo "NOT CAUGHT $1: the check failed without '$3' ($2)"
    missed=$((missed + 1))
  fi
}

# $1 case: a copy of the finished run's timing reports, for the table
copy_reports() {
  rm -rf "$faults/$1"
  for file in "$run"/plain/*/figures.tsv "$run"/plain/*/flat_timing.txt "$run"/doubled/*/figures.tsv \
    "$run"/doubled/*/flat_timing.txt "$run"/uncoupled/*/figures.tsv "$run"/uncoupled/*/flat_timing.txt; do
    copy=$faults/$1/${file#"$run"/}
    mkdir -p "$(dirname "$copy")" && cp "$file" "$copy" || return 1
  done
}

if [ ! -s "$run/parasitics/dss_lane.spef" ] || [ ! -s "$run/table.tsv" ]; then
  echo "NOT CAUGHT: $run holds no finished run of make coupled-timing"
  exit 1
fi
rm -rf "$faults"
mkdir -p "$faults"

# couplings dropped from the first nets of the lane's extraction, 10 fF in all, as from one
# net that the coupling screen flags
mkdir -p "$faults/dropped/parasitics"
awk '/^\*CAP/ {cap = 1; print; next} /^\*(RES|END)/ {cap = 0}
  cap && NF == 4 && dropped < 0.010 {dropped += $4; next} {print}' "$run/parasitics/dss_lane.spef" > "$faults/dropped/parasitics/dss_lane.spef"
COUPLED_TIMING_DIR=$faults/dropped COUPLED_STEPS=capacitance COUPLED_LEVELS=dss_lane THREADS=$threads \
  scripts/coupled_timing.sh > "$faults/dropped.log" 2>&1
status=$?
expect_failure dropped "$faults/dropped.log" "dss_lane: the wire capacitance check failed"
grep -m 1 'totals differ' "$faults/dropped/capacitance/dss_lane/capacitance.txt"

# an extraction cut off inside a net
mkdir -p "$faults/truncated/parasitics"
awk '/^\*D_NET/ {nets++} nets == 100 && /^\*RES/ {exit} {print}' "$run/parasitics/dss_lane.spef" \
  > "$faults/truncated/parasitics/dss_lane.spef"
COUPLED_TIMING_DIR=$faults/truncated COUPLED_STEPS=capacitance COUPLED_LEVELS=dss_lane THREADS=$threads \
  scripts/coupled_timing.sh > "$faults/truncated.log" 2>&1
status=$?
expect_failure truncated "$faults/truncated.log" "ends inside the net"

# a timing run that left no figures
copy_reports missing && rm "$faults/missing/doubled/func_slow_flat/figures.tsv"
python3 scripts/coupled_timing_table.py "$faults/missing" > "$faults/missing.log" 2>&1
status=$?
expect_failure missing "$faults/missing.log" "func_slow_flat/figures.tsv is missing"

# a worst path that the table cannot read
copy_reports unparsed &&
  sed -i '/^hold: worst slack/{n;s/ to / into /}' "$faults/unparsed/uncoupled/scan_fast_lane/flat_timing.txt"
python3 scripts/coupled_timing_table.py "$faults/unparsed" > "$faults/unparsed.log" 2>&1
status=$?
expect_failure unparsed "$faults/unparsed.log" "scan_fast_lane/flat_timing.txt line"

# the lane's clk_half 100 ps short, timed again on the flow's parasitics
copy_reports tightened && mkdir -p "$faults/tightened/constraints" && cp constraints/*.sdc "$faults/tightened/constraints/" &&
  sed -i 's/-period 1481.4 -waveform {0 370.35}/-period 1381.4 -waveform {0 370.35}/' "$faults/tightened/constraints/dss_lane.func.sdc"
if cmp -s constraints/dss_lane.func.sdc "$faults/tightened/constraints/dss_lane.func.sdc"; then
  echo "NOT CAUGHT tightened: the clock was not changed"
  missed=$((missed + 1))
else
  FLAT_TIMING_DIR=$faults/tightened/plain CONSTRAINTS_DIR=$faults/tightened/constraints MODES=func CORNERS=slow VIEWS=lane \
    THREADS=$threads JOBS=1 LANE_SPEF=$run/plain/inputs/lane.spef LANE_NETLIST=$run/plain/inputs/lane.v \
    scripts/flat_timing.sh > "$faults/tightened.timing.log" 2>&1
  python3 scripts/coupled_timing_table.py "$faults/tightened" > "$faults/tightened.log" 2>&1
  status=$?
  expect_failure tightened "$faults/tightened.log" "lane func slow setup plain -"
fi

if [ $missed -gt 0 ]; then
  echo "coupled timing faults: $missed not caught"
  exit 1
fi
echo "coupled timing faults: every fault caught"
