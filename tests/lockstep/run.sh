#!/bin/sh
# Lockstep simulation of the RTL against a netlist
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mutate=${MUTATE:-0}
if [ "$1" = "--mutate" ]; then
  mutate=1
  shift
fi
netlist=${1:-$root/build/scu/final.v}
build=${BUILD_DIR:-build/lockstep}
seeds=${SEEDS:-1 2 3 4}
cycles=${CYCLES:-100000}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ "$mutate" = 1 ]; then
  build=$build/mutate
fi
mkdir -p "$build"

echo "lockstep: the RTL and $netlist run side by side from reset on the same random stimulus"
echo "lockstep: every output but scan_out is compared in every clk cycle, for seeds $seeds of $cycles cycles each"
echo "lockstep: odd seeds start with every flop and macro word at zero, even seeds from random values"

if [ ! -f "$netlist" ]; then
  echo "lockstep: FAIL no netlist at $netlist"
  exit 1
fi

echo "lockstep: writing cell models from the typical Liberty"
libs=""
for vt in RVT LVT SLVT; do
  for file in "$lib"/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*; do
    libs="$libs read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$libs write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1

# Model each clock gate as a latch on the low phase and an AND, because Liberty gives no function
: > "$build/clock_gates.v"
for cell in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$netlist" | sort -u); do
  cat >> "$build/clock_gates.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

EOF
done

echo "lockstep: renaming the netlist top to scu_netlist"
sed 's/^module scu (/module scu_netlist (/' "$netlist" > "$build/netlist.v"
if ! grep -q '^module scu_netlist (' "$build/netlist.v"; then
  echo "lockstep: FAIL no module scu in $netlist"
  exit 1
fi

# Turn the first NAND2 of MAC column 0 into a NOR2, to show that the comparison catches it
if [ "$mutate" = 1 ]; then
  awk '!done && /^ *NAND2x1_ASAP7_75t_[RLS]+ \\u_mac_array\.g_band\[0\]\.g_column\[0\]\.u_column\// {
         sub(/NAND2x1/, "NOR2x1"); done = 1; print "lockstep: " $2 " made a NOR2x1" > "/dev/stderr"
       }
       { print }
       END { exit !done }' "$build/netlist.v" > "$build/netlist_mutated.v" || {
    echo "lockstep: FAIL no NAND2 in MAC column 0 to mutate"
    exit 1
  }
  mv "$build/netlist_mutated.v" "$build/netlist.v"
fi

echo "lockstep: building the simulation"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY -j 4 \
  --timescale 1ns/1ps --top-module lockstep_tb -Mdir "$build/obj" \
  "$build/cells.v" "$build/clock_gates.v" "$root"/sim/macros/*.sv "$build/netlist.v" \
  "$root"/rtl/*.sv "$root/tb/scu_axi_memory.sv" "$root/tb/scu_ring_master.sv" \
  "$here/lockstep_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "lockstep: FAIL the simulation does not build"
  exit 1
}
echo "lockstep: built in $(($(date +%s) - start)) s"

# Run up to four seeds at a time
start=$(date +%s)
running=0
for seed in $seeds; do
  options="+seed=$seed +cycles=$cycles"
  if [ $((seed % 2)) -eq 0 ]; then
    options="$options +start=random +verilator+rand+reset+2 +verilator+seed+$seed"
  fi
  stdbuf -oL "$build/obj/Vlockstep_tb" $options 2>&1 | tee "$build/seed$seed.log" |
    sed -u -n "s/^lockstep: /lockstep: seed $seed: /p" &
  running=$((running + 1))
  if [ "$running" -ge 4 ]; then
    wait
    running=0
  fi
done
wait
echo "lockstep: simulated in $(($(date +%s) - start)) s"

# Collect the verdicts
failed=""
for seed in $seeds; do
  if ! tail -n 5 "$build/seed$seed.log" | grep -q '^lockstep: PASS$'; then
    failed="$failed $seed"
  fi
done
if [ -n "$failed" ]; then
  for seed in $failed; do
    verdict=$(sed -n 's/^lockstep: FAIL //p' "$build/seed$seed.log" | head -1)
    echo "lockstep: seed $seed: FAIL ${verdict:-without a verdict, see $build/seed$seed.log}"
  done
  echo "lockstep: FAIL seeds$failed"
  exit 1
fi
echo "lockstep: PASS"
