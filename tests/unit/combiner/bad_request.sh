#!/bin/sh
# Combiner requests decided on the wrong step

set -e
cd "$(dirname "$0")/../../.."

out=${OUT:-build/combiner_bad_request}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python=${PYTHON_EXE:-python3}
mkdir -p $out/rtl

# Copy the RTL with the next cycle's requests taken against the present step
echo "combiner bad request: writing the faulty copy in $out/rtl"
sed 's/(read || step_following >= earliest)/(read || step >= earliest)/' rtl/trk_combiner.sv > $out/rtl/trk_combiner.sv
if cmp -s rtl/trk_combiner.sv $out/rtl/trk_combiner.sv; then
  echo "combiner bad request: the fault was not applied, so nothing is shown"
  exit 1
fi

# Build the unit testbench on the copy
echo "combiner bad request: building in $out/obj"
verilator --binary --timing --assert -j 2 -Wno-SPECIFYIGN -Wno-fatal --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module combiner_tb -Mdir $out/obj \
  rtl/trk_clock_gate.sv rtl/trk_combiner_multiply.sv $out/rtl/trk_combiner.sv \
  tests/unit/combiner/combiner_tb.sv \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "combiner bad request: build failed, see $out/build.log"; exit 1; }

# Run one seed, which must stop on the request check
$python tests/unit/combiner/gen_vectors.py --out $out/vectors --seed 1 > $out/gen.log
$out/obj/Vcombiner_tb +vectors=$out/vectors > $out/run.log 2>&1 || true
if grep -q "PASS combiner" $out/run.log; then
  echo "combiner bad request: the bench passed a bad input"
  exit 1
elif ! grep -q "Assertion failed.*combiner: bank [0-3] request" $out/run.log; then
  tail -5 $out/run.log
  echo "combiner bad request: the bench did not fail on the request check, see $out/run.log"
  exit 1
fi
grep -m 1 "Assertion failed" $out/run.log
echo "combiner bad request: the bench failed on the bad input, as it must"
