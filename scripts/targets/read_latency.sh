#!/usr/bin/env bash
# ======================================================================
# read_latency.sh               Register read latency from every bank
# ======================================================================
# Usage: scripts/targets/read_latency.sh READ_LATENCY_FILE [LIMIT]
# The file holds the figures that mib_power_tb.sv printed in the whole
# netlist run of the workload test.
set -euo pipefail
file=$1
limit=${2:-7}

[ -f "$file" ] || { echo "FAIL  read_latency                       missing $file"; exit 1; }
awk -v limit="$limit" '
  $1 == "FIGURE" && $2 == "read_latency" {
    bank = $4; reads[bank] = $6; low[bank] = $8; high[bank] = $10; stray[bank] = $12; seen++
  }
  END {
    status = (seen == 4) ? 0 : 1
    if (seen != 4) printf "FAIL  read_latency                       figures of %d banks, 4 expected\n", seen
    worst = 0
    for (bank = 0; bank < 4; bank++) {
      if (!(bank in reads)) continue
      printf "NOTE  read_latency bank %d                %d reads, %d to %d core cycles, %d responses without a request\n", \
        bank, reads[bank], low[bank], high[bank], stray[bank]
      if (reads[bank] == 0 || stray[bank] != 0 || high[bank] > limit) status = 1
      if (high[bank] > worst) worst = high[bank]
    }
    printf "%s  read_latency                       %d core cycles at most on the netlist, from the request register, target at most %d\n", \
      (status ? "FAIL" : "PASS"), worst, limit
    exit status
  }' "$file"
