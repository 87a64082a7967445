#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/asap7/lle/base
if [ ! -f "$results/3_3_place_gp.odb" ]; then
  echo "FAIL flow faults: no placed run in $results (make flow-ci first)"
  exit 1
fi

# patch, make target in the copy, and the line that must appear in its log; names given as
# arguments run alone
faults=(
  "unconstrained_endpoint flow-check FAIL func/check_setup"
  "unmatched_constraint flow-check FAIL func/read_sdc"
  "macro_overlap flow-ci [ERROR MPL-0041]"
  "macro_edge flow-ci [ERROR MPL-0034]"
  "macro_orientation flow-ci FAIL macro_placement"
  "macro_supply flow-ci FAIL floorplan/check_power_grid_VDD"
  "buffer_supply flow-ci FAIL func/global_connect"
  "scan_chain_clock flow-ci FAIL chain_11"
  "shift_unconstrained flow-check FAIL shift/check_setup"
)

passed=0
failed=0
for fault in "${faults[@]}"; do
  read -r name target expected <<< "$fault"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  work=$root/build/flow/faults/$name
  rm -rf "$work"
  mkdir -p "$work/build/flow"
  cp -a "$root/constraints" "$root/flow" "$root/scripts" "$root/rtl" "$root/design.json" "$work/"
  cp -a "$root/build/flow/results" "$root/build/flow/logs" "$root/build/flow/objects" "$root/build/flow/reports" "$work/build/flow/"

  # The copy's results are taken as up to date, so only the stages after the patched file run.
  find "$work/build/flow" -type f -exec touch {} +
  sleep 1
  if ! patch -s -p1 -d "$work" < "$root/tests/faults/$name.patch"; then
    echo "FAIL $name: the patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  (cd "$work" && make --no-print-directory -f flow/flow.mk "$target") > "$work/fault.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qF "$expected" "$work/fault.log"; then
    echo "PASS $name: $expected"
    passed=$((passed + 1))
  else
    echo "FAIL $name: make $target exited $status, '$expected' $(grep -cF "$expected" "$work/fault.log") times in $work/fault.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
