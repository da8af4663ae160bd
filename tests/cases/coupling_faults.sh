# deliberate faults for the coupling check: each case copies a set of coupling tables with one
# net raised over its limit, or with a table broken, and the check must reject it with a line
# that names the fault; two cases give the router a database it must refuse
# usage, from the repository root: sh tests/cases/coupling_faults.sh

faults=build/checks/faults/coupling
real=${COUPLING_CHECK_DIR:-build/checks/coupling_check}
rm -rf "$faults"
mkdir -p "$faults"
missed=0

# $1 folder, $2 group, then rows of "net coupling_ff total_ff"
write_group() {
  folder=$1
  group=$2
  shift 2
  printf 'net\tcoupling_ff\ttotal_ff\tshare\n' > "$folder/$group.tsv"
  printf 'net\tdriver\tloads\n' > "$folder/$group.pins.tsv"
  printf 'net\taggressors\n' > "$folder/$group.aggressors.tsv"
  for row in "$@"; do
    set -- $row
    printf '%s\t%s\t%s\t%.4f\n' "$1" "$2" "$3" "$(awk -v coupling="$2" -v total="$3" 'BEGIN {print coupling / total}')" >> "$folder/$group.tsv"
    printf '%s\tdriver_%s/Y (BUFx4_ASAP7_75t_R)\tload_%s/A\n' "$1" "$1" "$1" >> "$folder/$group.pins.tsv"
    printf '%s\tneighbour_%s 0.50\n' "$1" "$1" >> "$folder/$group.aggressors.tsv"
  done
}

# tables within every limit, with nets at the limits themselves
good=$faults/good_dss
mkdir -p "$good"
write_group "$good" lane_inputs "data_a 9.90 10.90" "data_b 10.00 19.00" "data_c 5.00 20.00"
write_group "$good" sram_inputs "write_a 12.00 24.00" "write_b 2.00 8.00"
write_group "$good" reset "reset_a 3.00 12.00" "reset_b 9.50 10.00"
write_group "$good" lane_clocks "spine_a 3.00 10.00" "spine_b 1.00 20.00"
write_group "$good" async_reset "reset_pin_a 3.00 10.00"
write_group "$good" sram_clocks "ram_clock_a 0.10 5.00"
good_lane=$faults/good_dss_lane
mkdir -p "$good_lane"
write_group "$good_lane" sram_inputs "lane_write_a 6.00 12.00"
write_group "$good_lane" reset "lane_reset_a 2.00 10.00"
write_group "$good_lane" sram_clocks "lane_ram_clock_a 0.30 1.00"
write_group "$good_lane" async_reset

# $1 level, $2 folder, $3 case, $4 the line that must appear
expect_fail() {
  log=$faults/$3.log
  if python3 scripts/check_coupling.py "$1" "$2" > "$log" 2>&1; then
    echo "NOT CAUGHT $3: the check passed ($log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 -F -- "$4" "$log"); then
    echo "caught $3: $line"
  else
    echo "NOT CAUGHT $3: the check failed without '$4' ($log)"
    missed=$((missed + 1))
  fi
}

# $1 level, $2 folder, $3 case
expect_pass() {
  log=$faults/$3.log
  if python3 scripts/check_coupling.py "$1" "$2" > "$log" 2>&1; then
    echo "passed $3: $(tail -1 "$log")"
  else
    echo "WRONGLY FAILED $3: $(tail -1 "$log")"
    missed=$((missed + 1))
  fi
}

# $1 source folder, $2 case; prints the copy
copy_of() {
  rm -rf "$faults/$2"
  cp -r "$1" "$faults/$2"
  echo "$faults/$2"
}

expect_pass dss "$good" good_dss
expect_pass dss_lane "$good_lane" good_dss_lane

# one net over its group's limit
case=$(copy_of "$good" lane_input_over)
write_group "$case" lane_inputs "data_a 9.90 10.90" "data_b 10.10 19.00" "data_c 5.00 20.00"
expect_fail dss "$case" lane_input_over "FAIL data_b:"

case=$(copy_of "$good" sram_input_over)
write_group "$case" sram_inputs "write_a 12.10 24.00" "write_b 2.00 8.00"
expect_fail dss "$case" sram_input_over "FAIL write_a:"

case=$(copy_of "$good" reset_over)
write_group "$case" reset "reset_a 3.00 12.00" "reset_b 10.50 11.00"
expect_fail dss "$case" reset_over "FAIL reset_b:"

case=$(copy_of "$good" lane_clock_over)
write_group "$case" lane_clocks "spine_a 3.10 10.00" "spine_b 1.00 20.00"
expect_fail dss "$case" lane_clock_over "FAIL spine_a:"

case=$(copy_of "$good" async_reset_over)
write_group "$case" async_reset "reset_pin_a 0.62 2.00"
expect_fail dss "$case" async_reset_over "FAIL reset_pin_a:"

case=$(copy_of "$good_lane" lane_sram_clock_over)
write_group "$case" sram_clocks "lane_ram_clock_a 0.31 1.00"
expect_fail dss_lane "$case" lane_sram_clock_over "FAIL lane_ram_clock_a:"

case=$(copy_of "$good_lane" lane_async_reset_over)
write_group "$case" async_reset "lane_reset_pin_a 0.40 1.00"
expect_fail dss_lane "$case" lane_async_reset_over "FAIL lane_reset_pin_a:"

# broken tables
case=$(copy_of "$good" empty_group)
write_group "$case" lane_clocks
expect_fail dss "$case" empty_group "COUPLING FAIL dss: lane_clocks holds no net"

case=$(copy_of "$good" unparsed_row)
printf 'data_d\t1.0000\n' >> "$case/lane_inputs.tsv"
expect_fail dss "$case" unparsed_row "line 5 cannot be parsed"

case=$(copy_of "$good" wrong_share)
sed -i 's/^\(data_c\t[^\t]*\t[^\t]*\t\).*/\10.1000/' "$case/lane_inputs.tsv"
expect_fail dss "$case" wrong_share "the share of data_c is not its coupling over its total"

case=$(copy_of "$good" missing_aggressors)
rm "$case/reset.aggressors.tsv"
expect_fail dss "$case" missing_aggressors "reset.aggressors.tsv cannot be read"

case=$(copy_of "$good" missing_net)
sed -i '/^write_b/d' "$case/sram_inputs.pins.tsv"
expect_fail dss "$case" missing_net "sram_inputs.pins.tsv does not list the same nets"

expect_fail dss "$faults/no_such_folder" missing_folder "cannot be read"

# the last tables of this build, when there are any, with one net raised
for level in dss_lane dss; do
  [ -f "$real/$level/sram_inputs.tsv" ] || { echo "skipped ${level}_real_raised: no tables in $real/$level"; continue; }
  case=$(copy_of "$real/$level" ${level}_real_raised)
  awk -F '\t' -v OFS='\t' 'NR == 2 {$2 = sprintf("%.4f", $3 * 0.9); $4 = "0.9000"} {print}' \
    "$real/$level/sram_inputs.tsv" > "$case/sram_inputs.tsv"
  net=$(awk -F '\t' 'NR == 2 {print $1}' "$case/sram_inputs.tsv")
  expect_fail $level "$case" ${level}_real_raised "FAIL $net:"
done

# the router's part: a database that does not exist, and one that is placed but not routed
log=$faults/missing_database.log
if make --no-print-directory coupling-check-top THREADS=4 COUPLING_CHECK_DIR=$faults/router \
    COUPLING_TOP_DATABASE=$faults/no_such.odb > "$log" 2>&1; then
  echo "NOT CAUGHT missing_database: the check passed ($log)"
  missed=$((missed + 1))
elif line=$(grep -m 1 "^FAIL .*no_such.odb cannot be read" "$log"); then
  echo "caught missing_database: $line"
else
  echo "NOT CAUGHT missing_database: the check failed without naming the database ($log)"
  missed=$((missed + 1))
fi

placed=build/dss_lane/results/asap7/dss_lane/base/3_place.odb
log=$faults/placed_database.log
if [ ! -f "$placed" ]; then
  echo "skipped placed_database: $placed is not built"
elif make --no-print-directory coupling-check-lane THREADS=4 COUPLING_CHECK_DIR=$faults/router \
    COUPLING_LANE_DATABASE=$placed > "$log" 2>&1; then
  echo "NOT CAUGHT placed_database: the check passed ($log)"
  missed=$((missed + 1))
elif line=$(grep -m 1 "^FAIL " "$log"); then
  echo "caught placed_database: $line"
else
  echo "NOT CAUGHT placed_database: the check failed without a FAIL line ($log)"
  missed=$((missed + 1))
fi

if [ $missed -gt 0 ]; then
  echo "coupling faults: $missed not caught"
  exit 1
fi
echo "coupling faults: every fault caught"
