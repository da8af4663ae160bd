# deliberate test bugs: each case copies a final netlist into build/scan_sim/faults
# with one scan connection broken, and the scan shift simulation must fail on the
# chains that the break reaches and on no other. The chains case copies the top's
# chain report with one flop left out, which the simulation must refuse.
# usage, from the repository root: sh tests/cases/scan_faults.sh [lane | top | chains ...]
# LANE_NETLIST, TOP_NETLIST, LANE_CHAINS and TOP_CHAINS name other layouts, SCAN_SIM_DIR another
# folder for the runs, and MISSING_FLOP the flop that the short chain report leaves out

cases=${*:-"lane top"}
faults=${SCAN_SIM_DIR:-build/scan_sim}/faults
lane_netlist=${LANE_NETLIST:-build/dss_lane/results/asap7/dss_lane/base/6_final.v}
top_netlist=${TOP_NETLIST:-build/dss/results/asap7/dss/base/6_final.v}
lane_chains=${LANE_CHAINS:-build/dss_lane/reports/asap7/dss_lane/base/scan_chains.tsv}
top_chains=${TOP_CHAINS:-build/dss/reports/asap7/dss/base/scan_chains.tsv}
export LANE_CHAINS="$lane_chains" TOP_CHAINS="$top_chains"
mkdir -p "$faults"
missed=0

# $1 source, $2 copy, $3 what is wrong; the rest is an awk program
patch_copy() {
  source=$1
  copy=$2
  comment=$3
  shift 3
  if [ ! -f "$source" ]; then
    echo "NOT CAUGHT: $source is missing"
    missed=$((missed + 1))
    return 1
  fi
  { echo "// deliberate test bug: $comment"; awk "$@" "$source"; } > "$copy"
  if tail -n +2 "$copy" | cmp -s - "$source"; then
    echo "NOT CAUGHT: the patch for $copy changed nothing"
    missed=$((missed + 1))
    return 1
  fi
}

# $1 case, $2 the chains that must fail, the rest the simulation's arguments
expect_failure() {
  name=$1
  chains=$2
  shift 2
  log=$faults/$name.log
  if scripts/scan_sim.sh "$@" > "$log" 2>&1; then
    echo "NOT CAUGHT $name: the simulation passed ($log)"
    missed=$((missed + 1))
    return
  fi
  failed=$(awk '/^chain .*FAIL/ { printf "%s%d", sep, $2; sep = " " }' "$log")
  if [ "$failed" != "$chains" ]; then
    echo "NOT CAUGHT $name: chains '$failed' failed where '$chains' should ($log)"
    missed=$((missed + 1))
    return
  fi
  echo "caught $name:"
  grep '^chain .*FAIL' "$log"
}

for case in $cases; do
  case $case in
  lane)
    # the flop in the middle of lane chain 3 takes a constant in place of its predecessor
    flop=$(awk -F'\t' '$1 == 3 && $2 == 141 { gsub(/\\/, "", $3); print $3 }' "$lane_chains")
    if [ -z "$flop" ]; then
      echo "NOT CAUGHT lane_chain_cut: $lane_chains has no chain 3"
      missed=$((missed + 1))
      continue
    fi
    export FLOP="$flop"
    patch_copy "$lane_netlist" "$faults/lane_chain_cut.v" "scan input of $flop tied low" \
      'index($0, " \\" ENVIRON["FLOP"] " ") { found = 1 } found && /\.SI\(/ { sub(/\.SI\([^()]*\)/, ".SI(1'"'"'b0)"); found = 0 } { print }' &&
      expect_failure lane_chain_cut 3 lane "$faults/lane_chain_cut.v"
    ;;
  top)
    # two top core chains swapped at their inputs, which at equal length only their own
    # sequences tell apart
    patch_copy "$top_netlist" "$faults/top_scan_in_swap.v" "scan_in[32] and scan_in[33] swapped" \
      '!sub(/\(scan_in\[32\]\)/, "(scan_in[33])") { sub(/\(scan_in\[33\]\)/, "(scan_in[32])") } { print }' &&
      expect_failure top_scan_in_swap "32 33" top "$faults/top_scan_in_swap.v" "$lane_netlist"

    # a flop in the middle of the ring chain is clocked by the core tree
    flop=$(awk -F'\t' '$1 == 35 && $2 == 100 { gsub(/\\/, "", $3); print $3 }' "$top_chains")
    export FLOP="$flop"
    export CORE_NET="$(grep -o -m 1 'clknet_leaf_[0-9]*_clk_core' "$top_netlist")"
    if [ -z "$flop" ] || [ -z "$CORE_NET" ]; then
      echo "NOT CAUGHT top_ring_flop_on_core: no ring chain or no core clock net"
      missed=$((missed + 1))
      continue
    fi
    patch_copy "$top_netlist" "$faults/top_ring_flop_on_core.v" "$flop clocked by $CORE_NET" \
      'index($0, " \\" ENVIRON["FLOP"] " ") { sub(/\.CLK\([^()]*\)/, ".CLK(" ENVIRON["CORE_NET"] ")") } { print }' &&
      expect_failure top_ring_flop_on_core 35 top "$faults/top_ring_flop_on_core.v" "$lane_netlist"
    ;;
  chains)
    # the top's chain report leaves out one flop, as a report of an older netlist would
    flop=$(awk -F'\t' '$1 == 34 && $2 == 0 { print $3 }' "$top_chains")
    export FLOP="${MISSING_FLOP:-$flop}"
    short=$faults/top_chains_short.tsv
    awk -F'\t' '$3 != ENVIRON["FLOP"]' "$top_chains" > "$short"
    if [ -z "$FLOP" ] || [ "$(wc -l < "$short")" -ne "$(($(wc -l < "$top_chains") - 1))" ]; then
      echo "NOT CAUGHT top_chains_short: '$FLOP' is not listed once in $top_chains"
      missed=$((missed + 1))
      continue
    fi
    log=$faults/top_chains_short.log
    if TOP_CHAINS=$short SCAN_SIM_DIR=$faults scripts/scan_sim.sh top "$top_netlist" "$lane_netlist" > "$log" 2>&1; then
      echo "NOT CAUGHT top_chains_short: the simulation passed ($log)"
      missed=$((missed + 1))
    elif line=$(grep -m 1 'but its chain report lists' "$log"); then
      echo "caught top_chains_short: $line"
    else
      echo "NOT CAUGHT top_chains_short: the simulation failed, but not on the chain report ($log)"
      missed=$((missed + 1))
    fi
    ;;
  *)
    echo "NOT CAUGHT: no faults for $case"
    missed=$((missed + 1))
    ;;
  esac
done

if [ $missed -ne 0 ]; then
  echo "FAIL scan faults: $missed not caught"
  exit 1
fi
echo "PASS scan faults: every deliberate bug was caught"
