#!/bin/sh
# Register path unit tests

set -u

out=build/config/bench
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tests=${*:-"frames core_reset ring_reset test_mode"}
failed=0
mkdir -p $out

# Build one model for each lane count
for lanes in 2 3 4; do
  echo "config: building L = $lanes"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module config_tb -GL=$lanes --Mdir $out/obj_l$lanes -o config_tb \
    rtl/trk_sync.sv rtl/trk_reset_sync.sv rtl/trk_clock_gate.sv \
    rtl/trk_ring_node.sv rtl/trk_cfg_cdc.sv rtl/trk_regs.sv \
    tests/unit/config/state_memory.sv tests/unit/config/config_tb.sv \
    -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v > $out/build_l$lanes.log 2>&1
  if [ $? -ne 0 ]; then
    echo "config: build for L = $lanes failed, see $out/build_l$lanes.log"
    exit 1
  fi
done

# Run one test and judge it by its last words
run() {
  log=$out/$2_l$1_s$3.log
  timeout 300 $out/obj_l$1/config_tb +test=$2 +seed=$3 > $log 2>&1
  if grep -q "^BENCH PASS" $log && ! grep -q "BENCH ERROR\|%Error" $log; then
    echo "config: $2 at L = $1, seed $3 passed"
  else
    echo "config: $2 at L = $1, seed $3 FAILED, see $log"
    failed=1
  fi
}

# Run every test at L = 2 and 3, and the frame test at L = 4
for lanes in 2 3; do
  for test in $tests; do
    for seed in 1 2; do
      run $lanes $test $seed
    done
  done
done
run 4 frames 3

if [ $failed -eq 0 ]; then
  echo "config: all tests passed"
fi
exit $failed
