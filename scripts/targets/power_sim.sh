#!/usr/bin/env bash
# ======================================================================
# power_sim.sh                  Workload and idle activity on netlists
# ======================================================================
# Usage: scripts/targets/power_sim.sh mib_bank OUT_DIR
set -euo pipefail
level=$1
out=$2
build=${MIB_BUILD:-build}
cells=$build/targets/cells
mkdir -p "$out"

fail() { echo "FAIL  power_sim $level: $*"; exit 1; }
figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$2" | tail -1; }
bench_verdict() { grep -x 'BENCH PASS\|BENCH FAIL.*' "$1" | tail -1; }

for file in "$build/mib_bank/final.v" "$cells/cells.v" "$cells/clock_gates.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
packages="rtl/mib_pkg.sv rtl/mib_secded_pkg.sv"
rtl=$(python3 -c "
import json
files = json.load(open('designs/mib_engine.json'))['files']
print(' '.join(f for f in files if f not in ('rtl/mib_pkg.sv', 'rtl/mib_secded_pkg.sv')))")
engine_rtl=$(echo "$rtl" | tr ' ' '\n' | grep -vx 'rtl/mib_bank.sv' | tr '\n' ' ')
bench="tb/mib_tb_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/mib_engine_tb.sv"
probe=scripts/targets/mib_power_tb.sv

# The bank's netlist stands at u_bank0 to u_bank3 under the top's RTL,
# and u_bank0 is dumped. The top is measured by engine_power.sh.
[ "$level" = mib_bank ] || fail "unknown level"
design="$cells/cells.v $cells/clock_gates.sv $engine_rtl $build/mib_bank/final.v"
scope=mib_engine_tb.dut.u_bank0

# The netlist gives about 250 MB of C++, which is built without
# optimization. Every run still takes well under a minute.
flags=(--binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
       --top-module mib_engine_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
run=(+verilator+seed+1 +test=workload +period_ns=1)

# ---------------------------------------------------------------
# Windows from the RTL run
# ---------------------------------------------------------------
start=$SECONDS
verilator "${flags[@]}" --Mdir "$out/rtl_obj" -o rtl_sim $packages $rtl $bench $probe \
  > "$out/rtl_build.log" 2>&1 || fail "RTL build, see $out/rtl_build.log"
"$out/rtl_obj/rtl_sim" "${run[@]}" > "$out/rtl.log" 2>&1 || true
[ "$(bench_verdict "$out/rtl.log")" = "BENCH PASS" ] || fail "the RTL run did not pass, see $out/rtl.log"
workload_start=$(figure workload_start_ns "$out/rtl.log")
workload_end=$(figure workload_end_ns "$out/rtl.log")
idle_start=$(figure idle_start_ns "$out/rtl.log")
idle_end=$(figure idle_end_ns "$out/rtl.log")
[ -n "$workload_start" ] && [ -n "$workload_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "the RTL run printed no windows, see $out/rtl.log"
echo "NOTE  RTL build and run               $((SECONDS - start)) s"
echo "NOTE  windows                         workload $workload_start to $workload_end ns, idle $idle_start to $idle_end ns"

# ---------------------------------------------------------------
# Trace selection
# ---------------------------------------------------------------
# Verilator 5.046 stops with an internal error in V3Localize, or faults,
# when it traces the nets of the clock trees, which the bench's clock
# task drives, so every name that holds "clk" is left out. STA gives the
# free-running tree the clock's activity and carries each clock gate's
# traced output through the buffers below it. The SRAM arrays and the
# internal nets of the cell models hold no pins.
cat > "$out/trace.vlt" <<VLT
\`verilator_config
tracing_off -scope "*"
tracing_on  -scope "$scope"
tracing_off -scope "*clk*"
tracing_off -scope "*.memory"
tracing_off -scope "*._?_"
tracing_off -scope "*._??_"
tracing_off -scope "*._???_"
VLT

# ---------------------------------------------------------------
# Netlist build and runs
# ---------------------------------------------------------------
start=$SECONDS
verilator "${flags[@]}" --trace --trace-underscore --Mdir "$out/gate_obj" -o gate_sim "$out/trace.vlt" \
  $packages $design $bench $probe > "$out/gate_build.log" 2>&1 || fail "netlist build, see $out/gate_build.log"
echo "NOTE  netlist build                   $((SECONDS - start)) s"

# The whole run checks the bench and measures the read latency. Each
# window run dumps its window and stops at its end.
start=$SECONDS
rm -f "$out/workload.vcd" "$out/idle.vcd"
"$out/gate_obj/gate_sim" "${run[@]}" > "$out/gate.log" 2>&1 &
whole_pid=$!
"$out/gate_obj/gate_sim" "${run[@]}" +vcd="$out/workload.vcd" \
  +dump_start_ns="$workload_start" +dump_end_ns="$workload_end" > "$out/gate_workload.log" 2>&1 &
workload_pid=$!
"$out/gate_obj/gate_sim" "${run[@]}" +vcd="$out/idle.vcd" \
  +dump_start_ns="$idle_start" +dump_end_ns="$idle_end" > "$out/gate_idle.log" 2>&1 &
idle_pid=$!
wait $whole_pid || fail "netlist run, see $out/gate.log"
wait $workload_pid || fail "workload window run, see $out/gate_workload.log"
wait $idle_pid || fail "idle window run, see $out/gate_idle.log"
echo "NOTE  netlist runs                    $((SECONDS - start)) s, three in parallel"

for file in "$out/workload.vcd" "$out/idle.vcd"; do
  [ -s "$file" ] || fail "no activity in $file"
done

# ---------------------------------------------------------------
# Netlist against RTL
# ---------------------------------------------------------------
[ "$(bench_verdict "$out/gate.log")" = "BENCH PASS" ] || fail "the netlist run did not pass, see $out/gate.log"
for name in workload_start_ns workload_end_ns idle_start_ns idle_end_ns accepted_per_kcycle stall_cycles cycles; do
  rtl_figure=$(figure $name "$out/rtl.log")
  gate_figure=$(figure $name "$out/gate.log")
  [ "$rtl_figure" = "$gate_figure" ] || fail "$name is $gate_figure on the netlist and $rtl_figure on the RTL"
done
echo "NOTE  netlist against RTL             accepted_per_kcycle $(figure accepted_per_kcycle "$out/gate.log"), stall_cycles $(figure stall_cycles "$out/gate.log"), cycles $(figure cycles "$out/gate.log"), both BENCH PASS"

cat > "$out/windows.tcl" <<TCL
set workload_start_ns $workload_start
set workload_end_ns   $workload_end
set idle_start_ns     $idle_start
set idle_end_ns       $idle_end
set activity_scope    ${scope//./\/}
TCL
grep 'FIGURE read_latency' "$out/gate.log" > "$out/read_latency.txt" || fail "no read latency figures"
echo "PASS  power_sim $level                activity in $out/workload.vcd and $out/idle.vcd"
