#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh    Build and run the codec unit benches
# -----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CODEC_BUILD:-$root/build/codec/unit}
here=$root/tests/unit/codec
mkdir -p "$out"

status=0

# Random vectors from the reference model, beside the committed cases
random_dir=$out/vectors
if ! python3 "$here/model_vectors.py" --out "$random_dir" --count 300 > "$out/model_vectors.log" 2>&1; then
  echo "model vectors: failed, see $out/model_vectors.log"
  status=1
fi

common=(
  "$root/rtl/ddc_pkg.sv"
  "$root/rtl/clk_gate.sv"
  "$here/kit_cells.sv"
)

# name, top, parameters, sources
run_bench() {
  local name=$1 top=$2 params=$3
  shift 3
  local build=$out/$name
  rm -rf "$build"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" $params --Mdir "$build" -o "$top" \
    "${common[@]}" "$@" "$here/codec_ref_pkg.sv" "$here/$top.sv" > "$build.build.log" 2>&1; then
    echo "$name: build failed, see $build.build.log"
    status=1
    return
  fi
  (cd "$root" && "$build/$top" +cases=tests/cases/codec +random="$random_dir") > "$build.log" 2>&1
  grep -E "^(rs10_tb|ls_lane_tb|ls_codec_tb):" "$build.log" | sed "s/^/  /"
  local result
  result=$(grep -E "BENCH (PASS|FAIL)" "$build.log" | tail -1)
  echo "$name: ${result:-no result}"
  [[ "$result" == "BENCH PASS"* ]] || status=1
}

run_bench rs10 rs10_tb "" \
  "$root/rtl/rs10_enc.sv" "$root/rtl/rs10_dec.sv"

run_bench ls_lane ls_lane_tb "" \
  "$root/rtl/ls_enc_lane.sv" "$root/rtl/ls_erasure.sv" "$root/rtl/ls_dec_lane.sv"

for lanes in 2 3; do
  run_bench "ls_codec_lanes$lanes" ls_codec_tb "-GLANES=$lanes" \
    "$root/rtl/ls_enc_lane.sv" "$root/rtl/ls_encoder.sv" "$root/rtl/ls_erasure.sv" \
    "$root/rtl/ls_dec_lane.sv" "$root/rtl/ls_gather.sv" "$root/rtl/ls_codec.sv"
done

exit $status
