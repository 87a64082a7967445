#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work_root=${BENCH_FAULTS_WORK:-$root/build/bench_faults}

# patch, bench run, and the start of the BENCH FAIL line it must print; names given as arguments run alone
faults=(
  "template_refetch credits flit [0-9]* word [0-9] holds"
  "template_read_half credits template read while the queue waits for credits"
  "ring_reset_answer_data ring_access command 1 answered with status 2 and data 00000000"
  "handshake_hold ring_access ID read across a core reset returns"
  "fault_write_data ring_access fault entry"
  "fault_write_data reset_alone address"
  "discard_sticky reset_alone no ring response"
  "ring_second_request ring_access ring request [0-9a-f]* for this station at ring edge"
  "skew_beyond_limit skew_fast alignment word of device slot [0-9]* reached the four lanes over"
)

mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))")

# copy of rtl and tb with an optional patch, and the bench built from it
build_copy() {
  local work=$1
  local patch_file=$2
  local sources=()
  rm -rf "$work"
  mkdir -p "$work"
  cp -a "$root/rtl" "$root/tb" "$work/"
  if [ -n "$patch_file" ] && ! patch -s -p1 -d "$work" < "$patch_file"; then
    echo "the patch does not apply"
    return 1
  fi
  for file in "${files[@]}"; do
    sources+=("$work/$file")
  done
  if ! (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$work/obj" --top-module lle_tb -o bench -I"$work/rtl" -I"$work/tb" \
        "$work"/rtl/macros/*.v "$work/tb/four_state_icg.v" "${sources[@]}" \
        "$work/tb/lle_tb_pkg.sv" "$work/tb/lle_tb.sv") > "$work/build.log" 2>&1; then
    echo "the bench does not build, see $work/build.log"
    return 1
  fi
}

run_bench() {
  (cd "$root" && "$1/obj/bench" +verilator+seed+1 +test="$2" +period_ns=0.941) > "$1/$2.log" 2>&1
}

passed=0
failed=0

# every run used below passes without a patch
selected=()
for fault in "${faults[@]}"; do
  read -r name run expected <<< "$fault"
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    selected+=("$fault")
  fi
done
runs=$(for fault in "${selected[@]}"; do read -r name run expected <<< "$fault"; echo "$run"; done | sort -u)
if ! message=$(build_copy "$work_root/unpatched" ""); then
  echo "FAIL unpatched: $message"
  exit 1
fi
for run in $runs; do
  run_bench "$work_root/unpatched" "$run"
  if [ "$(tail -n 20 "$work_root/unpatched/$run.log" | grep -c '^BENCH PASS')" -ne 1 ]; then
    echo "FAIL unpatched: $run does not pass, see $work_root/unpatched/$run.log"
    exit 1
  fi
done

built=""
for fault in "${selected[@]}"; do
  read -r name run expected <<< "$fault"
  work=$work_root/$name
  if [[ " $built " != *" $name "* ]]; then
    if ! message=$(build_copy "$work" "$root/tests/faults/$name.patch"); then
      echo "FAIL $name: $message"
      failed=$((failed + 1))
      continue
    fi
    built="$built $name"
  fi
  run_bench "$work" "$run"
  if grep -q "^BENCH FAIL $run: $expected" "$work/$run.log"; then
    echo "PASS $name: $(grep -m1 '^BENCH FAIL' "$work/$run.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no 'BENCH FAIL $run: $expected' in $work/$run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
