#!/bin/bash
# Hit latency test: build with Verilator, run warm hits, fail above the limit
set -e
cd "$(dirname "$0")/../.."
limit=${1:-12}
build=${BUILD_DIR:-build}/hit_latency
mkdir -p "$build"

echo "hit_latency: building in $build"
verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal --top-module hit_latency_tb \
  -Mdir "$build/obj" -o hit_latency_tb \
  rtl/*.sv sim/macros/*.sv tb/scu_axi_memory.sv tb/scu_ring_master.sv \
  tests/hit_latency/hit_latency_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "hit_latency: build failed"
  exit 1
}

echo "hit_latency: running with a limit of $limit cycles"
"$build/obj/hit_latency_tb" +limit="$limit" +period_ns=1.0 | tee "$build/run.log" | grep -v "^- "
if grep -q "HIT LATENCY FAIL" "$build/run.log" || ! grep -q "^HIT LATENCY PASS" "$build/run.log"; then
  exit 1
fi
