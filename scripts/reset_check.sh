#!/bin/bash
# Four-state reset check

set -eo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${OUT:?OUT must name the build folder}
rtl=${RTL_DIR:-rtl}
lanes=${LANES_PER_BAND:-2}
work=$out/reset_check
mkdir -p "$work"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${models[@]}" "$rtl/files.f"; do
  [ -f "$file" ] || { echo "reset check: missing $file"; exit 1; }
done

# Simulate one design and keep its verdict
status=0
simulate() {
  local name=$1 design=$2
  echo "reset check $name: compiling $design"
  if ! iverilog -g2012 -o "$work/$name.vvp" -s reset_check_tb scripts/reset_check_tb.sv "$design" "${models[@]}" \
      > "$work/$name.compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/$name.compile.log" | head -20
    echo "reset check $name: compilation failed, see $work/$name.compile.log"
    exit 1
  fi
  echo "reset check $name: simulating"
  vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1 || true
  sed -n '/^output/,/^RESET CHECK/p' "$work/$name.log"
  if grep -q "^RESET CHECK PASS" "$work/$name.log"; then
    echo "reset check $name: PASS"
  elif grep -q "^RESET CHECK FAIL" "$work/$name.log"; then
    echo "reset check $name: FAIL"
    status=1
  else
    tail -20 "$work/$name.log"
    echo "reset check $name: the simulation did not finish, see $work/$name.log"
    exit 1
  fi
}

# Elaborate the RTL into plain Verilog
# Icarus rejects the RTL's automatic variables and variable indices into unpacked arrays, so Yosys
# elaborates it without optimization. An if on an unknown condition then becomes a multiplexer that
# merges both branches, which is more pessimistic than the RTL's else branch.
sed -e 's/#.*//' -e "s|^rtl/|$rtl/|" rtl/files.f > "$work/files.f"
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
echo "reset check rtl: elaborating $rtl with LANES_PER_BAND=$lanes"
yosys -q -l "$work/rtl.elaborate.log" -p "
  read_liberty -lib $cell_lib;
  read_liberty -lib $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib;
  read_liberty -lib $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib;
  read_slang -f $work/files.f --top tisdale_trk -G LANES_PER_BAND=$lanes --keep-hierarchy --ignore-assertions;
  hierarchy -check -top tisdale_trk;
  bwmuxmap;
  write_verilog -noattr $work/rtl.v" > /dev/null || {
    tail -20 "$work/rtl.elaborate.log"
    echo "reset check rtl: elaboration failed, see $work/rtl.elaborate.log"
    exit 1
  }
simulate rtl "$work/rtl.v"

# Simulate each netlist named on the command line
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "reset check: missing netlist $netlist"; exit 1; }
  simulate "$(basename "$netlist" .v)" "$netlist"
done

# Simulate the netlist of a database too, the only one in which scan_out comes from the chains
if [ -n "$DB" ]; then
  [ -f "$DB" ] || { echo "reset check: missing database $DB"; exit 1; }
  name=$(basename "$DB" .odb)
  echo "reset check $name: writing the netlist of $DB"
  DB=$DB NETLIST=$work/$name.v OUT=$out THREADS=${THREADS:-4} \
    openroad -exit -no_init -threads "${THREADS:-4}" scripts/reset_netlist.tcl > "$work/$name.write.log" 2>&1 || {
      tail -20 "$work/$name.write.log"
      echo "reset check $name: the netlist could not be written, see $work/$name.write.log"
      exit 1
    }
  simulate "$name" "$work/$name.v"
fi

if [ $status -eq 0 ]; then
  echo "reset check passed"
else
  echo "reset check failed"
fi
exit $status
