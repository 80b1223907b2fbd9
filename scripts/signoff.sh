#!/usr/bin/env bash
# Whole sign-off of the routed layout at both speed grades

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LAYOUT=${LAYOUT:-$BUILD/layout}
OUT=$BUILD/signoff_checks
GRADES="1100 1200"
CONFIGS=${SIGNOFF_CONFIGS:-signoff/inter_pred.toml signoff/inter_pred_1200.toml}
BUMP_MAP=${BUMP_MAP:-signoff/bumps.toml}
mkdir -p $OUT
passed=0
failed=0
failures=()
echo "Checking the layout in $LAYOUT at ${GRADES// / and } MHz"

# Record one check's verdict
verdict() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log in $OUT/$name.log)"
  fi
}

# Run a check with its log, which begins with the layout that it reads
check() {
  local name=$1
  shift
  echo "Running $name"
  echo "Layout $LAYOUT" > "$OUT/$name.log"
  "$@" >> "$OUT/$name.log" 2>&1
  verdict "$name" $?
}

# See the SLVT share of the routed netlist within its bound
check slvt python3 scripts/slvt_share.py $LAYOUT/final.v

# Hold the routed layout to the floorplan and scan targets, and the layout after the clock tree to the
# outline's utilization, and see the check fail on a bad copy
check floorplan_routed make check-floorplan-layout CHECKED_DEF=$LAYOUT/final.def CHECKED_STAGE=routed
check floorplan_cts make check-floorplan-layout CHECKED_DEF=$LAYOUT/cts.def CHECKED_STAGE=cts
check floorplan_cts_fault make check-floorplan-cts-fault

# See the committed bump points match the floorplan
# The title line names the DEF that the points came from, so it is left out of the comparison.
check bumps bash -c "python3 scripts/bumps.py $LAYOUT/floorplan.def $OUT/bumps.toml && \
  diff <(grep -v '^# Generated' $OUT/bumps.toml) <(grep -v '^# Generated' $BUMP_MAP)"

# Hold every BIST select copy of the routed netlist in func and bist, also with the multiplexers'
# copies left free
check mode_selects make check-mode-selects SELECTS_NETLIST=$LAYOUT/final.v SELECTS_DIR=$OUT/selects

# See no global-route overflow on the whole die, and the check fail on a route that overflows
check congestion python3 scripts/check_congestion.py $LAYOUT/congestion.rpt $LAYOUT/final.def
check congestion_fault make check-congestion-fault

# Measure skew and insertion delay at the port registers, one corner a session
# The clock arrivals do not depend on the core period, so one grade serves both.
check clock_slow make clock-report CORNER=slow
check clock_fast make clock-report CORNER=fast
check clock_fault make clock-report-fault

# Shift through every chain, run the March test through the TAP, and check the outputs after reset,
# all on the routed netlist, whose chains the tree stage ordered again
check shift make shift-sim SHIFT_NETLIST=$LAYOUT/final.v SHIFT_RECORD=$LAYOUT/cts_chains.tsv
check bist make bist-sim BIST_NETLIST=$LAYOUT/final.v
check reset make reset-sim RESET_NETLIST=$LAYOUT/final.v

# Write the hand-off views and hold those of the layout to it, to its pin file and to release 1.3's pin order
check views make views
check views_lef make check-views-lef
check views_lef_fault make check-views-lef-fault
check views_pins make check-views-pins
check views_pins_fault make check-views-pins-fault
check views_pins_swap_fault make check-views-pins-swap-fault
check pin_order make check-pin-order
check pin_order_fault make check-pin-order-fault
check views_scan make check-views-scan
check views_scan_fault make check-views-scan-fault

# Hold each grade's timing views to the flat timing at that grade
for grade in $GRADES; do
  check views_timing_$grade make check-views-timing GRADE=$grade
  check views_timing_fault_$grade make check-views-timing-fault GRADE=$grade
  check views_load_fault_$grade make check-views-load-fault GRADE=$grade
done

# Run the sign-off command at both grades side by side, after the project's own checks
# Each run takes four cores, and its mode settings give the constraints their grade.
runs=()
for config in $CONFIGS; do
  name=$(basename $config .toml)
  echo "Running the sign-off command with $config, log in $OUT/signoff_$name.log"
  signoff run $config -j 4 --record --out $BUILD/signoff/$name > $OUT/signoff_$name.log 2>&1 &
  runs+=($!)
done
wait "${runs[@]}"

# Only SIGNOFF PASS signs the layout off. An open verdict has every miss in signoff/pending.
for config in $CONFIGS; do
  name=$(basename $config .toml)
  echo "Sign-off command with $config"
  grep -E "^(PASS|FAIL|OPEN|N/A)|^ +(fail|note)|SIGNOFF" $OUT/signoff_$name.log
  grep -q "^SIGNOFF PASS" $OUT/signoff_$name.log
  verdict signoff_$name $?
done

echo
if [ "$failed" -ne 0 ]; then
  echo "Failed: ${failures[*]}"
fi
echo "$LAYOUT: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
