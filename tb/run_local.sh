#!/usr/bin/env bash
# ======================================================================
# run_local.sh                  Local build and runs of the testbench
# ======================================================================
# Usage: tb/run_local.sh [test ...]   (all tests when none is named)
set -euo pipefail
cd "$(dirname "$0")/.."

build=${MIB_TB_BUILD:-build/tb/local}
all_tests="workload inphase spaced6 idle lengths ecc_single ecc_double ecc_forward reset_core reset_mgmt reset_both wide"
tests=${*:-$all_tests}
mkdir -p "$build"

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------
packages=$(ls rtl/mib_pkg.sv rtl/*_pkg.sv | awk '!seen[$0]++')
sources=$(ls rtl/mib_*.sv | grep -v '_pkg\.sv$')
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --top-module mib_engine_tb --Mdir "$build/obj" -o mib_engine_tb \
  $packages $sources tb/mib_tb_pkg.sv tb/models/*.sv tb/mib_engine_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
# reset_both starts from random register values, as the gate-level runs do.
status=0
for test in $tests; do
  extra=""
  [ "$test" = reset_both ] && extra="+verilator+rand+reset+2"
  start=$(date +%s.%N)
  "$build/obj/mib_engine_tb" +verilator+seed+1 $extra +test="$test" +period_ns=1 > "$build/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- \|^FIGURE ' "$build/$test.log" | grep -v '^$' | tail -1)
  printf '%-12s %6.2f s  %s\n' "$test" "$seconds" "$verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
