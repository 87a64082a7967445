#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Each step runs even when an earlier one failed, and its log stays under build/ci.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

mkdir -p build/ci

# FUNCTION
step reference make reference
step four_state make four-state
step formal make formal
step function signoff run signoff/lle.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# FLOW THROUGH GLOBAL PLACEMENT
step flow make flow-ci
step early signoff run signoff/lle.toml --early build/flow/results/asap7/lle/base/3_3_place_gp.odb --out build/signoff/early

# SUMMARY
for name in function early; do
  grep -h "^SIGNOFF" build/ci/$name.log | tail -1 | sed "s/^/$name: /"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
