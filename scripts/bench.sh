#!/bin/sh
# Top-level testbench: build once with Verilator, then run the named cases
#   scripts/bench.sh [case ...]      (default: every case of design.json)
# OUT chooses the build folder (default build/bench), RTL_DIR the RTL (default rtl),
# JOBS the build threads (default 4), LANES_PER_BAND the lanes (default 2) and
# CASES the case folder (default tests/cases).

set -e
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${OUT:-build/bench}
rtl=${RTL_DIR:-rtl}
lanes=${LANES_PER_BAND:-2}
case_root=${CASES:-tests/cases}
mkdir -p "$out"

# The file list follows rtl/files.f, taken from RTL_DIR
files=$(sed -e 's/#.*//' rtl/files.f | sed -e "s|^rtl/|$rtl/|")
echo "bench: building in $out with $lanes lanes per band"
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
  +define+FUNCTIONAL +define+LANES_PER_BAND="$lanes" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  --top-module tisdale_trk_tb -Mdir "$out/obj" \
  $files tb/tisdale_trk_tb.sv > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    echo "bench: build failed, see $out/build.log"
    exit 1
  }

cases=${*:-workload idle e1_four lane_load retune stream_gap code_stall core_reset ring_reset ready_random e1_offset e1_strong}
status=0
for c in $cases; do
  if "$out/obj/Vtisdale_trk_tb" +test="$c" +cases="$case_root" > "$out/$c.log" 2>&1 && grep -q "BENCH PASS" "$out/$c.log"; then
    echo "bench $c: $(grep -E 'BENCH PASS' "$out/$c.log" | head -1)"
  else
    echo "bench $c: FAIL"
    grep -E "BENCH|ERROR|error|Fatal|Assert" "$out/$c.log" | head -5
    status=1
  fi

  # Report the longest combine of the run
  longest=$(sed -n 's/.*combiner: rates of channel [0-9]* written \([0-9]*\) cycles.*/\1/p' "$out/$c.log" | sort -n | tail -1)
  echo "bench $c: longest combine ${longest:-none} cycles"
done
exit $status
