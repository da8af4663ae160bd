# deliberate test bugs: each case below copies a placed DEF or a flow setting
# into build/checks/faults with one target broken, and the floorplan check must
# reject every copy with a miss that names that target.
# usage, from the repository root: sh tests/cases/floorplan_faults.sh [LEVEL ...]

levels=${*:-"dss_lane dss"}
faults=build/checks/faults
mkdir -p "$faults"
missed=0

# $1 level, $2 case, $3 patched DEF, $4 patched config, $5 the miss that must appear
expect_miss() {
  log=$faults/$2.log
  if scripts/check_floorplan.sh "$1" "$3" "$4" > "$log" 2>&1; then
    echo "NOT CAUGHT $2: the check passed ($log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 "^MISS  $5" "$log"); then
    echo "caught $2: $line"
  else
    echo "NOT CAUGHT $2: the check failed without a '$5' miss ($log)"
    missed=$((missed + 1))
  fi
}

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
  mkdir -p "$(dirname "$copy")"
  { echo "# deliberate test bug: $comment"; awk "$@" "$source"; } > "$copy"
  if tail -n +2 "$copy" | cmp -s - "$source"; then
    echo "NOT CAUGHT: the patch for $copy changed nothing"
    missed=$((missed + 1))
    return 1
  fi
}

lane_def=build/dss_lane/placed.def
top_def=build/dss/placed.def

for level in $levels; do
  case $level in
  dss_lane)
    patch_copy $lane_def $faults/lane_pin_side.def "slot_data[0] moved to the north edge" \
      '/^    - slot_data\[0\] /{pin=1} pin && /FIXED|PLACED/{sub(/\( [0-9]+ [0-9]+ \)/, "( 14172 68538 )"); pin=0} {print}' &&
      expect_miss dss_lane lane_pin_side $faults/lane_pin_side.def flow/dss_lane/config.mk "pin sides"

    patch_copy $lane_def $faults/lane_orientation.def "the first slot SRAM turns its pins to the core edge" \
      '/^    - u_slot_store.u_pair0_even.u_macro fakeregfile/{sub(/ FN ;/, " N ;")} {print}' &&
      expect_miss dss_lane lane_orientation $faults/lane_orientation.def flow/dss_lane/config.mk "orientation"

    patch_copy $lane_def $faults/lane_chain.def "the first scan input pin in the nets is cut from its chain" \
      '/^NETS/{nets=1} nets && !done && / SI \)/{sub(/ \( [^()]* SI \)/, ""); done=1} {print}' &&
      expect_miss dss_lane lane_chain $faults/lane_chain.def flow/dss_lane/config.mk "chain"

    # the copy keeps its place beside common.mk, which it includes
    mkdir -p $faults/flow/dss_lane
    cp flow/common.mk $faults/flow/common.mk
    patch_copy flow/dss_lane/config.mk $faults/flow/dss_lane/config.mk "the lane routes up to M7" \
      '/MAX_ROUTING_LAYER/{sub(/M6/, "M7")} {print}' &&
      expect_miss dss_lane lane_layer $lane_def $faults/flow/dss_lane/config.mk "routing layers"
    ;;
  dss)
    patch_copy $top_def $faults/top_m7.def "the second reserved M7 track is left open" \
      '/^BLOCKAGES/{blockages=1} blockages && /LAYER M7 RECT/ && ++m7 == 2 {next} /^BLOCKAGES [0-9]+ ;/{sub(/[0-9]+/, $2 - 1)} {print}' &&
      expect_miss dss top_m7 $faults/top_m7.def flow/dss/config.mk "M7 reservation"

    patch_copy $top_def $faults/top_lane_channel.def "u_lane2 sits 2.16 um further east" \
      '/^    - u_lane2 dss_lane/{sub(/\( [0-9]+ /, "( " ($7 + 2160) " ")} {print}' &&
      expect_miss dss top_lane_channel $faults/top_lane_channel.def flow/dss/config.mk "lane channels"

    patch_copy $top_def $faults/top_slot_pin.def "slot_data[70] of u_lane1 sits under u_lane0" \
      '/^    - slot_data\[70\] /{pin=1} pin && /FIXED|PLACED/{sub(/\( [0-9]+ /, "( 50000 "); pin=0} {print}' &&
      expect_miss dss top_slot_pin $faults/top_slot_pin.def flow/dss/config.mk "pin sides"
    ;;
  *)
    echo "NOT CAUGHT: no faults for level $level"
    missed=$((missed + 1))
    ;;
  esac
done

if [ $missed -ne 0 ]; then
  echo "FAIL floorplan faults: $missed not caught"
  exit 1
fi
echo "PASS floorplan faults: every deliberate bug was caught"
