#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
faults=$root/tests/faults
work_root=${LLE_FAULTS_WORK:-$root/build/own_checks/faults}

# The scripts read WC_LIB_FILES, BC_LIB_FILES, TC_LIB_FILES and PLATFORM_DIR ('make own-checks-faults' sets
# them) and the database named by LLE_DB, LLE_FLOORPLAN_DB and LLE_PARASITICS.
for name in WC_LIB_FILES BC_LIB_FILES TC_LIB_FILES PLATFORM_DIR; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL own checks faults: $name is not set"
    exit 1
  fi
done

# case, script, the line that must appear in its report, and how the bad input is made: a patch,
# a limit in the environment, or a Tcl script that writes a damaged copy of the database. Names
# given as arguments run alone.
cases=(
  "clock_slew_limit|clock_report|FAIL slew/core_clk/func/SS|patch"
  "gray_skew_limit|gray_table|FAIL skew/u_eb0.write_gray/SS|LLE_MAX_GRAY_SKEW_PS=1"
  "slvt_limit|check_layout|FAIL slvt_share|LLE_MAX_SLVT_PCT=1"
  "m7_intrusion|check_layout|FAIL m7_clear|database"
)

passed=0
failed=0
for fault in "${cases[@]}"; do
  IFS='|' read -r name script expected input <<< "$fault"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  work=$work_root/$name
  rm -rf "$work"
  mkdir -p "$work"
  settings=(LLE_WORK="$work/sessions" LLE_GRAY_RST="$work/gray_table.rst")

  case $input in
    patch)
      cp -a "$root/constraints" "$work/"
      if ! patch -s -p1 -d "$work" < "$faults/$name.patch"; then
        echo "FAIL $name: the patch does not apply"
        failed=$((failed + 1))
        continue
      fi
      settings+=(LLE_FUNC_SDC="$work/constraints/lle_func.sdc")
      ;;
    database)
      if ! LLE_FAULT_DB="$work/fault.odb" openroad -no_splash -exit "$faults/$name.tcl" > "$work/database.log" 2>&1; then
        echo "FAIL $name: the damaged database was not written, see $work/database.log"
        failed=$((failed + 1))
        continue
      fi
      settings+=(LLE_DB="$work/fault.odb")
      ;;
    *)
      settings+=("$input")
      ;;
  esac

  env "${settings[@]}" openroad -no_splash -exit "$root/scripts/$script.tcl" > "$work/report.txt" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^$expected" "$work/report.txt"; then
    echo "PASS $name: $script exited $status with '$(grep -m1 "^$expected" "$work/report.txt" | cut -c1-120)'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $script exited $status, '$expected' $(grep -c "^$expected" "$work/report.txt") times in $work/report.txt"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
