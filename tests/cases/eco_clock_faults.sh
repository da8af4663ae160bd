# deliberate test bugs for the used spare flops of a metal-only ECO. The tied case copies the
# ECO top's netlist with one used flop's clock left on its group's tie-low net, as before the
# ECO; the ECO's spare list no longer exempts that flop, so flat timing and the clock report
# must both fail on it. The stale case gives both checks the start layout's spare list on the
# true ECO netlist, which still names the used flops as spares although they are clocked.
# usage, from the repository root: sh tests/cases/eco_clock_faults.sh [tied | stale ...]
# TOP_NETLIST, TOP_SPEF, LANE_NETLIST, LANE_SPEF, LANE_VIEWS, TOP_SPARES and LANE_SPARES name
# the ECO's views, USED_SPARES its used spares, STALE_TOP_SPARES the start layout's spare list,
# ECO_CLOCK_FAULTS_DIR the folder and FLOP the used flop of the tied case

cases=${*:-"tied stale"}
faults=${ECO_CLOCK_FAULTS_DIR:-build/checks/eco/clock_faults}
netlist=${TOP_NETLIST:-build/dss_eco/results/asap7/dss/base/6_final.v}
used=${USED_SPARES:-build/dss_eco/reports/asap7/dss/base/eco_spares_used.tsv}
stale=${STALE_TOP_SPARES:-build/dss/reports/asap7/dss/base/spares.tsv}
export TOP_SPARES=${TOP_SPARES:-build/dss_eco/reports/asap7/dss/base/spares.tsv}
export LANE_VIEWS=${LANE_VIEWS:-build/dss_lane_eco/abstract}
export LANE_NETLIST=${LANE_NETLIST:-build/dss_lane_eco/results/asap7/dss_lane/base/6_final.v}
export LANE_SPEF=${LANE_SPEF:-build/dss_lane_eco/results/asap7/dss_lane/base/6_final.spef}
export LANE_SPARES=${LANE_SPARES:-build/dss_lane_eco/reports/asap7/dss_lane/base/spares.tsv}
export TOP_SPEF=${TOP_SPEF:-build/dss_eco/results/asap7/dss/base/6_final.spef}
export THREADS=${THREADS:-4}
mkdir -p "$faults"
missed=0

for input in "$netlist" "$used" "$stale" "$TOP_SPARES"; do
  if [ ! -f "$input" ]; then
    echo "NOT CAUGHT: $input is missing"
    exit 1
  fi
done
listed=$faults/used_flops.txt
awk -F'\t' 'NR > 1 && $2 == "flop" { print $1 }' "$used" > "$listed"
if [ ! -s "$listed" ]; then
  echo "NOT CAUGHT: $used lists no used flop"
  exit 1
fi

# $1 case, $2 the log that must hold $3, the rest the command that must fail
expect_failure() {
  name=$1
  log=$2
  says=$3
  shift 3
  if "$@" > "$faults/$name.log" 2>&1; then
    echo "NOT CAUGHT $name: it passed ($faults/$name.log)"
    missed=$((missed + 1))
  elif line=$(grep -m 1 -e "$says" "$log" 2>/dev/null); then
    echo "caught $name: $line"
  else
    echo "NOT CAUGHT $name: it failed without '$says' in $log"
    missed=$((missed + 1))
  fi
}

for case in $cases; do
  case $case in
  tied)
    flop=${FLOP:-$(head -1 "$listed")}
    group=$(awk -F'\t' -v flop="$flop" '$1 == flop { print $4 }' "$used")
    export FLOP=$flop TIE=spare_${group}_tie
    copy=$faults/top_clock_tied.v
    { echo "// deliberate test bug: $FLOP clocked by $TIE"
      awk 'index($0, " " ENVIRON["FLOP"] " (") { found = 1 }
        found && /\.CLK\(/ { sub(/\.CLK\([^()]*\)/, ".CLK(" ENVIRON["TIE"] ")"); found = 0 } { print }' "$netlist"; } > "$copy"
    if [ -z "$group" ] || ! grep -q "^ *wire $TIE;" "$netlist" ||
        [ "$(tail -n +2 "$copy" | diff - "$netlist" | grep -c '^>')" -ne 1 ]; then
      echo "NOT CAUGHT top_clock_tied: no single clock pin of '$flop' moved onto '$TIE'"
      missed=$((missed + 1))
      continue
    fi

    # The parasitics follow the pin, or the timers stop on nets that they no longer match: the
    # pin's node on the clock leaf net becomes an inner node of that net, and the tie-low net
    # gains the pin through 1 ohm from its driver.
    export LEAF=$(awk 'index($0, " " ENVIRON["FLOP"] " (") { found = 1 }
      found && /\.CLK\(/ { sub(/.*\.CLK\(/, ""); sub(/\).*/, ""); print; exit }' "$netlist")
    parasitics=$faults/top_clock_tied.spef
    moves=$(awk '/^\*NAME_MAP/ { map = 1 } /^\*D_NET/ { map = 0 }
      map && $2 == ENVIRON["FLOP"] { flop = $1 ":CLK" } map && $2 == ENVIRON["LEAF"] { leaf = $1 } map && $2 == ENVIRON["TIE"] { tie = $1 }
      /^\*D_NET / { net = $2 }
      net == leaf && $1 == "*I" && $2 == flop { moved++; next }
      net == leaf { for (field = 1; field <= NF; field++) if ($field == flop) $field = leaf ":99999" }
      { print }
      net == tie && $1 == "*I" && $3 == "O" { driver = $2 }
      net == tie && /^\*CONN/ { print "*I " flop " I *D SDFHx1_ASAP7_75t_R"; moved++ }
      net == tie && /^\*CAP/ { print "99999 " flop " 0" }
      net == tie && /^\*RES/ && driver != "" { print "99999 " driver " " flop " 1"; moved++ }
      END { print moved + 0 > "/dev/stderr" }' "$TOP_SPEF" 2>&1 > "$parasitics")
    if [ -z "$LEAF" ] || [ "$moves" != 3 ]; then
      echo "NOT CAUGHT top_clock_tied: the parasitics of '$flop' could not be moved from '$LEAF' to '$TIE'"
      missed=$((missed + 1))
      continue
    fi
    expect_failure flat_clock_tied "$faults/flat_tied/func_slow_flat/flat_timing.log" "^no clock edge: $FLOP/CLK" \
      env TOP_NETLIST="$copy" TOP_SPEF="$parasitics" FLAT_TIMING_DIR="$faults/flat_tied" MODES=func CORNERS=slow VIEWS=flat JOBS=1 \
      scripts/flat_timing.sh
    expect_failure clock_report_clock_tied "$faults/clock_tied/slow/clock_report.log" "^MISS $FLOP/CLK is reached by no clock" \
      env TOP_NETLIST="$copy" TOP_SPEF="$parasitics" CLOCK_REPORT_DIR="$faults/clock_tied" CLOCK_LISTED_FLOPS="$listed" \
      scripts/clock_report.sh slow
    grep -h "^MISS listed flop $FLOP " "$faults/clock_tied/slow/clock_report.log"
    ;;
  stale)
    expect_failure flat_stale_spares "$faults/flat_stale/func_slow_flat/flat_timing.log" "spare flops of the spare lists take a clock edge" \
      env TOP_NETLIST="$netlist" TOP_SPARES="$stale" FLAT_TIMING_DIR="$faults/flat_stale" MODES=func CORNERS=slow VIEWS=flat JOBS=1 \
      scripts/flat_timing.sh
    expect_failure clock_report_stale_spares "$faults/clock_stale/slow/clock_report.log" "^MISS spare flop .* is clocked" \
      env TOP_NETLIST="$netlist" TOP_SPARES="$stale" CLOCK_REPORT_DIR="$faults/clock_stale" scripts/clock_report.sh slow
    ;;
  *)
    echo "NOT CAUGHT: no clock fault $case"
    missed=$((missed + 1))
    ;;
  esac
done

if [ $missed -ne 0 ]; then
  echo "FAIL ECO clock faults: $missed not caught"
  exit 1
fi
echo "PASS ECO clock faults: every deliberate bug was caught"
