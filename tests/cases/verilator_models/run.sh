#!/bin/bash
# Kit cell models in Verilator

set -eo pipefail
cd "$(dirname "$0")"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${OUT:-../../../build/verilator_models}
mkdir -p "$out"
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
sram_libraries=()
for file in "${sram[@]}"; do
  sram_libraries+=(-v "$file")
done
for file in "$cells" "$primitives" "${sram[@]}"; do
  [ -f "$file" ] || { echo "verilator models: missing $file"; exit 1; }
done
for tool in verilator iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "verilator models: missing tool $tool"; exit 1; }
done

# Tie the delayed reset inside the flip-flop models to its pin
# Verilator drives no signal from $recrem, so every flip-flop would stay in reset.
sed -e 's/delayed_\(RESET_B\|SET_B\)\b/\1/g' "$cells" > "$out/cells_tied.v"

# Name the primitive instances, so that a module can stand in for one
awk '/^module / { n = 0 }
     { if (match($0, /^[ \t]*ihp_[a-z_0-9]+ \(/)) { n++; sub(/ \(/, " u_primitive" n " (") } print }' \
  "$out/cells_tied.v" > "$out/cells_named.v"

# Drop the flip-flop primitive from the kit's primitives and add the nonblocking module
awk '/^`ifdef _udp_def_ihp_dff_r_$/ { skip = 1 } skip && /^`endif/ { skip = 0; next } !skip' \
  "$primitives" > "$out/udp_without_dff_r.v"
if grep -q 'primitive ihp_dff_r ' "$out/udp_without_dff_r.v"; then
  echo "verilator models: ihp_dff_r was not removed"
  exit 1
fi
cat "$out/udp_without_dff_r.v" ihp_dff_r_nonblocking.v > "$out/udp_nonblocking_dff_r.v"

# Print the verdict of one simulation and return it
verdict() {
  local name=$1 log=$2
  if grep -q '^SAME EDGE PASS' "$log"; then
    echo "verilator models: $name: PASS"
  elif grep -q '^SAME EDGE FAIL' "$log"; then
    grep '^FAIL' "$log" | sed 's/^/  /'
    echo "verilator models: $name: FAIL"
    return 1
  else
    tail -5 "$log"
    echo "verilator models: $name: the simulation did not finish, see $log"
    exit 1
  fi
}

# Simulate one netlist with one set of models
simulate() {
  local netlist=$1 models=$2 name=$1_$2
  echo "verilator models: simulating $netlist with $models"
  case $models in
    icarus_kit)
      iverilog -g2012 -DFUNCTIONAL -o "$out/$name.vvp" -s "${netlist}_tb" "${netlist}_tb.sv" "$netlist.v" \
        "$cells" "$primitives" "${sram[@]}" > "$out/$name.build.log" 2>&1 \
        || { tail -20 "$out/$name.build.log"; echo "verilator models: $name did not build"; exit 1; }
      vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
      ;;
    verilator_kit | verilator_nonblocking)
      local library=("$out/cells_tied.v" "$primitives")
      if [ "$models" = verilator_nonblocking ]; then
        library=("$out/cells_named.v" "$out/udp_nonblocking_dff_r.v")
      fi
      verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style --timescale 1ns/1ps \
        +define+FUNCTIONAL -v "${library[0]}" -v "${library[1]}" "${sram_libraries[@]}" \
        --top-module "${netlist}_tb" -Mdir "$out/$name" "$netlist.v" "${netlist}_tb.sv" > "$out/$name.build.log" 2>&1 \
        || { tail -20 "$out/$name.build.log"; echo "verilator models: $name did not build"; exit 1; }
      "$out/$name/V${netlist}_tb" > "$out/$name.log" 2>&1 || true
      ;;
  esac
  verdict "$name" "$out/$name.log"
}

# Expect a failure only from the kit's flip-flop primitive in Verilator
status=0
for netlist in reset_release same_edge; do
  simulate "$netlist" icarus_kit || status=1
  if simulate "$netlist" verilator_kit; then
    echo "verilator models: $netlist passed with the kit's primitive in Verilator, so it no longer shows the fault"
    status=1
  fi
  simulate "$netlist" verilator_nonblocking || status=1
done
if [ $status = 0 ]; then
  echo "VERILATOR MODELS REPRODUCED: only the kit's flip-flop primitive in Verilator lets a register take a value at the edge that launched it"
else
  echo "VERILATOR MODELS NOT REPRODUCED"
fi
exit $status
