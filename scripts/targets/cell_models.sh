#!/usr/bin/env bash
# ======================================================================
# cell_models.sh                Simulation models of the kit's cells
# ======================================================================
# Usage: scripts/targets/cell_models.sh OUT_DIR
set -euo pipefail
out=$1
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# ---------------------------------------------------------------
# Logic and flops from Liberty
# ---------------------------------------------------------------
libs=()
for vt in LVT SLVT RVT; do
  for name in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
              OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
              SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    source_lib=$nldm/asap7sc7p5t_$name
    [ -f "$source_lib" ] || { echo "missing $source_lib"; exit 1; }
    copy=$out/${name%.gz}
    if [[ $name == *.gz ]]; then zcat "$source_lib" > "$copy"; else cp "$source_lib" "$copy"; fi
    libs+=("$copy")
  done
done
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out/cells.v"

# ---------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------
# read_liberty skips clock_gating_integrated_cell groups. ICGx1 in RVT
# comes from the testbench models.
gates=$(grep -ho 'cell (ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*)' "${libs[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u)
{
  for gate in $gates; do
    [ "$gate" = ICGx1_ASAP7_75t_R ] && continue
    cat <<VERILOG
module $gate (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

VERILOG
  done
} > "$out/clock_gates.sv"

[ "$(grep -c '^module' "$out/cells.v")" -gt 500 ] || { echo "too few cell models in $out/cells.v"; exit 1; }
echo "cell models: $(grep -c '^module' "$out/cells.v") from Liberty, $(grep -c '^module' "$out/clock_gates.sv") clock gates"
