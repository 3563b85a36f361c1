#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh    Build and run the control unit and smoke testbenches
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CTRL_BUILD:-$root/build/ctrl}
here=$root/tests/unit/ctrl

packages=("$root/rtl/ddc_pkg.sv" "$root/rtl/ctrl_pkg.sv")
modules=()
for file in "$root"/rtl/*.sv; do
  case "$(basename "$file")" in
    ddc_pkg.sv|ctrl_pkg.sv) ;;
    *) modules+=("$file") ;;
  esac
done

mkdir -p "$out"
cd "$root"
status=0

for bench in sc_port_tb ctrl_smoke_tb; do
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module "$bench" --Mdir "$out/$bench" -o "$bench" \
    "${packages[@]}" "${modules[@]}" "$root/tb/fakeram_256x64.sv" \
    "$here/kit_cells.sv" "$here/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $out/$bench.build.log"
    status=1
    continue
  fi
  "$out/$bench/$bench" > "$out/$bench.log" 2>&1 || true
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/$bench.log" | tail -1 || true)
  echo "$bench: ${result:-no result}"
  [[ "$result" == *" 0 failed" ]] || status=1
done

# Icarus, four-state handshakes after reset
if iverilog -g2012 -gno-assertions -o "$out/reset_x_tb.vvp" -s reset_x_tb \
  "${packages[@]}" "${modules[@]}" "$root/tb/fakeram_256x64.sv" \
  "$here/kit_cells.sv" "$here/reset_x_tb.sv" > "$out/reset_x_tb.build.log" 2>&1; then
  vvp -n "$out/reset_x_tb.vvp" > "$out/reset_x_tb.log" 2>&1 || true
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/reset_x_tb.log" | tail -1 || true)
  echo "reset_x_tb: ${result:-no result}"
  [[ "$result" == *" 0 failed" ]] || status=1
else
  echo "reset_x_tb: build failed, see $out/reset_x_tb.build.log"
  status=1
fi

exit $status
