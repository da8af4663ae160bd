# the register file models' collision report: silent on the first clock edges, reported later
# (usage: sh tests/cases/regfile_collision.sh, from the repository root)
set -u
out=build/checks/regfile_collision
mkdir -p $out
iverilog -g2012 -o $out/sim tests/cases/regfile_collision_tb.sv macros/fakeregfile_128x64.v || exit 1
vvp -n $out/sim > $out/sim.log 2>&1
cat $out/sim.log
reports=$(grep -c "read and written" $out/sim.log)
if [ "$reports" -eq 0 ]; then
  echo "NOT CAUGHT: the collision after the first edges was not reported"
  exit 1
fi
if [ "$reports" -gt 1 ]; then
  echo "FAIL the collisions on the first edges were reported too ($reports reports)"
  exit 1
fi
echo "caught: the collision after the first edges was reported, and none before"
