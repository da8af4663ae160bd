# deliberate test bugs for the eco's own scripts: the cone plan must refuse two
# equal netlists and a netlist that lost registers, the except list must refuse
# an empty record, and the chain order check a report with two flops swapped
# usage, from the repository root: sh tests/cases/eco_faults.sh

faults=build/checks/eco_faults
mkdir -p "$faults"
missed=0
libs=$(cat build/eco/plan/libraries.txt 2>/dev/null)
if [ -z "$libs" ]; then
  echo "NOT CAUGHT: build/eco/plan/libraries.txt is missing; run make eco-plan first"
  exit 1
fi

# $1 case, $2 the line that must appear; the rest is the command
expect_fail() {
  name=$1
  says=$2
  shift 2
  log=$faults/$name.log
  if "$@" > "$log" 2>&1; then
    echo "NOT CAUGHT $name: the script passed ($log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 "^FAIL $says" "$log"); then
    echo "caught $name: $line"
  else
    echo "NOT CAUGHT $name: it failed without 'FAIL $says' ($log)"
    missed=$((missed + 1))
  fi
}

expect_fail unchanged "no endpoint changed" \
  python3 scripts/eco_cones.py build/dss/synth.v build/dss/synth.v $faults/unchanged.json $faults/unchanged.txt $libs
expect_fail lost_registers "24 registers of the old netlist are gone" \
  python3 scripts/eco_cones.py build/eco/synth.v build/dss/synth.v $faults/lost.json $faults/lost.txt $libs

mkdir -p $faults/empty_record
cp build/eco/reports/eco/new_registers.txt $faults/empty_record/
: > $faults/empty_record/removed_cells.txt
cp signoff/dss_per_lane.toml $faults/empty_record/config.toml
expect_fail empty_record "$faults/empty_record/removed_cells.txt is empty" \
  python3 scripts/eco_except.py $faults/empty_record $faults/empty_record/config.toml

awk -F'\t' 'BEGIN { OFS = "\t" } { line[NR] = $0; cell[NR] = $3 } END {
  for (n = 1; n <= NR; n++) { if (n == 3 || n == 4) { split(line[n], field, "\t"); field[3] = cell[7 - n];
    print field[1], field[2], field[3], field[4] } else print line[n] } }' \
  build/dss/reports/asap7/dss/base/scan_chains.tsv > $faults/swapped_chains.tsv
expect_fail_chain() {
  log=$faults/swapped_chains.log
  if python3 scripts/check_chain_order.py build/dss/results/asap7/dss/base/6_final.v $faults/swapped_chains.tsv > "$log" 2>&1; then
    echo "NOT CAUGHT swapped_chains: the check passed ($log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 "^CHAIN ORDER FAIL: chain 32: position 1" "$log"); then
    echo "caught swapped_chains: $line"
  else
    echo "NOT CAUGHT swapped_chains: it failed otherwise ($log)"
    missed=$((missed + 1))
  fi
}
expect_fail_chain

if [ $missed -ne 0 ]; then
  echo "ECO FAULTS: $missed not caught"
  exit 1
fi
echo "ECO FAULTS: every case caught"
