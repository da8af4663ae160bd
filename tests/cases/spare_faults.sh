# deliberate test bugs for the spare cells. The spare check must refuse copies of the lane's
# final DEF with one spare moved, one connected and one removed. Every check that exempts the
# spare flops must fail on a copy of a spare list that leaves one spare flop out, which then
# stands for a flop off the chains with its clock tied low.
# usage, from the repository root, after make all: sh tests/cases/spare_faults.sh [CASE ...]
# cases: check scan chain_order floorplan clock flat (all by default); ROUTER names the router

cases=${*:-"check scan chain_order floorplan clock flat"}
faults=build/checks/spare_faults
lane_def=build/dss_lane/final.def
lane_list=build/dss_lane/reports/asap7/dss_lane/base/spares.tsv
lefs=$FLOW_HOME/platforms/asap7/lef
mkdir -p "$faults"
missed=0

for input in $lane_def $lane_list; do
  if [ ! -f "$input" ]; then
    echo "NOT CAUGHT: $input is missing"
    exit 1
  fi
done

# $1 case, $2 the line that must appear in the log, the rest the command that must fail
expect_failure() {
  name=$1
  says=$2
  shift 2
  log=$faults/$name.log
  if "$@" > "$log" 2>&1; then
    echo "NOT CAUGHT $name: it passed ($log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 -e "$says" "$log"); then
    echo "caught $name: $line"
  else
    echo "NOT CAUGHT $name: it failed without '$says' ($log)"
    missed=$((missed + 1))
  fi
}

# $1 copy, $2 what is wrong; the rest is an awk program run on the lane's final DEF
patch_def() {
  copy=$1
  comment=$2
  shift 2
  { echo "# deliberate test bug: $comment"; awk "$@" "$lane_def"; } > "$copy"
  if tail -n +2 "$copy" | cmp -s - "$lane_def"; then
    echo "NOT CAUGHT: the patch for $copy changed nothing"
    missed=$((missed + 1))
    return 1
  fi
}

spare_check() {
  SPARES_LIST=$lane_list SPARES_DATABASE=$1 SPARES_STAGE=6_final \
    SPARES_LEFS="$lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef \
      $lefs/asap7sc7p5t_28_SL_1x_220121a.lef $lefs/fakeregfile_128x64.lef" \
    ${ROUTER:?ROUTER names the router command} -no_init -threads ${THREADS:-4} -exit scripts/check_spares.tcl
}

# a copy of the lane's spare list without spare_0_flop_1
short_list=$faults/lane_spares_short.tsv
awk -F'\t' '$1 != "spare_0_flop_1"' $lane_list > $short_list
if [ "$(wc -l < $short_list)" -ne "$(($(wc -l < $lane_list) - 1))" ]; then
  echo "NOT CAUGHT: spare_0_flop_1 is not listed once in $lane_list"
  exit 1
fi

for case in $cases; do
  case $case in
  check)
    patch_def $faults/spare_moved.def "spare_1_nand2_0 moved 0.54 um east" \
      '/^    - spare_1_nand2_0 /{sub(/\( [0-9]+ /, "( " ($7 + 540) " ")} {print}' &&
      expect_failure spare_moved "spare_1_nand2_0 is moved" spare_check $faults/spare_moved.def

    patch_def $faults/spare_connected.def "input A of spare_2_nand2_1 taken off its tie-low net onto a signal net" \
      '/^NETS/{nets=1} nets{gsub(/ \( spare_2_nand2_1 A \)/, "")} nets && !done && /^    - [^ ]+ \( [^s]/{sub(/ \( /, " ( spare_2_nand2_1 A ) ( "); done=1} {print}' &&
      expect_failure spare_connected "spare_2_nand2_1/A is connected to" spare_check $faults/spare_connected.def

    patch_def $faults/spare_removed.def "spare_3_xor2_0 removed" \
      '/^COMPONENTS [0-9]+ ;/{sub(/[0-9]+/, $2 - 1)} /^    - spare_3_xor2_0 /{next} {gsub(/ \( spare_3_xor2_0 [A-Z]+ \)/, ""); print}' &&
      expect_failure spare_removed "spare_3_xor2_0 (xor2) is removed" spare_check $faults/spare_removed.def
    ;;
  scan)
    expect_failure scan_spare_unlisted "holds .* scan flops besides its spares but its chain report lists" \
      env LANE_SPARES=$short_list SCAN_SIM_DIR=$faults/scan_sim scripts/scan_sim.sh lane
    ;;
  chain_order)
    expect_failure chain_order_spare_unlisted "on no chain and in no spare list: spare_0_flop_1" \
      python3 scripts/check_chain_order.py build/dss_lane/results/asap7/dss_lane/base/6_final.v \
      build/dss_lane/reports/asap7/dss_lane/base/scan_chains.tsv $short_list
    ;;
  floorplan)
    expect_failure floorplan_spare_unlisted "^MISS  flops chained" \
      env CHECK_SPARES=$short_list FLOORPLAN_CHECK_DIR=$faults/floorplan scripts/check_floorplan.sh dss_lane $lane_def
    ;;
  clock)
    expect_failure clock_spare_unlisted "spare_0_flop_1/CLK is reached by no clock" \
      env LANE_SPARES=$short_list CLOCK_REPORT_DIR=$faults/clock_report THREADS=${THREADS:-4} scripts/clock_report.sh slow
    ;;
  flat)
    expect_failure flat_spare_unlisted "register clock pins take no clock edge" \
      env LANE_SPARES=$short_list FLAT_TIMING_DIR=$faults/flat_timing MODES=func CORNERS=slow VIEWS=flat JOBS=1 \
      THREADS=${THREADS:-4} scripts/flat_timing.sh
    ;;
  *)
    echo "NOT CAUGHT: no spare fault $case"
    missed=$((missed + 1))
    ;;
  esac
done

if [ $missed -ne 0 ]; then
  echo "FAIL spare faults: $missed not caught"
  exit 1
fi
echo "PASS spare faults: every deliberate bug was caught"
