#!/usr/bin/env bash
# Whole sign-off of one routed layout

set -u
cd "$(dirname "$0")/.."

# Choose the layout: release 1.2's, or the ECO's
MODE=${1:-release}
case "$MODE" in
  release)
    CONFIG=signoff/inter_pred.toml
    CHECKED=build/layout
    OUT=build/signoff_checks
    export VIEWS=build/views_1_2 TESTS=tests
    export BIST_DIR=build/bist/final RESET_DIR=build/reset SHIFT_DIR=build/scan/final
    ;;
  eco)
    CONFIG=signoff/inter_pred_eco.toml
    CHECKED=build/eco/layout
    OUT=build/eco/signoff_checks
    export VIEWS=build/views TESTS=build/eco/source/tests
    export BIST_DIR=build/eco/bist RESET_DIR=build/eco/reset SHIFT_DIR=build/eco/scan
    ;;
  *)
    echo "usage: $0 [release|eco]"
    exit 2
    ;;
esac
# Make keeps building release 1.2 in build/layout, and reads the checked layout from these
export VIEW_LAYOUT=$CHECKED CLOCK_LAYOUT=$CHECKED
mkdir -p $OUT
passed=0
failed=0
failures=()
echo "Checking the layout in $CHECKED with $CONFIG"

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
  echo "Layout $CHECKED" > "$OUT/$name.log"
  "$@" >> "$OUT/$name.log" 2>&1
  verdict "$name" $?
}

# See the SLVT share of the routed netlist within its bound
check slvt python3 scripts/slvt_share.py $CHECKED/final.v

# Hold the routed layout to the floorplan and scan targets
check floorplan_routed make check-floorplan-layout CHECKED_DEF=$CHECKED/final.def CHECKED_STAGE=routed

# Hold the layout after the clock tree to the outline's utilization, and see the check fail on a bad copy
# The ECO builds no tree of its own, so its routed layout is held to the same band.
if [ "$MODE" = eco ]; then
  check floorplan_cts make check-floorplan-layout CHECKED_DEF=$CHECKED/final.def CHECKED_STAGE=cts
else
  check floorplan_cts make check-floorplan-layout CHECKED_DEF=$CHECKED/cts.def CHECKED_STAGE=cts
  check floorplan_cts_fault make check-floorplan-cts-fault
fi

# See the committed bump points match the floorplan
# The title line names the DEF that the points came from, so it is left out of the comparison.
check bumps bash -c "python3 scripts/bumps.py $CHECKED/floorplan.def $OUT/bumps.toml && \
  diff <(grep -v '^# Generated' $OUT/bumps.toml) <(grep -v '^# Generated' signoff/bumps.toml)"

# See no global-route overflow on the whole die, and the check fail on a route that overflows
check congestion python3 scripts/check_congestion.py $CHECKED/congestion.rpt $CHECKED/final.def
if [ "$MODE" = release ]; then
  check congestion_fault make check-congestion-fault
fi

# Measure skew and insertion delay at the port registers, one corner a session
check clock_slow make clock-report CORNER=slow
check clock_fast make clock-report CORNER=fast
check clock_fault make clock-report-fault

# Shift through every chain, run the March test through the TAP, and check the outputs after reset,
# all on the routed netlist, whose chains the tree stage ordered again
check shift make shift-sim SHIFT_NETLIST=$CHECKED/final.v SHIFT_RECORD=$CHECKED/cts_chains.tsv
check bist make bist-sim BIST_NETLIST=$CHECKED/final.v
check reset make reset-sim RESET_NETLIST=$CHECKED/final.v
if [ "$MODE" = eco ]; then
  check reset_fault make eco-reset-fault
fi

# Write the hand-off views and hold them to the routed layout
check views make views
check views_timing make check-views-timing
check views_timing_fault make check-views-timing-fault
check views_load_fault make check-views-load-fault
check views_lef make check-views-lef
check views_lef_fault make check-views-lef-fault
check views_scan make check-views-scan
check views_scan_fault make check-views-scan-fault

# Run the sign-off command on every mode, after the project's own checks
echo "Running the sign-off command, log in $OUT/signoff.log"
signoff run $CONFIG -j 4 --record --out build/signoff/$(basename $CONFIG .toml) > $OUT/signoff.log 2>&1
grep -E "^(PASS|FAIL|OPEN|N/A)|^ +(fail|note)|SIGNOFF" $OUT/signoff.log
# Only SIGNOFF PASS signs the layout off. An open verdict has every miss in signoff/pending.
grep -q "^SIGNOFF PASS" $OUT/signoff.log
verdict signoff $?

echo
if [ "$failed" -ne 0 ]; then
  echo "Failed: ${failures[*]}"
fi
echo "$CHECKED: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
