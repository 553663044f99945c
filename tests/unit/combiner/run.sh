#!/bin/sh
# Combiner unit testbench

set -e
cd "$(dirname "$0")/../../.."

out=${OUT:-build/combiner}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python=${PYTHON_EXE:-python3}
seeds=${*:-"1 2 3"}
mkdir -p $out

# Check the model against its own hand-computed values
echo "combiner: model self-test"
$python model/combiner.py > $out/model.log 2>&1 || { cat $out/model.log; echo "combiner: model self-test FAILED"; exit 1; }

# Build the bench
echo "combiner: building in $out/obj"
verilator --binary --timing --assert -j 4 -Wno-SPECIFYIGN -Wno-fatal --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module combiner_tb -Mdir $out/obj \
  rtl/trk_clock_gate.sv rtl/trk_combiner_multiply.sv rtl/trk_combiner.sv \
  tests/unit/combiner/combiner_tb.sv \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "combiner: build FAILED, see $out/build.log"; exit 1; }

# Run every seed with immediate grants, and with grants withheld now and then
failed=0
for seed in $seeds; do
  vectors=$out/vectors_s$seed
  $python tests/unit/combiner/gen_vectors.py --out $vectors --seed $seed > $out/gen_s$seed.log
  tail -1 $out/gen_s$seed.log
  for stall in 0 5; do
    log=$out/run_s${seed}_stall$stall.log
    $out/obj/Vcombiner_tb +vectors=$vectors +stall=$stall > $log 2>&1 || true
    if grep -q "^PASS combiner$" $log; then
      echo "combiner: seed $seed stall $stall passed, $(grep 'worst rate write' $log | sed 's/.*records compared, //')"
    else
      grep "FAIL\|Error" $log | head -10
      echo "combiner: seed $seed stall $stall FAILED, see $log"
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "PASS combiner"
else
  echo "FAIL combiner"
  exit 1
fi
