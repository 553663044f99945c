#!/bin/sh
# Unit testbench runner

set -e
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
status=0

# Run each unit named on the command line, for example trk_state_port
for unit in "$@"; do
  out=${BUILD_DIR:-build}/unit/$unit
  mkdir -p "$out"

  # Build the bench, finding the RTL by module name and the kit cells as libraries
  echo "unit $unit: building in $out"
  verilator --binary --timing --assert -j 4 -Wno-SPECIFYIGN --timescale 1ns/1ps \
    +define+FUNCTIONAL +libext+.sv -y rtl \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    --top-module "${unit}_tb" -Mdir "$out/obj" \
    "tests/unit/$unit/${unit}_tb.sv" > "$out/build.log" 2>&1 || {
      echo "unit $unit: build failed, see $out/build.log"
      status=1
      continue
    }

  # Run it and keep the log
  echo "unit $unit: running"
  if "$out/obj/V${unit}_tb" 2>&1 | tee "$out/run.log" | grep -q "^PASS $unit$"; then
    echo "unit $unit: PASS"
  else
    grep "FAIL\|Fatal\|Error" "$out/run.log" | head -20
    echo "unit $unit: FAIL"
    status=1
  fi
done

exit $status
