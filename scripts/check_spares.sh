#!/bin/bash
# usage, from the repository root: scripts/check_spares.sh LEVEL OUT_DIR
# The spare check (scripts/check_spares.tcl) on each saved stage database of one level,
# against the spare list of its reports folder. BUILD (default build), THREADS (default 4)
# and ROUTER, the router's command, come from the environment. Writes OUT_DIR/LEVEL.spares.tsv,
# one row a stage, and fails when any stage fails or did not run.
# On a metal-only ECO, SPARES_RESULTS names its results folder, SPARES_STAGES its saved
# stages, SPARES_LIST the spare list of its start layout, SPARES_USED its used spares,
# SPARES_REMAINING its own spare list and SPARES_EDITS its edit list.
set -u
level=$1
out=$(realpath -m "$2")
build=${BUILD:-build}
threads=${THREADS:-4}
router=${ROUTER:?ROUTER names the router command}
results=${SPARES_RESULTS:-$build/$level/results/asap7/$level/base}
list=$(realpath -m "${SPARES_LIST:-$build/$level/reports/asap7/$level/base/spares.tsv}")
used=${SPARES_USED:+$(realpath -m "$SPARES_USED")}
remaining=${SPARES_REMAINING:+$(realpath -m "$SPARES_REMAINING")}
edits=${SPARES_EDITS:+$(realpath -m "$SPARES_EDITS")}
script=$(realpath scripts/check_spares.tcl)
mkdir -p "$out/$level"

status=0
table=$out/$level.spares.tsv
printf 'stage\tspares\tgroups\tflop\tnand2\tnor2\tinv\tand2\tor2\txor2\taoi22\toai22\tbuf\tmux\ttielo\tarea_um2\tfarthest_um\tfaults\n' > "$table"
for stage in ${SPARES_STAGES:-3_place 4_cts 5_route 6_final}; do
  database=$(realpath -m "$results/$stage.odb")
  result=$out/$level/$stage.spares.txt
  log=$out/$level/$stage.spares.log
  rm -f "$result"
  if [ ! -r "$database" ]; then
    echo "SPARES FAIL $level $stage: $database is missing"
    status=1
    continue
  fi
  ( cd "$out/$level" && SPARES_LIST=$list SPARES_DATABASE=$database SPARES_STAGE=$stage SPARES_RESULT=$result \
      SPARES_USED=$used SPARES_REMAINING=$remaining SPARES_EDITS=$edits $router -no_init -threads "$threads" -exit "$script" > "$log" 2>&1 ) || status=1
  grep -E '^(spares|utilization)[ :]|^SPARES' "$log" | sed "s/^/$level: /"
  if [ -s "$result" ]; then
    cat "$result" >> "$table"
  else
    echo "SPARES FAIL $level $stage: the check wrote no counts ($log)"
    status=1
  fi
done
column -t "$table"
[ $status -eq 0 ] && echo "PASS $level spares at every stage" || echo "FAIL $level spares"
exit $status
