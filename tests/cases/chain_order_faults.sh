# deliberate test bug for the chain order check: a copy of the top's chain report with
# the flops at positions 1 and 2 of its first chain swapped must be refused
# usage, from the repository root: sh tests/cases/chain_order_faults.sh

faults=build/checks/chain_order_faults
report=build/dss/reports/asap7/dss/base/scan_chains.tsv
netlist=build/dss/results/asap7/dss/base/6_final.v
spares=build/dss/reports/asap7/dss/base/spares.tsv
mkdir -p "$faults"
for input in $report $netlist $spares; do
  if [ ! -f "$input" ]; then
    echo "NOT CAUGHT: $input is missing"
    exit 1
  fi
done

awk -F'\t' 'BEGIN { OFS = "\t" } { line[NR] = $0; cell[NR] = $3 } END {
  for (n = 1; n <= NR; n++) { if (n == 3 || n == 4) { split(line[n], field, "\t"); field[3] = cell[7 - n];
    print field[1], field[2], field[3], field[4] } else print line[n] } }' \
  $report > $faults/swapped_chains.tsv
if cmp -s $faults/swapped_chains.tsv $report; then
  echo "NOT CAUGHT: the swap changed nothing"
  exit 1
fi

log=$faults/swapped_chains.log
if python3 scripts/check_chain_order.py $netlist $faults/swapped_chains.tsv $spares > "$log" 2>&1; then
  echo "NOT CAUGHT swapped_chains: the check passed ($log)"
  exit 1
elif line=$(grep -m 1 "^CHAIN ORDER FAIL: chain .*: position 1" "$log"); then
  echo "caught swapped_chains: $line"
else
  echo "NOT CAUGHT swapped_chains: it failed otherwise ($log)"
  exit 1
fi
