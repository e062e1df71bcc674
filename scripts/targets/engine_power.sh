#!/usr/bin/env bash
# ======================================================================
# engine_power.sh               Idle and workload power of the top
# ======================================================================
# Usage: scripts/targets/engine_power.sh OUT_DIR BANK_LOG
set -euo pipefail
out=$1
bank_log=$2
config=signoff/mib_engine.toml

fail() { echo "FAIL  engine_power: $*"; exit 1; }

for file in "$config" "$bank_log" scripts/targets/power_groups.tcl scripts/targets/engine_power.py; do
  [ -f "$file" ] || fail "missing $file"
done

# The sign-off configuration names its files under build/, so the runs
# cannot follow MIB_BUILD to a copy of the views.
[ "$(realpath -m "${MIB_BUILD:-build}")" = "$(realpath -m build)" ] || fail "the power runs read build/, not $MIB_BUILD"
mkdir -p "$out"

# ---------------------------------------------------------------
# Window variants
# ---------------------------------------------------------------
# Each variant is the top's configuration with a name of its own, which
# keeps its runs out of the level's records, and a power window between
# two figures that the workload test prints.
[ "$(grep -c '^include ' "$config")" = 1 ] || fail "$config has no single include line"
[ "$(grep -cx '\[power\]' "$config")" = 1 ] || fail "$config has no single [power] table"
awk '/^\[/ { table = $0 }
     (table == "" && /^name *=/) || (table == "[power]" && /^(from_ns|to_ns|workload) *=/) { found = 1 }
     END { exit found }' "$config" || fail "$config already sets a name or a power window"

for window in idle workload; do
  variant=$out/mib_engine-$window.toml
  {
    echo "# Written by scripts/targets/engine_power.sh from $config"
    sed -e "/^include /a name     = \"mib_engine-$window\"" \
        -e "/^\[power\]\$/a from_ns = \"${window}_start_ns\"\nto_ns   = \"${window}_end_ns\"" "$config"
  } > "$variant"
  signoff validate "$variant" > "$out/$window.validate.log" 2>&1 || fail "$variant is not valid, see $out/$window.validate.log"
done

# ---------------------------------------------------------------
# Power runs
# ---------------------------------------------------------------
# The runs go one after the other, because each holds about 6 GB.
for window in idle workload; do
  start=$SECONDS
  signoff run "$out/mib_engine-$window.toml" --only power --out "$out/$window" -j 4 > "$out/$window.log" 2>&1 \
    || fail "the $window run failed, see $out/$window.log"
  printf "NOTE  %-34s %s, %d s\n" "$window run" "$(grep '^SIGNOFF' "$out/$window.log" | tail -1 | cut -d' ' -f1-3)" $((SECONDS - start))
done

# ---------------------------------------------------------------
# Cell groups
# ---------------------------------------------------------------
MIB_LEVEL=mib_engine MIB_POWER_GROUPS=$out/groups.txt sta -no_init -no_splash -threads 4 -exit \
  scripts/targets/power_groups.tcl > "$out/groups.log" 2>&1 || fail "cell groups, see $out/groups.log"
grep '^PASS' "$out/groups.log" || fail "cell groups gave no verdict, see $out/groups.log"

# ---------------------------------------------------------------
# Sums and verdict
# ---------------------------------------------------------------
python3 scripts/targets/engine_power.py "$out/idle" "$out/workload" "$out/groups.txt" "$bank_log"
