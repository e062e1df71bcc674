#!/usr/bin/env bash
# ======================================================================
# power_sim.sh                  Workload and idle activity on netlists
# ======================================================================
# Usage: scripts/targets/power_sim.sh LEVEL OUT_DIR   (LEVEL mib_bank or mib_engine)
set -euo pipefail
level=$1
out=$2
build=${MIB_BUILD:-build}
cells=$build/targets/cells
mkdir -p "$out"

fail() { echo "FAIL  power_sim $level: $*"; exit 1; }

for file in "$build/mib_bank/final.v" "$cells/cells.v" "$cells/clock_gates.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
# The bank's netlist stands at u_bank0 to u_bank3. At the top level
# the engine's own netlist replaces the rest of the RTL as well.
packages="rtl/mib_pkg.sv rtl/mib_secded_pkg.sv"
engine_rtl=$(python3 -c "
import json
files = json.load(open('designs/mib_engine.json'))['files']
print(' '.join(f for f in files if f not in ('rtl/mib_bank.sv', 'rtl/mib_pkg.sv', 'rtl/mib_secded_pkg.sv')))")
bench="tb/mib_tb_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/mib_engine_tb.sv"
wrapper=scripts/targets/mib_power_tb.sv
if [ "$level" = mib_bank ]; then
  design="$engine_rtl $build/mib_bank/final.v"
  dump_engine=0
elif [ "$level" = mib_engine ]; then
  [ -f "$build/mib_engine/final.v" ] || fail "missing $build/mib_engine/final.v, the top is not routed yet"
  design="$build/mib_engine/final.v $build/mib_bank/final.v"
  dump_engine=1
else
  fail "unknown level"
fi

cat > "$out/trace.vlt" <<VLT
\`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gates.sv"
tracing_off -file "*/tb/*"
VLT

# Localization stops Verilator with an internal error on the bench once
# it is not the top module. The bench compiles to one very large C++
# function, which takes over ten minutes with optimization, so the C++ is
# built without it.
flags=(--binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
       --top-module mib_power_tb -GDUMP_ENGINE=$dump_engine -fno-localize
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

# ---------------------------------------------------------------
# Windows from the RTL run
# ---------------------------------------------------------------
verilator "${flags[@]}" --Mdir "$out/rtl_obj" -o rtl_sim \
  $packages $(python3 -c "import json; print(' '.join(json.load(open('designs/mib_engine.json'))['files'][2:]))") \
  $bench $wrapper > "$out/rtl_build.log" 2>&1 || fail "RTL build, see $out/rtl_build.log"
"$out/rtl_obj/rtl_sim" +verilator+seed+1 +test=workload +period_ns=1 > "$out/rtl.log" 2>&1 || true
figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$2" | tail -1; }
workload_start=$(figure workload_start_ns "$out/rtl.log")
workload_end=$(figure workload_end_ns "$out/rtl.log")
idle_start=$(figure idle_start_ns "$out/rtl.log")
idle_end=$(figure idle_end_ns "$out/rtl.log")
[ -n "$workload_start" ] && [ -n "$workload_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "the RTL run printed no windows, see $out/rtl.log"
echo "windows: workload $workload_start to $workload_end ns, idle $idle_start to $idle_end ns"

# ---------------------------------------------------------------
# Netlist build and runs
# ---------------------------------------------------------------
verilator "${flags[@]}" --trace --Mdir "$out/gate_obj" -o gate_sim "$out/trace.vlt" \
  $packages $cells/cells.v $cells/clock_gates.sv $design $bench $wrapper \
  > "$out/gate_build.log" 2>&1 || fail "netlist build, see $out/gate_build.log"

# The workload run stops at the end of its window. The idle run goes
# one nanosecond past its window, so that the bench prints every figure.
"$out/gate_obj/gate_sim" +verilator+seed+1 +test=workload +period_ns=1 \
  +vcd="$out/workload.vcd" +dump_start_ns="$workload_start" +dump_end_ns="$workload_end" \
  > "$out/gate_workload.log" 2>&1 &
workload_pid=$!
"$out/gate_obj/gate_sim" +verilator+seed+1 +test=workload +period_ns=1 \
  +vcd="$out/idle.vcd" +dump_start_ns="$idle_start" +dump_end_ns="$((idle_end + 1))" \
  > "$out/gate_idle.log" 2>&1 &
idle_pid=$!
wait $workload_pid || fail "workload run, see $out/gate_workload.log"
wait $idle_pid || fail "idle run, see $out/gate_idle.log"

# The netlist must reproduce the RTL's windows and throughput.
for name in workload_start_ns workload_end_ns idle_start_ns idle_end_ns accepted_per_kcycle stall_cycles; do
  rtl=$(figure $name "$out/rtl.log")
  gate=$(figure $name "$out/gate_idle.log")
  [ "$rtl" = "$gate" ] || fail "$name is $gate on the netlist and $rtl on the RTL"
done
if grep -q 'BENCH FAIL' "$out/gate_idle.log"; then
  echo "note: the bench reported failures on the netlist before the stop, see $out/gate_idle.log"
fi

cat > "$out/windows.tcl" <<TCL
set workload_start_ns $workload_start
set workload_end_ns   $workload_end
set idle_start_ns     $idle_start
set idle_end_ns       $idle_end
TCL
grep 'FIGURE read_latency' "$out/gate_idle.log" > "$out/read_latency.txt" || fail "no read latency figures"
echo "activity written to $out/workload.vcd and $out/idle.vcd"
