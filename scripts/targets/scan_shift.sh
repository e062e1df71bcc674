#!/usr/bin/env bash
# ======================================================================
# scan_shift.sh                 Scan shift simulation of one level
# ======================================================================
# Usage: scripts/targets/scan_shift.sh LEVEL OUT_DIR [BANK_NETLIST]
# BANK_NETLIST replaces the bank's final netlist, for a planted fault.
set -euo pipefail
level=$1
out=$2
build=${MIB_BUILD:-build}
cells=$build/targets/cells
bank_netlist=${3:-$build/mib_bank/final.v}
mkdir -p "$out"

fail() { echo "FAIL  scan_shift $level: $*"; exit 1; }

for file in "$bank_netlist" "$build/mib_bank/scan_chains.txt" "$cells/cells.v" "$cells/clock_gates.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# ---------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------
# Top chains 0 to 15 are the banks' chains, four to a bank in order.
# The top's own report gives the rest.
chain_lengths() { awk '$1 == "chain" { print $2, $4 }' "$1"; }
if [ "$level" = mib_bank ]; then
  chain_lengths "$build/mib_bank/scan_chains.txt" > "$out/lengths.txt"
  design="$bank_netlist"
  define=""
elif [ "$level" = mib_engine ]; then
  for file in "$build/mib_engine/final.v" "$build/mib_engine/scan_chains.txt"; do
    [ -f "$file" ] || fail "missing $file, the top is not routed yet"
  done
  { for bank in 0 1 2 3; do
      chain_lengths "$build/mib_bank/scan_chains.txt" | awk -v bank=$bank '{ print 4 * bank + $1, $2 }'
    done
    chain_lengths "$build/mib_engine/scan_chains.txt" | awk '$1 >= 16'; } | sort -n > "$out/lengths.txt"
  design="$build/mib_engine/final.v $bank_netlist"
  define="+define+MIB_SCAN_ENGINE"
else
  fail "unknown level"
fi

chains=$(wc -l < "$out/lengths.txt")
expected=$([ "$level" = mib_bank ] && echo 4 || echo 20)
[ "$chains" -eq "$expected" ] || fail "$chains chains in the reports, $expected expected"
awk '{ length_of[$1] = $2; if ($2 > longest) longest = $2 }
  END {
    printf "localparam int CHAINS = %d;\nlocalparam int LONGEST = %d;\n", NR, longest
    printf "localparam int CHAIN_LENGTH [0:%d] = \047{", NR - 1
    for (chain = 0; chain < NR; chain++) printf "%s%d", (chain ? ", " : ""), length_of[chain]
    print "};"
  }' "$out/lengths.txt" > "$out/chains.svh"

# ---------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------
verilator --binary --timing -j "${MIB_JOBS:-4}" --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --top-module mib_scan_tb --Mdir "$out/obj" -o scan_sim -I"$out" $define \
  rtl/mib_pkg.sv tb/mib_tb_pkg.sv $cells/cells.v $cells/clock_gates.sv tb/models/*.sv \
  $design tb/scan/mib_scan_tb.sv > "$out/build.log" 2>&1 || fail "build, see $out/build.log"
"$out/obj/scan_sim" +verilator+seed+1 +verilator+rand+reset+2 > "$out/run.log" 2>&1 || fail "simulation, see $out/run.log"

grep -E '^(PASS|FAIL)  chain' "$out/run.log" || true
grep -q '^SCAN PASS$' "$out/run.log" || fail "see $out/run.log"
echo "PASS  scan_shift $level                    $chains chains, each of its reported length"
