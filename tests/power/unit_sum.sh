#!/bin/bash
# Power by unit on a small design, whole and with cells missing

cd "$(dirname "$0")/../.."
out=${OUT:-build/power}/bad/units
python=${PYTHON_EXE:-python3}
runs="workload idle e1_four"
status=0
mkdir -p "$out/whole" "$out/missing"

# Write the cells and nets of a small design at a run's share of the workload power
# One gate clocks two E1 lane registers through a leaf buffer, and another gate and a buffer clock the
# combiner, so the root buffer and its dummy load form the trunk.
write_cells() {
  local file=$1 scale=$2
  awk -v scale="$scale" '
    /^cell/ { $5 *= scale; $6 *= scale; $7 *= scale; printf "%s %s %s %s %.6e %.6e %.6e\n", $1, $2, $3, $4, $5, $6, $7; next }
    { print }
  ' > "$file" <<'CELLS'
# cell NAME MASTER CLASS INTERNAL SWITCHING LEAKAGE (W), net NAME INSTANCE PIN ..., output MASTER PIN
cell clkbuf_0_core_clk sg13g2_buf_16 clock 1.0e-4 2.0e-5 0
cell clkload_0 sg13g2_inv_1 clock 1.0e-6 0 0
cell _000010_ sg13g2_slgcp_1 clock 2.0e-6 1.0e-6 0
cell _000011_ sg13g2_slgcp_1 clock 2.0e-6 1.0e-6 0
cell clkbuf_leaf_0 sg13g2_buf_8 clock 3.0e-5 1.0e-5 0
cell clkbuf_1_0 sg13g2_buf_8 clock 2.0e-5 1.0e-5 0
cell u_lane_e1_0.word[0]$_DFF_PN0_ sg13g2_sdfrbpq_1 register 5.0e-6 1.0e-6 0
cell u_lane_e1_0.word[1]$_DFF_PN0_ sg13g2_sdfrbpq_1 register 5.0e-6 1.0e-6 0
cell u_combiner.at$_DFF_PN0_ sg13g2_sdfrbpq_1 register 4.0e-6 1.0e-6 0
cell u_combiner.select$_DFF_PN0_ sg13g2_sdfrbpq_1 register 4.0e-6 1.0e-6 0
cell _000020_ sg13g2_nand2_1 logic 1.0e-6 1.0e-6 0
cell place5 sg13g2_buf_1 logic 1.0e-6 2.0e-6 0
cell u_ring_e1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist sram 2.0e-5 0 1.0e-7
net core_clk PIN core_clk clkbuf_0_core_clk A
net clknet_0_core_clk clkbuf_0_core_clk X _000010_ CLK _000011_ CLK clkbuf_1_0 A clkload_0 A
net gclk_0 _000010_ GCLK clkbuf_leaf_0 A
net clknet_leaf_0 clkbuf_leaf_0 X u_lane_e1_0.word\[0\]$_DFF_PN0_ CLK u_lane_e1_0.word\[1\]$_DFF_PN0_ CLK
net gclk_1 _000011_ GCLK u_combiner.at$_DFF_PN0_ CLK
net clknet_1_0 clkbuf_1_0 X u_combiner.select$_DFF_PN0_ CLK
net word0 u_lane_e1_0.word\[0\]$_DFF_PN0_ Q _000020_ A
net word1 _000020_ Y u_lane_e1_0.word\[1\]$_DFF_PN0_ D
net enable u_lane_e1_0.word\[1\]$_DFF_PN0_ Q _000010_ GATE
net at u_combiner.at$_DFF_PN0_ Q u_combiner.select$_DFF_PN0_ D
net read u_ring_e1.u_macro A_DOUT[0] place5 A
net out place5 X PIN out
output sg13g2_buf_16 X
output sg13g2_buf_8 X
output sg13g2_buf_1 X
output sg13g2_inv_1 Y
output sg13g2_slgcp_1 GCLK
output sg13g2_sdfrbpq_1 Q
output sg13g2_nand2_1 Y
output RM_IHPSG13_1P_256x32_c2_bm_bist A_DOUT[0]
CELLS
}

# Write a run's totals in mW as power_report.tcl does, from the whole design without the SRAM
write_totals() {
  local cells=$1 run=$2 file=$3
  awk -v run="$run" '
    $1 == "cell" && $4 != "sram" { internal += $5; switching += $6; leakage += $7; if ($4 == "clock") clock += $5 + $6 + $7 }
    END {
      printf "run %s total %.6f internal %.6f switching %.6f leakage %.6f clock_network %.6f annotated 1.0000\n", run,
        1e3 * (internal + switching + leakage), 1e3 * internal, 1e3 * switching, 1e3 * leakage, 1e3 * clock
    }
  ' "$cells" > "$file"
}

# Write the whole design and a twin whose cell lists lack the E1 lane registers
for bound in "workload 1" "idle 0.3" "e1_four 0.5"; do
  read -r run scale <<< "$bound"
  write_cells "$out/whole/$run.cells" "$scale"
  write_totals "$out/whole/$run.cells" "$run" "$out/whole/$run.power"
  grep -v '^cell u_lane_e1_' "$out/whole/$run.cells" > "$out/missing/$run.cells"
  cp "$out/whole/$run.power" "$out/missing/$run.power"
done

# Check the whole design's split, which must pass and give each cell its unit
echo "power-bad: units of a whole design"
if ! "$python" scripts/power_units.py "$out/whole" $runs > "$out/whole.log" 2>&1; then
  tail -5 "$out/whole.log"
  echo "power-bad: the whole design failed, but it must pass"
  status=1
fi
for row in "E1 lanes 0.040 0.003 0.012 0.002 0.057" "combiner 0.030 0.003 0.010 0.000 0.043" \
  "clock trunk 0.121 0.000 0.000 0.000 0.121" "tree and repair 0.000 0.000 0.000 0.003 0.003"; do
  label=${row% * * * * *}
  found=$(grep -m 1 "^$label  " "$out/whole.log" | awk '{ print $(NF - 5), $(NF - 4), $(NF - 3), $(NF - 2), $(NF - 1) }')
  if [ "$label $found" = "$row" ]; then
    echo "  $row"
  else
    echo "power-bad: workload row '$label' is '$found', expected '${row#"$label "}'"
    status=1
  fi
done

# Check the twin, whose sum over units must fall short of the totals
echo "power-bad: units of a design whose cell lists lack the E1 lane registers"
if "$python" scripts/power_units.py "$out/missing" $runs > "$out/missing.log" 2>&1; then
  echo "power-bad: the split passed cells that miss the E1 lane registers, but it must fail"
  status=1
elif grep -q '^sum over units .* FAIL$' "$out/missing.log"; then
  grep -m 1 '^sum over units .* FAIL$' "$out/missing.log" | sed 's/^/  /'
  echo "power-bad: missing cells failed the sum over units, as they must"
else
  tail -5 "$out/missing.log"
  echo "power-bad: missing cells failed without a failed sum over units"
  status=1
fi

exit $status
