#!/usr/bin/env bash
# Checks of every landing

set -u
cd "$(dirname "$0")/.."

CI=build/ci
mkdir -p $CI
passed=0
failed=0
failures=()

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
    echo "FAIL $name (log in $CI/$name.log)"
  fi
}

# Run a check with its log
check() {
  local name=$1
  shift
  echo "Running $name"
  "$@" > "$CI/$name.log" 2>&1
  verdict "$name" $?
}

# Start the testbench, its coverage and mutants beside the layout
echo "Running function (lock, design, bench, coverage, mutants) in the background"
signoff run signoff/inter_pred.toml -j 6 --only lock,design,bench,coverage,mutants --out $CI/function \
  > $CI/function.log 2>&1 &
function_pid=$!

# Run the TAP's own testbench, also with the update at the rising edge
check tap make tap-sim

check model python3 model/test_model.py

# Count the edges behind every clock gate, and see the count fail with one gate held open
check gates make gate-activity
check gates_fault make gate-activity-fault

# Synthesize and place
check place make place

# Hold the placed layout to the floorplan and scan targets
check floorplan make check-floorplan

# Hold every BIST select copy in func and bist, also with the multiplexers' copies left free
check mode_selects make check-mode-selects

# See the floorplan check fail on a layout with one reference macro turned round
check floorplan_fault make check-floorplan-fault

# Place the square derivative and hold it to its floorplan targets, also on a bad layout
check square_place make DERIVATIVE=square place
check square_floorplan make DERIVATIVE=square check-floorplan
check square_floorplan_fault make DERIVATIVE=square check-floorplan-fault

# Compare the square derivative's pin file with release 1.3's pin order, also with pins swapped and moved
check pin_order make check-pin-order PIN_ORDER_LEF=signoff/square_pins.lef PIN_ORDER_DIE="192.24 192.24"
check pin_order_fault make check-pin-order-fault PIN_ORDER_LEF=signoff/square_pins.lef PIN_ORDER_DIE="192.24 192.24"

# Stitch the chains, check them, and shift through every chain, also a cut one
check stitch make stitch
check chains make check-stitch
check shift make shift-sim
check shift_fault make shift-sim-cut

# Run the March test through the TAP on the stitched netlist, also with a stuck macro bit
check bist make bist-sim BIST_NETLIST=build/layout/stitch.v
check bist_fault make bist-sim-fault BIST_NETLIST=build/layout/stitch.v

# See every control output known after reset, and the check fail on a cut reset
check reset make reset-sim

# See the SLVT share within its bound
check slvt python3 scripts/slvt_share.py build/synth/inter_pred.v

# Prove the placed netlist equal to the RTL, beside the early sign-off run
echo "Running equivalence in the background"
make equiv-placed > $CI/equivalence.log 2>&1 &
equivalence_pid=$!
check early make early
wait $equivalence_pid
verdict equivalence $?

# Collect the function checks
wait $function_pid
verdict function $?
grep -E "^(PASS|FAIL|OPEN)|note: survivor|figures:|SIGNOFF" $CI/function.log

echo
if [ "$failed" -ne 0 ]; then
  echo "Failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
