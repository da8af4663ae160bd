# deliberate test bugs for the chain order check: a copy of the top's chain report with
# two neighbouring flops swapped must be refused, and so must a spare list that still names
# chained flops as spares
# usage, from the repository root: sh tests/cases/chain_order_faults.sh
# CHAIN_NETLIST, CHAIN_REPORT and CHAIN_SPARES name another layout, CHAIN_ORDER_FAULTS_DIR
# another folder; SWAP_FLOP is the flop swapped with the one after it (by default position 1
# of the report's first chain), and STALE_SPARES an older spare list to be refused
faults=${CHAIN_ORDER_FAULTS_DIR:-build/checks/chain_order_faults}
report=${CHAIN_REPORT:-build/dss/reports/asap7/dss/base/scan_chains.tsv}
netlist=${CHAIN_NETLIST:-build/dss/results/asap7/dss/base/6_final.v}
spares=${CHAIN_SPARES:-build/dss/reports/asap7/dss/base/spares.tsv}
mkdir -p "$faults"
for input in $report $netlist $spares ${STALE_SPARES:-}; do
  if [ ! -f "$input" ]; then
    echo "NOT CAUGHT: $input is missing"
    exit 1
  fi
done

line=$(awk -F'\t' -v flop="${SWAP_FLOP:-}" 'flop == "" && NR == 3 || flop != "" && $3 == flop { print NR; exit }' $report)
position=$(awk -F'\t' -v line="$line" 'NR == line { print $2 }' $report)
if [ -z "$line" ] || [ "$(awk -F'\t' -v line="$line" 'NR == line || NR == line + 1 { print $1 }' $report | uniq | wc -l)" -ne 1 ]; then
  echo "NOT CAUGHT: '${SWAP_FLOP:-position 1}' has no successor on its chain in $report"
  exit 1
fi
awk -F'\t' -v first="$line" 'BEGIN { OFS = "\t" } { line[NR] = $0; cell[NR] = $3 } END {
  for (n = 1; n <= NR; n++) { if (n == first || n == first + 1) { split(line[n], field, "\t");
    field[3] = cell[2 * first + 1 - n]; print field[1], field[2], field[3], field[4] } else print line[n] } }' \
  $report > $faults/swapped_chains.tsv
if cmp -s $faults/swapped_chains.tsv $report; then
  echo "NOT CAUGHT: the swap changed nothing"
  exit 1
fi

log=$faults/swapped_chains.log
if python3 scripts/check_chain_order.py $netlist $faults/swapped_chains.tsv $spares > "$log" 2>&1; then
  echo "NOT CAUGHT swapped_chains: the check passed ($log)"
  exit 1
elif found=$(grep -m 1 "^CHAIN ORDER FAIL: chain .*: position $position " "$log"); then
  echo "caught swapped_chains: $found"
else
  echo "NOT CAUGHT swapped_chains: it failed otherwise ($log)"
  exit 1
fi

[ -n "${STALE_SPARES:-}" ] || exit 0
log=$faults/stale_spares.log
if python3 scripts/check_chain_order.py $netlist $report $STALE_SPARES > "$log" 2>&1; then
  echo "NOT CAUGHT stale_spares: the check passed with $STALE_SPARES ($log)"
  exit 1
elif found=$(grep -m 1 "^CHAIN ORDER FAIL: .* spare flops of .* are on a chain" "$log"); then
  echo "caught stale_spares: $found"
else
  echo "NOT CAUGHT stale_spares: it failed otherwise ($log)"
  exit 1
fi
