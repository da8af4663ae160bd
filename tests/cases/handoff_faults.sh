# deliberate test bugs: each case copies the hand-off folder into build/checks/handoff_faults
# with one file removed, emptied or failed, and the file list must refuse every copy with a
# line that names that file.
# usage, from the repository root, after make handoff: sh tests/cases/handoff_faults.sh
# HANDOFF and HANDOFF_EXTRA_VIEWS name another hand-off folder and the views its levels add

handoff=${HANDOFF:-build/handoff}
faults=build/checks/handoff_faults${HANDOFF:+_$(basename "$HANDOFF")}
missed=0

if [ ! -s "$handoff/FILES.txt" ]; then
  echo "NOT CAUGHT: $handoff/FILES.txt is missing, so there is no complete folder to break"
  exit 1
fi

# $1 case, $2 the file named in the refusal, $3 the change, made inside the copy
expect_refusal() {
  copy=$faults/$1
  rm -rf "$copy"
  mkdir -p "$faults"
  cp -r "$handoff" "$copy"
  (cd "$copy" && eval "$3")
  if scripts/handoff_list.sh "$copy" > "$copy.log" 2>&1; then
    echo "NOT CAUGHT $1: the list was written ($copy.log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 "^HANDOFF FAIL: $copy/$2" "$copy.log"); then
    echo "caught $1: $line"
  else
    echo "NOT CAUGHT $1: refused without naming $2 ($copy.log)"
    missed=$((missed + 1))
  fi
  rm -rf "$copy"
}

expect_refusal lane_fast_view dss_lane/dss_lane_fast.lib "rm dss_lane/dss_lane_fast.lib"
expect_refusal top_gds dss/dss.gds "rm dss/dss.gds"
expect_refusal top_scan_sdc dss/dss.scan.sdc ": > dss/dss.scan.sdc"
expect_refusal lane_spef dss_lane/dss_lane.spef "rm dss_lane/dss_lane.spef"
expect_refusal top_chains dss/dss.scan_chains.tsv "rm dss/dss.scan_chains.tsv"
expect_refusal lane_spares dss_lane/dss_lane.spares.tsv ": > dss_lane/dss_lane.spares.tsv"
expect_refusal fast_pairs results/clock_pairs_fast.tsv "rm results/clock_pairs_fast.tsv"
expect_refusal clock_miss results/clock_report_slow.txt \
  "sed -i 's/^clock report: every bound met/clock report: 1 misses/' results/clock_report_slow.txt"
expect_refusal divider_fail results/divider_sim_netlist.log \
  "sed -i 's/^DIVIDER PASS/DIVIDER FAIL/' results/divider_sim_netlist.log"
for extra in ${HANDOFF_EXTRA_VIEWS:-}; do
  expect_refusal top_$extra dss/dss.$extra "rm dss/dss.$extra"
done

if [ $missed -ne 0 ]; then
  echo "HANDOFF FAULTS: $missed not caught"
  exit 1
fi
echo "HANDOFF FAULTS: every case caught"
