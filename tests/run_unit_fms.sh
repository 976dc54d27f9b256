#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/unit/fms
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_fms --Mdir "$build" -o tb_fms \
  "$root"/rtl/gbp_pkg.sv "$root"/rtl/gbp_clock_gate.sv "$root"/rtl/gbp_fms*.sv "$cells" \
  "$root"/tb/unit/tb_fms.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

cd "$root"
python3 model/make_fms_vectors.py "$build/fms_vectors.hex"
"$build"/tb_fms +vectors="$build/fms_vectors.hex" | tee "$build/run.log"
grep -q '^PASS tb_fms' "$build/run.log"
