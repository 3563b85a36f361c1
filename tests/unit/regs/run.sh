#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh    Build and run the register unit testbench
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${REGS_BUILD:-$root/build/regs/unit}
bridge=${REGS_BRIDGE:-$root/rtl/apb_bridge.sv}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
  "$root/rtl/ddc_pkg.sv"
  "$root/rtl/clk_gate.sv"
  "$root/rtl/sync2.sv"
  "$root/rtl/rst_sync.sv"
  "$bridge"
  "$root/rtl/ddc_regs.sv"
  "$root/tests/unit/regs/regs_tb.sv"
  "$cells"
)

mkdir -p "$out"

status=0

# Verilator, two random start states
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
  --top-module regs_tb --Mdir "$out/verilator" -o regs_tb "${sources[@]}" \
  > "$out/verilator_build.log" 2>&1; then
  echo "verilator: build failed, see $out/verilator_build.log"
  exit 1
fi

for seed in 1 7; do
  log="$out/verilator_seed$seed.log"
  "$out/verilator/regs_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
  result=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  echo "verilator seed $seed: ${result:-no result}"
  [[ "$result" == "BENCH PASS"* ]] || status=1
done

# Icarus, four-state
if ! iverilog -g2012 -o "$out/regs_tb.vvp" -s regs_tb "${sources[@]}" > "$out/icarus_build.log" 2>&1; then
  echo "icarus: build failed, see $out/icarus_build.log"
  exit 1
fi
vvp -n "$out/regs_tb.vvp" > "$out/icarus.log" 2>&1 || true
result=$(grep -E "BENCH (PASS|FAIL)" "$out/icarus.log" | tail -1 || true)
echo "icarus: ${result:-no result}"
[[ "$result" == "BENCH PASS"* ]] || status=1

exit $status
