#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

patch_files=()
while [ $# -gt 0 ]; do
  [ "$1" = "--patch" ] && [ $# -ge 2 ] || fail "usage: $0 [--patch FILE]..."
  [ -f "$2" ] || fail "no patch $2"
  patch_files+=("$(realpath "$2")")
  shift 2
done

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

build=build/reference/four_state
rm -rf "$build"
mkdir -p "$build"

# SOURCES, patched in a copy when asked
source_root=$root
if [ ${#patch_files[@]} -gt 0 ]; then
  source_root=$root/$build/source
  mkdir -p "$source_root"
  cp -r rtl "$source_root/rtl"
  for patch_file in "${patch_files[@]}"; do
    echo "four-state: patch $patch_file"
    patch -p1 -d "$source_root" < "$patch_file" >> "$build/patch.log" 2>&1 \
      || fail "patch $patch_file does not apply (see $build/patch.log)"
  done
fi

files=$(python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
sources=()
for file in $files; do
  sources+=("$source_root/$file")
done
shopt -s nullglob
macros=("$source_root"/rtl/macros/*.v "$source_root"/rtl/macros/*.sv)
shopt -u nullglob
[ ${#macros[@]} -gt 0 ] || fail "no macro models in rtl/macros"

# The kit's clock gate is a cell without an Icarus model
if ! grep -q "module ICGx1_ASAP7_75t_L" "${macros[@]}"; then
  macros+=(tb/four_state_icg.v)
fi

# COMPILE
iverilog -g2012 -s four_state_tb -o "$build/four_state.vvp" \
  tb/four_state_tb.sv "${sources[@]}" "${macros[@]}" > "$build/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  head -20 "$build/compile.log"
  fail "iverilog cannot compile the design (see $build/compile.log)"
fi

# SIMULATE
timeout 600 vvp -n "$build/four_state.vvp" > "$build/simulation.log" 2>&1
simulation_status=$?
grep '^four-state: ' "$build/simulation.log"
verdict=$(grep '^FOUR-STATE ' "$build/simulation.log" | tail -1)
[ $simulation_status -eq 0 ] || fail "vvp exited with status $simulation_status (see $build/simulation.log)"
[ -n "$verdict" ] || fail "no verdict in $build/simulation.log"
echo "$verdict"
case "$verdict" in
  "FOUR-STATE PASS:"*) exit 0 ;;
  *) exit 1 ;;
esac
