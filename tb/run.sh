#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh    Build the top-level testbench and run every run
# -----------------------------------------------------------------------------
# Usage: tb/run.sh [RUN ...]     (default: every run; a run is its plusargs with
#                                 spaces replaced by commas, e.g. test=migrate,seed=2)
# TB_OUT sets the build folder (build/tb) and TB_JOBS the Verilator threads (2).
set -u
cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tb}
period_ns=0.909
runs=(
  "+test=workload"
  "+test=traffic"
  "+test=traffic +seed=2"
  "+test=migrate"
  "+test=migrate +seed=2"
  "+test=lockstep"
  "+test=tag"
  "+test=channel_reset"
  "+test=apb_reset"
  "+test=codec"
  "+test=ordering"
  "+test=timing_review"
)

# Sources: packages first, the SRAM model, then cell models if the RTL uses kit cells
rtl=$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$')
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=${CELL_MODELS:-$(ls tb/cells/*.sv 2>/dev/null || echo "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v")}
bench="tb/ddc_tb_pkg.sv tb/sc_ctrl_model.sv tb/mesh_stop_model.sv tb/apb_master.sv tb/dorab_ddc_tb.sv"
# White-box checks, which the sign-off's bench leaves out
gate_checks="tb/pipeline_gate_check.sv tb/erasure_gate_check.sv tb/gate_binds.sv"
datapath_checks="tb/discard_check.sv tb/write_data_check.sv tb/datapath_binds.sv"

mkdir -p "$out"
echo "build: verilator into $out/obj"
if ! verilator --binary --timing -j "${TB_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     --top-module dorab_ddc_tb --Mdir "$out/obj" -o simv \
     $rtl tb/fakeram_256x64.sv $cells $bench $gate_checks $datapath_checks > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "build FAILED (see $out/build.log)"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
printf '%-26s %-8s %8s\n' run verdict seconds
for args in "${runs[@]}"; do
  name=$(echo "${args//+/}" | tr ' ' ',')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/simv" $args +gate_checks +discard_checks +write_data_checks +period_ns=$period_ns > "$out/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$out/$name.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-26s %-8s %8.1f\n' "$name" "$verdict" "$seconds"
  grep '^FIGURE' "$out/$name.log" | sed 's/^/    /'
done
printf 'total %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
