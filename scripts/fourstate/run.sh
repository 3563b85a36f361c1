#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh    Four-state reset simulation of dorab_ddc in Icarus
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${FOURSTATE_RTL:-$root/rtl}
out=${FOURSTATE_BUILD:-$root/build/fourstate}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FOURSTATE FAIL: $1"
  exit 1
}

# ------------------------------------------------------------------------------
# Elaborate
# ------------------------------------------------------------------------------
# Icarus cannot parse parts of the RTL (concurrent assertions, function calls
# in generate port maps), so Yosys elaborates it with the synthesis front end
# and writes it out flat after process conversion, before any optimisation.
# If and case statements then become multiplexers, which pass an unknown
# select on as X, so the check is no more optimistic than the netlist.
sources=("$rtl/ddc_pkg.sv")
for file in "$rtl"/*_pkg.sv; do
  [[ "$file" == */ddc_pkg.sv ]] || sources+=("$file")
done
for file in "$rtl"/*.sv; do
  [[ "$file" == *_pkg.sv ]] || sources+=("$file")
done

cat > "$out/elaborate.ys" <<YS
read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/fakeram_256x64.lib
read_slang --ignore-assertions --top dorab_ddc ${sources[*]}
hierarchy -check -top dorab_ddc
proc
flatten
bwmuxmap
opt_clean
write_verilog -noattr $out/dorab_ddc_flat.v
YS

yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1 ||
  { grep -E "error|ERROR" "$out/elaborate.log" | head -20; fail "the RTL does not elaborate"; }

# ------------------------------------------------------------------------------
# Simulate
# ------------------------------------------------------------------------------
cells=$platform/verilog/stdcell
iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
  "$out/dorab_ddc_flat.v" \
  "$root/tb/fakeram_256x64.sv" \
  "$root/scripts/fourstate/fourstate_tb.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$out/build.log" 2>&1 ||
  { grep -v -i -E "sorry: ifnone|timing checks are not supported" "$out/build.log" | head -20; fail "Icarus cannot build the design"; }

vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1 || true
grep -E "^FAIL|^FOURSTATE" "$out/run.log" || fail "no result, see $out/run.log"
grep -q "^FOURSTATE PASS$" "$out/run.log"
