#!/bin/sh
# Build and run the two-node ring chain test with Icarus Verilog
here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../rtl"
build=${BUILD_DIR:-build/ring_chain}
node=${RING_NODE:-$rtl/scu_ring_node.sv}
mkdir -p "$build"

echo "ring_chain: compiling $node"
if ! iverilog -g2012 -o "$build/ring_chain.vvp" -s ring_chain_tb \
  "$rtl/scu_sync.sv" "$rtl/scu_reset_sync.sv" "$rtl/scu_clock_gate.sv" "$node" \
  "$here/ring_chain_stub.sv" "$here/ring_chain_tb.sv"; then
  echo "FAIL (compile)"
  exit 1
fi

echo "ring_chain: running"
vvp -n "$build/ring_chain.vvp" > "$build/ring_chain.log" 2>&1
cat "$build/ring_chain.log"
if grep -q '^PASS$' "$build/ring_chain.log"; then
  exit 0
fi
grep -q '^FAIL' "$build/ring_chain.log" || echo "FAIL (no verdict)"
exit 1
