#!/bin/sh
# Scan shift simulation of a netlist with Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-$root/build/scu/final.v}
build=${BUILD_DIR:-build/scan_shift}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$build"

if [ ! -f "$netlist" ]; then
  echo "scan_shift: FAIL no netlist at $netlist"
  exit 1
fi

echo "scan_shift: writing cell models from the typical Liberty"
libs=""
for vt in RVT LVT SLVT; do
  for file in "$lib"/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*; do
    libs="$libs read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$libs write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1

echo "scan_shift: tracing the chains in $netlist"
trace=0
python3 "$here/trace_chains.py" "$netlist" --models "$build/cells.v" \
  --header "$build/chains.svh" --wrapper "$build/dut.sv" --clock-gates "$build/clock_gates.v" || trace=1

echo "scan_shift: building the simulation"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 4 \
  --top-module scan_shift_tb -I"$build" -Mdir "$build/obj" \
  "$build/cells.v" "$build/clock_gates.v" "$root"/sim/macros/*.sv "$netlist" "$build/dut.sv" \
  "$here/scan_shift_tb.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "scan_shift: FAIL the simulation does not build"; exit 1; }

echo "scan_shift: shifting"
"$build/obj/Vscan_shift_tb" | tee "$build/scan_shift.log"
if [ "$trace" -ne 0 ]; then
  echo "scan_shift: FAIL the chain trace found faults"
  exit 1
fi
grep -q '^scan_shift: [0-9]* passed, 0 failed$' "$build/scan_shift.log"
