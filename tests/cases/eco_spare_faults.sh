# deliberate test bugs for the spare check on a metal-only ECO, which holds every spare of the
# start layout's list intact except those of the ECO's used list, and those connected as
# listed. It must refuse the ECO top against a used list that leaves out one used flop, a copy
# of the ECO top's final DEF with an unused spare connected, a copy in which that used flop's
# clock is still on its tie-low net, a used list that gives the flop one load fewer, an ECO
# spare list that still names the flop, a copy of the DEF in which one input of a used gate is
# back on its tie-low net while the others stay connected, and an edit list that leaves out
# one connected input of a used gate (so that the input should have stayed tied).
# usage, from the repository root: sh tests/cases/eco_spare_faults.sh [CASE ...]
# cases: unlisted connected clock_tied loads remaining input_tied input_unlisted (all by
# default); ECO_DATABASE, ECO_DEF, SPARE_LIST, USED_SPARES, ECO_SPARES, SPARE_EDITS and
# SPARES_LEFS name the ECO's top, ECO_SPARE_FAULTS_DIR the folder, FLOP the used flop and
# ROUTER the router

cases=${*:-"unlisted connected clock_tied loads remaining input_tied input_unlisted"}
faults=${ECO_SPARE_FAULTS_DIR:-build/checks/eco/spare_faults}
database=${ECO_DATABASE:-build/dss_eco/results/asap7/dss/base/6_final.odb}
def=${ECO_DEF:-build/dss_eco/final.def}
list=${SPARE_LIST:-build/dss/reports/asap7/dss/base/spares.tsv}
used=${USED_SPARES:-build/dss_eco/reports/asap7/dss/base/eco_spares_used.tsv}
remaining=${ECO_SPARES:-build/dss_eco/reports/asap7/dss/base/spares.tsv}
edits=${SPARE_EDITS:-build/eco/plan/edits.txt}
mkdir -p "$faults"
missed=0

for input in "$database" "$def" "$list" "$used" "$remaining" "$edits"; do
  if [ ! -f "$input" ]; then
    echo "NOT CAUGHT: $input is missing"
    exit 1
  fi
done
flop=${FLOP:-$(awk -F'\t' 'NR > 1 && $2 == "flop" { print $1; exit }' "$used")}
group=$(awk -F'\t' -v flop="$flop" '$1 == flop { print $4 }' "$used")
if [ -z "$flop" ] || [ -z "$group" ]; then
  echo "NOT CAUGHT: $used lists no used flop"
  exit 1
fi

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

# $1 copy, $2 what is wrong; the rest is an awk program run on the ECO's final DEF
patch_def() {
  copy=$1
  comment=$2
  shift 2
  { echo "# deliberate test bug: $comment"; awk "$@" "$def"; } > "$copy"
  if tail -n +2 "$copy" | cmp -s - "$def"; then
    echo "NOT CAUGHT: the patch for $copy changed nothing"
    missed=$((missed + 1))
    return 1
  fi
}

# a used gate with two inputs or more, and its second input, from the edit list
gate_pin=$(awk 'FNR == NR { if (FNR > 1 && $2 !~ /^(flop|buf|inv)$/) used[$1] = 1; next }
  $1 == "connect" && ($2 in used) && $3 != "Y" && ++seen[$2] == 2 { print $2, $3, $4; exit }' "$used" "$edits")
set -- $gate_pin
gate2=${1:-} pin2=${2:-} net2=${3:-}
group2=$(awk -F'\t' -v gate="$gate2" '$1 == gate { print $4 }' "$used")
if [ -z "$gate2" ] || [ -z "$group2" ]; then
  echo "NOT CAUGHT: $edits connects no second input of a used gate"
  exit 1
fi

# $1 database or DEF, $2 used list, $3 the ECO's spare list or nothing, $4 the edit list
# (the ECO's by default)
spare_check() {
  SPARES_EDITS=${4:-$edits} SPARES_LIST=$list SPARES_DATABASE=$1 SPARES_STAGE=6_final SPARES_USED=$2 SPARES_REMAINING=$3 \
    SPARES_LEFS="${SPARES_LEFS:?SPARES_LEFS names the LEFs of the ECO top}" \
    ${ROUTER:?ROUTER names the router command} -no_init -threads ${THREADS:-4} -exit scripts/check_spares.tcl
}

for case in $cases; do
  case $case in
  unlisted)
    short=$faults/used_without_flop.tsv
    awk -F'\t' -v flop="$flop" '$1 != flop' "$used" > "$short"
    expect_failure used_unlisted "^SPARES FAULT: $flop/[A-Z]* is connected to .*, not spare_${group}_tie" \
      spare_check "$database" "$short" ""
    ;;
  connected)
    # an unused gate of the flop's group, its input taken off the tie-low net onto a signal net
    gate=$(awk -F'\t' -v group="$group" '$6 == group && $2 ~ /^(buf|inv|nand2|nor2|and2|or2|xor2)$/ { print $1; exit }' "$remaining")
    if [ -z "$gate" ]; then
      echo "NOT CAUGHT unused_connected: group $group has no unused gate in $remaining"
      missed=$((missed + 1))
      continue
    fi
    export GATE=$gate
    patch_def $faults/unused_connected.def "input A of $gate taken off its tie-low net onto a signal net" \
      '/^NETS/ { nets = 1 } nets { gsub(" \\( " ENVIRON["GATE"] " A \\)", "") }
       nets && !done && /^    - [^ ]+ \( [^s]/ { sub(/ \( /, " ( " ENVIRON["GATE"] " A ) ( "); done = 1 } { print }' &&
      expect_failure unused_connected "^SPARES FAULT: $gate/A is connected to" spare_check $faults/unused_connected.def "$used" "$remaining"
    ;;
  clock_tied)
    export FLOP=$flop TIE=spare_${group}_tie
    patch_def $faults/clock_tied.def "$flop/CLK put back on $TIE" \
      '/^NETS/ { nets = 1 } nets { gsub(" \\( " ENVIRON["FLOP"] " CLK \\)", "") }
       nets && index($0, "    - " ENVIRON["TIE"] " ") == 1 { sub(/ \( /, " ( " ENVIRON["FLOP"] " CLK ) ( ") } { print }' &&
      expect_failure used_clock_tied "^SPARES FAULT: the clock $flop/CLK of a used spare flop is still on $TIE" \
      spare_check $faults/clock_tied.def "$used" "$remaining"
    ;;
  loads)
    wrong=$faults/used_load_dropped.tsv
    awk -F'\t' -v flop="$flop" 'BEGIN { OFS = "\t" } $1 == flop { sub(/,[^,]*$/, "", $5) } { print }' "$used" > "$wrong"
    if cmp -s "$wrong" "$used"; then
      echo "NOT CAUGHT used_load_dropped: $flop drives a single load"
      missed=$((missed + 1))
      continue
    fi
    expect_failure used_load_dropped "^SPARES FAULT: $flop/[A-Z]* drives .*, where the used list gives" \
      spare_check "$database" "$wrong" "$remaining"
    ;;
  remaining)
    stale=$faults/eco_spares_with_flop.tsv
    { cat "$remaining"; awk -F'\t' -v flop="$flop" '$1 == flop' "$list"; } > "$stale"
    expect_failure remaining_used "^SPARES FAULT: used spare $flop is still in" spare_check "$database" "$used" "$stale"
    ;;
  input_tied)
    export GATE=$gate2 PIN=$pin2 TIE=spare_${group2}_tie
    patch_def $faults/input_tied.def "$gate2/$pin2 put back on $TIE" \
      '/^NETS/ { nets = 1 } nets { gsub(" \\( " ENVIRON["GATE"] " " ENVIRON["PIN"] " \\)", "") }
       nets && index($0, "    - " ENVIRON["TIE"] " ") == 1 { sub(/ \( /, " ( " ENVIRON["GATE"] " " ENVIRON["PIN"] " ) ( ") } { print }' &&
      expect_failure input_tied "^SPARES FAULT: $gate2/$pin2 of a used spare is on $TIE, where the edit list gives $net2" \
      spare_check $faults/input_tied.def "$used" "$remaining"
    ;;
  input_unlisted)
    short=$faults/edits_without_input.txt
    awk -v gate="$gate2" -v pin="$pin2" '!($1 == "connect" && $2 == gate && $3 == pin)' "$edits" > "$short"
    expect_failure input_unlisted "^SPARES FAULT: $gate2/$pin2 of a used spare is on $net2, where the edit list leaves it on spare_${group2}_tie" \
      spare_check "$database" "$used" "$remaining" "$short"
    ;;
  *)
    echo "NOT CAUGHT: no ECO spare fault $case"
    missed=$((missed + 1))
    ;;
  esac
done

if [ $missed -ne 0 ]; then
  echo "FAIL ECO spare faults: $missed not caught"
  exit 1
fi
echo "PASS ECO spare faults: every deliberate bug was caught"
