#!/bin/sh
# Register path unit testbench
# Usage: tests/unit/config/run.sh [test ...], from the project root.

set -e

out=build/config/bench
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tests=${*:-"frames core_reset ring_reset test_mode"}
failed=0

# Build one model per lane count
for lanes in 3 2 4; do
  echo "config: building L = $lanes"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module config_tb -GL=$lanes \
    --Mdir $out/obj_l$lanes -o config_tb \
    rtl/trk_sync.sv rtl/trk_reset_sync.sv rtl/trk_clock_gate.sv \
    rtl/trk_ring_node.sv rtl/trk_cfg_cdc.sv rtl/trk_regs.sv \
    tests/unit/config/state_memory.sv tests/unit/config/config_tb.sv \
    -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v > $out/build_l$lanes.log 2>&1 \
    || { echo "config: build failed, see $out/build_l$lanes.log"; exit 1; }
done

# Run every test at L = 3 and the frame test at the other lane counts
run() {
  lanes=$1
  test=$2
  seed=$3
  log=$out/${test}_l${lanes}_s${seed}.log
  $out/obj_l$lanes/config_tb +test=$test +seed=$seed > $log 2>&1 || true
  if tail -n 5 $log | grep -q "^BENCH PASS"; then
    echo "config: $test L = $lanes seed $seed passed"
  else
    echo "config: $test L = $lanes seed $seed FAILED, see $log"
    failed=1
  fi
}

for test in $tests; do
  for seed in 1 2 3; do
    run 3 $test $seed
  done
done
run 2 frames 4
run 4 frames 5

exit $failed
