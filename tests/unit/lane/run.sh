#!/bin/sh
# Lane testbench runner
#
# Usage: tests/unit/lane/run.sh [CASE...]   (from any directory; default every case)
# Cases, builds and logs go to $BUILD_DIR/lane, with BUILD_DIR defaulting to build.

set -e
cd "$(dirname "$0")/../../.."

out=${BUILD_DIR:-build}/lane
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python=${PYTHON_EXE:-python3}
cases=${*:-"l5_four l5_skip l5_ahead e6_two e1_one e1_four"}
status=0

# Write the cases from the lane model
echo "lane: writing cases to $out/cases"
$python tests/unit/lane/gen_lane_cases.py "$out/cases" $cases

for case in $cases; do
  # Band, lane and BOC of each case
  case $case in
    l5_four) set -- 2 1 0 ;;
    l5_skip) set -- 2 0 0 ;;
    l5_ahead) set -- 2 0 0 ;;
    e6_two)  set -- 1 2 0 ;;
    e1_one)  set -- 0 0 1 ;;
    e1_four) set -- 0 1 1 ;;
    *) echo "lane: unknown case $case"; exit 2 ;;
  esac
  obj=$out/obj_band$1_lane$2

  # Build the bench for this band and lane, with the kit's clock gate cell
  echo "lane $case: building band $1 lane $2 BOC $3 in $obj"
  verilator --binary --timing --assert -j 4 -Wno-SPECIFYIGN --timescale 1ns/1ps \
    +define+FUNCTIONAL +libext+.sv -y rtl \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -GBAND=$1 -GLANE=$2 -GBOC=$3 \
    --top-module lane_tb -Mdir "$obj" \
    tests/unit/lane/lane_tb.sv > "$out/build_$case.log" 2>&1 || {
      echo "lane $case: build failed, see $out/build_$case.log"
      status=1
      continue
    }

  # Run it and keep the log
  echo "lane $case: running"
  if "$obj/Vlane_tb" +cases="$out/cases/$case" 2>&1 | tee "$out/run_$case.log" | grep -q "^PASS lane$"; then
    echo "lane $case: PASS"
  else
    grep "FAIL\|Error\|Assertion" "$out/run_$case.log" | head -20
    echo "lane $case: FAIL"
    status=1
  fi
done

exit $status
