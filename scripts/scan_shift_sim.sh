#!/usr/bin/env bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_SIM_DIR:-$root/build/scan/sim}
threads=${SCAN_SIM_THREADS:-4}
export TMPDIR=/tmp

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 NETLIST CHAINS"
netlist=$(realpath -e "$1") || fail "netlist $1 is missing"
chains=$(realpath -e "$2") || fail "chain list $2 is missing"
for tool in verilator yosys awk; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# CHAIN LIST
# Lines of chain, position, instance and clock. Positions run from 0 without a gap, and every
# chain keeps one clock.
awk -v out="$work/scan_chains.svh" '
  BEGIN {
    domain["core_clk"] = 0; domain["rx_clk0"] = 1; domain["rx_clk1"] = 2
    domain["rx_clk2"] = 3; domain["rx_clk3"] = 4; domain["ring_clk"] = 5
  }
  NF == 0 { next }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || !($4 in domain) {
    print "line " NR " is not chain, position, instance, clock: " $0; bad = 1; next
  }
  {
    chain = $1 + 0
    if (chain > 15) { print "line " NR ": chain " chain " out of 0 to 15"; bad = 1; next }
    if ($2 + 0 != length_of[chain]) { print "line " NR ": chain " chain " position " $2 ", expected " length_of[chain] + 0; bad = 1 }
    if (chain in clock && clock[chain] != $4) { print "line " NR ": chain " chain " changes clock to " $4; bad = 1 }
    clock[chain] = $4
    length_of[chain]++
    flops++
  }
  END {
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in clock)) { print "chain " chain " is missing"; bad = 1 }
    }
    if (bad) exit 1
    lengths = ""; domains = ""
    for (chain = 0; chain < 16; chain++) {
      lengths = lengths (chain ? ", " : "") length_of[chain]
      domains = domains (chain ? ", " : "") domain[clock[chain]]
    }
    print "localparam int CHAIN_LENGTH [16] = '\''{" lengths "};" > out
    print "localparam int CHAIN_DOMAIN [16] = '\''{" domains "};" > out
    print flops
  }' "$chains" > "$work/chains.log" || fail "chain list $chains: $(head -3 "$work/chains.log" | tr '\n' ' ')"
listed=$(tail -1 "$work/chains.log")

# The netlist's scan flops must be the ones listed.
scan_flops=$(grep -cE '^\s*SDFH[A-Za-z0-9_]+\s' "$netlist")
[ "$scan_flops" -eq "$listed" ] || fail "the netlist has $scan_flops SDFH flops, the chain list $listed"

# CELL MODELS
# Standard cells from the slow Liberty of each flavour. Yosys leaves out the clock gates, whose
# model is written here: the enable is latched while the clock is low. Cells without signal
# pins (taps, fillers) get an empty module.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
{
  for group in AO INVBUF OA SIMPLE SEQ; do
    for flavour in LVT RVT SLVT; do
      for file in "$lib"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*; do
        echo "read_liberty -ignore_miss_func $file"
      done
    done
  done
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null 2>&1 || fail "yosys could not read the Liberty files, see $work/cells.log"

masters=$(awk '/^[[:space:]]*[A-Za-z][A-Za-z0-9_]*[[:space:]]+[\\A-Za-z_]/ && $1 !~ /^(module|input|output|wire|inout|assign|endmodule)$/ { print $1 }' "$netlist" | sort -u)
{
  for master in $masters; do
    if grep -q "^module $master(" "$work/cells.v"; then
      continue
    elif [[ $master == ICG* ]]; then
      cat <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
    elif [ -f "$root/rtl/macros/$master.v" ] || [ "$master" = lle_top ]; then
      continue
    elif ! grep -qE "^\s*$master\s+\S+\s*\(\s*\)\s*;" "$netlist"; then
      echo "no model for $master" >&2
      exit 1
    elif grep -qE "^\s*$master\s+\S+\s*\(\s*\.\S" "$netlist"; then
      echo "no model for $master, which has signal pins" >&2
      exit 1
    else
      echo "module $master (); endmodule"
    fi
  done
} > "$work/extra_cells.v" 2> "$work/extra_cells.log" || fail "$(cat "$work/extra_cells.log")"
macros=$(for master in $masters; do [ -f "$root/rtl/macros/$master.v" ] && echo "$root/rtl/macros/$master.v"; done)

# BUILD
verilator --binary --timing -j "$threads" -O1 --top-module scan_shift_tb --Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique -CFLAGS -O1 -I"$work" \
  "$root/tests/scan/scan_shift_tb.sv" "$work/cells.v" "$work/extra_cells.v" $macros "$netlist" \
  > "$work/build.log" 2>&1 || fail "verilator could not build the bench, see $work/build.log"
built=$(date +%s)

# RUN
# Flops start from random values, and the first L outputs of each chain are not judged.
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+${SCAN_SIM_SEED:-1} > "$work/run.log" 2>&1
status=$?
grep -E '^Chain [0-9]+:|^Scan shift' "$work/run.log"
end=$(date +%s)
echo "Scan shift simulation: build $((built - start)) s, run $((end - built)) s"
[ $status -eq 0 ] || fail "the bench exited $status, see $work/run.log"
grep -q '^Scan shift passed: 16 chains' "$work/run.log" || fail "no pass line in $work/run.log"
