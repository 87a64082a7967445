#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Each step runs even when an earlier one failed, and its log stays under build/ci. A step's
# verdict goes to build/ci/results as one line, so that both groups can count into it.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> build/ci/results
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> build/ci/results
    echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

mkdir -p build/ci
rm -f build/ci/results

# FUNCTION
function_steps() {
  step reference make reference
  step four_state make four-state
  step formal make formal
  step function signoff run signoff/lle.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
}

# BENCH FAULTS
faults_steps() {
  step bench_faults make bench-faults
}

# FLOW THROUGH GLOBAL PLACEMENT
flow_steps() {
  step flow make flow-ci
  step early signoff run signoff/lle.toml --early build/flow/results/asap7/lle/base/3_3_place_gp.odb --out build/signoff/early
}

# The three groups share no file, so they run side by side.
function_steps > build/ci/function_group.log 2>&1 &
function_group=$!
faults_steps > build/ci/faults_group.log 2>&1 &
faults_group=$!
flow_steps > build/ci/flow_group.log 2>&1 &
flow_group=$!
wait $function_group $faults_group $flow_group
cat build/ci/function_group.log build/ci/faults_group.log build/ci/flow_group.log

# SUMMARY
for name in function early; do
  grep -h "^SIGNOFF" build/ci/$name.log | tail -1 | sed "s/^/$name: /"
done
passed=$(grep -c "^pass " build/ci/results)
failed=$(grep -vc "^pass " build/ci/results)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 7 ]
