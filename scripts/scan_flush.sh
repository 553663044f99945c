#!/bin/bash
# Scan chain flush

set -eo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${OUT:?OUT must name the build folder}
database=${DB:-$out/4_place.odb}
threads=${THREADS:-4}
[ -f "$database" ] || { echo "scan flush: missing database $database"; exit 1; }

# Name the work folder after the netlist under test
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || { echo "scan flush: missing netlist $NETLIST"; exit 1; }
  work=$out/scan_flush/$(basename "$NETLIST" .v)
else
  work=$out/scan_flush/$(basename "$database" .odb)
fi
mkdir -p "$work"

# Trace the chains in the database and write its netlist
echo "scan flush: tracing the chains of $database"
WORK=$work DB=$database OUT=$out THREADS=$threads \
  openroad -exit -no_init -threads "$threads" scripts/scan_chains.tcl > "$work/chains.log" 2>&1 || {
    grep -v "^\[INFO" "$work/chains.log" | tail -20
    echo "scan flush: the chains could not be traced, see $work/chains.log"
    exit 1
  }
grep -E "^chain|scan flip-flops on" "$work/chains.log"
netlist=${NETLIST:-$work/tisdale_trk.v}

# Tie the delayed reset and set inside the kit's flip-flop models to their pins
# Verilator ignores $recrem, which drives them, and would otherwise hold every flip-flop in reset.
cells=$work/sg13g2_stdcell.v
sed -e 's/delayed_\(RESET_B\|SET_B\)\b/\1/g' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"

# Build the shift simulation with the kit's cell and SRAM models
# Compile the C++ without optimization, which cuts its build to a quarter, while the shift still takes under a minute.
echo "scan flush: building the simulation of $netlist in $work/obj"
started=$SECONDS
verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style --timescale 1ns/1ps \
  +define+FUNCTIONAL -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -v "$cells" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  --top-module scan_flush_tb -Mdir "$work/obj" \
  scripts/scan_flush_tb.sv "$netlist" > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    echo "scan flush: the build failed, see $work/build.log"
    exit 1
  }
echo "scan flush: built in $((SECONDS - started)) s"

# Shift the patterns through every chain
echo "scan flush: shifting"
started=$SECONDS
"$work/obj/Vscan_flush_tb" +chains="$work/chains.txt" 2>&1 | tee "$work/flush.log" || true
echo "scan flush: simulated in $((SECONDS - started)) s"
if grep -q "^SCAN FLUSH PASS" "$work/flush.log"; then
  exit 0
elif grep -q "^SCAN FLUSH FAIL" "$work/flush.log"; then
  exit 1
fi
echo "scan flush: the simulation did not finish, see $work/flush.log"
exit 1
