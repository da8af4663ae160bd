# the register file models' collision report, from the simulator's log of
# tests/cases/regfile_collision_tb.sv: silent on the first clock edges, reported later
# usage: sh tests/cases/regfile_collision.sh LOG
set -u
log=${1:?the simulation log}
[ -s "$log" ] || { echo "FAIL no simulation log $log"; exit 1; }
cat "$log"
if ! grep -q "end of run" "$log"; then
  echo "FAIL the simulation did not run to its end"
  exit 1
fi
reports=$(grep -c "read and written" "$log")
if [ "$reports" -eq 0 ]; then
  echo "NOT CAUGHT: the collision after the first edges was not reported"
  exit 1
fi
if [ "$reports" -gt 1 ]; then
  echo "FAIL the collisions on the first edges were reported too ($reports reports)"
  exit 1
fi
echo "caught: the collision after the first edges was reported, and none before"
