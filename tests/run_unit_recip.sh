#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/unit/recip
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_recip --Mdir "$build" -o tb_recip \
  "$root"/rtl/gbp_pkg.sv "$root"/rtl/gbp_clock_gate.sv "$root"/rtl/gbp_recip*.sv "$cells" \
  "$root"/tb/unit/tb_recip.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

cd "$root"
python3 model/make_recip_vectors.py "$build/recip_vectors.hex"
"$build"/tb_recip +vectors="$build/recip_vectors.hex" | tee "$build/run.log"
grep -q '^PASS tb_recip' "$build/run.log"
