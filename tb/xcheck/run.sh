#!/usr/bin/env bash
# ======================================================================
# run.sh                        Four-state reset check in Icarus
# ======================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${MIB_XCHECK_BUILD:-build/tb/xcheck}
mkdir -p "$build"
packages=$(ls rtl/mib_pkg.sv rtl/*_pkg.sv | awk '!seen[$0]++')
sources=$(ls rtl/mib_*.sv | grep -v '_pkg\.sv$')
iverilog -g2012 -s mib_xcheck_tb -o "$build/xcheck.vvp" \
  $packages $sources tb/mib_tb_pkg.sv tb/models/*.sv tb/xcheck/mib_xcheck_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "XCHECK FAIL build"; exit 1; }

vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -qx "XCHECK PASS" "$build/run.log" && ! grep -q "XCHECK FAIL" "$build/run.log"
