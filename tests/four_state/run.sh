#!/bin/sh
# Four-state simulation of the RTL with Icarus Verilog
set -e
here=$(cd "$(dirname "$0")" && pwd)
root="$here/../.."
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-build/four_state}
mkdir -p "$build"

echo "four_state: compiling the RTL and the macro models"
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb \
  "$rtl"/*.sv "$root"/sim/macros/*.sv "$here/four_state_tb.sv" > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" || true
  echo "four_state: FAIL the RTL does not compile in Icarus"
  exit 1
fi

echo "four_state: running"
vvp -n "$build/four_state.vvp" | tee "$build/four_state.log"
grep -q '^four_state: PASS$' "$build/four_state.log"
