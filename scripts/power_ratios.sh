#!/bin/bash
# Standard-cell power ratios of the idle and four-E1 runs

set -o pipefail
cd "$(dirname "$0")/.."

db=${DB:-build/tisdale_trk/4_place.odb}
spef=${SPEF:-}
out=${OUT:-build/power}
# A folder that holds workload.saif, idle.saif and e1_four.saif replaces the netlist simulation
activity=${ACTIVITY:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
runs="workload idle e1_four"
started=$SECONDS
mkdir -p "$out"

progress() {
  local seconds=$((SECONDS - started))
  printf '[%3d:%02d] power: %s\n' $((seconds / 60)) $((seconds % 60)) "$*"
}

stop() {
  echo "power: $*"
  echo "POWER FAIL"
  exit 1
}

# Check the inputs
[ -f "$db" ] || stop "no database $db"
[ -z "$spef" ] || [ -f "$spef" ] || stop "no parasitics $spef"
for run in $runs; do
  [ -f "tests/cases/$run/params.hex" ] || stop "no case folder tests/cases/$run"
done
for tool in openroad verilator yosys "$PYTHON_EXE"; do
  command -v "$tool" > /dev/null || stop "missing tool $tool"
done
progress "database $db, parasitics ${spef:-estimated from placement}, folder $out"

if [ -z "$activity" ]; then

  # Write the netlist
  DB=$db NETLIST=$out/netlist.v OUT=$out THREADS=4 timeout 900 \
    openroad -exit -no_init -threads 4 scripts/power_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -5 "$out/netlist.log"; stop "netlist not written, see $out/netlist.log"; }
  progress "wrote $out/netlist.v ($(grep -c '^ sg13g2_\|^ RM_' "$out/netlist.v") cells)"

  # Check that the test controls are netlist inputs that the testbench holds low
  for port in scan_en test_mode; do
    grep -q "^ input $port;" "$out/netlist.v" || stop "the netlist has no input $port"
    grep -q "assign $port = 1'b0;" tb/tisdale_trk_tb.sv || stop "the testbench does not tie $port low"
  done
  progress "scan_en and test_mode are netlist inputs, tied low by the testbench"

  # Write cell models from the typical Liberty
  # Under Verilator the kit's flip-flop primitive changes its output within the clock edge, so a
  # reader in the same edge took data launched at that edge, and every workload record came out
  # wrong. Models written from Liberty update with nonblocking assignments. Liberty gives the clock
  # gate no function, so scripts/power_clock_gate.v models it.
  liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  [ -f "$liberty" ] || stop "no Liberty $liberty"
  timeout 300 yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out/liberty_cells.v" \
    > "$out/cells.log" 2>&1 || { tail -5 "$out/cells.log"; stop "cell models not written, see $out/cells.log"; }

  # Trace only the cell ports, since only pins carry activity
  awk '
    /^module / { line = $0; sub(/^module [^(]*\(/, "", line); sub(/\);.*/, "", line); gsub(/ /, "", line); split(line, names, ","); delete ports; for (i in names) ports[names[i]] = 1 }
    /^  (reg|wire) / { name = $NF; sub(/;$/, "", name); if (!(name in ports)) { print "  // verilator tracing_off"; print; print "  // verilator tracing_on"; next } }
    { print }
  ' "$out/liberty_cells.v" > "$out/cells.v"
  grep -q '^module sg13g2_sdfrbpq_1' "$out/cells.v" || stop "cell models lack sg13g2_sdfrbpq_1"

  # Build the testbench on the netlist, unless these exact sources are built already
  # Verilator leaves names that begin with '_' out of its traces, and most netlist cells have such names.
  flags="--binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --trace-saif --trace-underscore"
  sources="$out/netlist.v $out/cells.v scripts/power_clock_gate.v tb/tisdale_trk_tb.sv scripts/power_window.sv"
  { echo "$flags"; sha256sum $sources; } > "$out/sources.sha256.new"
  if [ -x "$out/obj/Vpower_window" ] && cmp -s "$out/sources.sha256.new" "$out/obj/sources.sha256"; then
    progress "testbench already built from these sources"
  else
    progress "building the testbench with Verilator, which takes a while at this size"
    rm -rf "$out/obj"
    build_start=$SECONDS
    timeout 7200 verilator $flags \
      -v "$out/cells.v" \
      -v scripts/power_clock_gate.v \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      --top-module power_window -Mdir "$out/obj" \
      "$out/netlist.v" tb/tisdale_trk_tb.sv scripts/power_window.sv > "$out/build.log" 2>&1 \
      || { tail -20 "$out/build.log"; stop "testbench build failed, see $out/build.log"; }
    mv "$out/sources.sha256.new" "$out/obj/sources.sha256"
    progress "built the testbench in $(((SECONDS - build_start) / 60)) min"
  fi
  rm -f "$out/sources.sha256.new"

  # Simulate the three runs side by side, each dumping its 20,000-cycle window
  progress "simulating $runs"
  for run in $runs; do
    rm -f "$out/$run.saif"
    timeout 7200 "$out/obj/Vpower_window" +test="$run" +activity="$out/$run.saif" > "$out/$run.log" 2>&1 &
  done
  wait

  # Check each window and mark its activity file with the run
  period_ps=7300
  for run in $runs; do
    window=$(grep '^power: window .* cycles from' "$out/$run.log") \
      || { tail -5 "$out/$run.log"; stop "run $run ended before its window closed, see $out/$run.log"; }
    read -r cycles start_ps end_ps errors <<< "$(sed -E 's/^power: window ([0-9]+) cycles from ([0-9]+) ps to ([0-9]+) ps, ([0-9]+) errors/\1 \2 \3 \4/' <<< "$window")"
    [ $((end_ps - start_ps)) = $((cycles * period_ps)) ] \
      || stop "window of run $run is $((end_ps - start_ps)) ps, not $cycles cycles of $period_ps ps"
    "$PYTHON_EXE" scripts/power_saif.py "$out/$run.saif" "$run" "$cycles" "$start_ps" "$end_ps" || stop "activity of run $run is unusable"
    if [ "$errors" = 0 ]; then
      progress "run $run: $cycles cycles without a testbench error, $(du -m "$out/$run.saif" | cut -f1) MB of SAIF"
    else
      grep -m 2 '^ERROR' "$out/$run.log" | sed 's/^/  /'
      progress "run $run: $cycles cycles with $errors testbench errors, see $out/$run.log"
      bench_failures="$bench_failures $run"
    fi
  done
  activity=$out
fi

# Report standard-cell power for each run in a session of its own, so that no run inherits another's activity
for run in $runs; do
  [ -s "$activity/$run.saif" ] || stop "activity file $activity/$run.saif is missing or empty"
  progress "reporting power of run $run"
  rm -f "$out/$run.power" "$out/$run.cells"
  DB=$db SPEF=$spef RUN=$run SAIF=$activity/$run.saif RESULT=$out/$run.power OUT=$out THREADS=4 timeout 1800 \
    openroad -exit -no_init -threads 4 scripts/power_report.tcl > "$out/$run.power.log" 2>&1
  status=$?
  grep -E '^\[|activity annotates|clock port|no clock tree|^run ' "$out/$run.power.log" | grep -v '^\[INFO' | sed 's/^/  /'
  [ $status = 0 ] && [ -f "$out/$run.power" ] || { grep -m 3 '^Error' "$out/$run.power.log"; stop "power of run $run not reported, see $out/$run.power.log"; }
done

# Split each run's power by unit and class
progress "splitting power by unit and class"
rm -f "$out/units.txt"
"$PYTHON_EXE" scripts/power_units.py "$out" $runs > "$out/units.log" 2>&1
units_status=$?
cat "$out/units.log"

# Compare each run with the workload
{
  echo "Standard-cell power at the typical corner (1.20 V, 25 C), SRAMs excluded, in mW"
  echo "database $db, parasitics ${spef:-estimated from placement}"
  echo
  printf '%-10s %10s %10s %10s %10s %12s %10s\n' run total internal switching leakage "clock cells" annotated
  for run in $runs; do
    awk '/^run / { printf "%-10s %10.3f %10.3f %10.3f %10.4f %12.3f %9.1f%%\n", $2, $4, $6, $8, $10, $12, 100 * $14 }' "$out/$run.power"
  done
  echo
  awk '/^port / { printf "clock port %s drives %d pins (%d not buffers), %.3f pF, %.3f mW in no figure above\n", $2, $4, $6, $8, $10 }' \
    "$out/workload.power"
  if awk '/^port / && $6 > 0 { found = 1 } END { exit !found }' "$out/workload.power"; then
    echo "no clock tree in this database: its buffers and the wires of every clock net are missing from these figures"
  fi
  echo
} > "$out/summary.txt"
verdict=PASS
full=$(awk '/^run / { print $4 }' "$out/workload.power")
for bound in "idle 15" "e1_four 30"; do
  read -r run limit <<< "$bound"
  part=$(awk '/^run / { print $4 }' "$out/$run.power")
  line=$(awk -v run="$run" -v part="$part" -v full="$full" -v limit="$limit" 'BEGIN {
    ratio = 100 * part / full
    printf "%-8s / workload %6.1f%%, limit %d%%  %s\n", run, ratio, limit, ratio <= limit ? "PASS" : "FAIL"
  }')
  echo "$line" >> "$out/summary.txt"
  [[ $line == *PASS ]] || verdict=FAIL
done

# Refuse a verdict on activity from runs that went wrong on the netlist
if [ -n "${bench_failures:-}" ]; then
  echo "testbench errors on the netlist in run(s)$bench_failures, so their activity is not that of the intended traffic" >> "$out/summary.txt"
  verdict=FAIL
fi

# Refuse a verdict on power that the units do not add up to
if [ $units_status != 0 ]; then
  echo "power by unit not reported or not adding up to the totals, see $out/units.log" >> "$out/summary.txt"
  verdict=FAIL
fi
echo "POWER $verdict" >> "$out/summary.txt"
cat "$out/summary.txt"
progress "done, summary in $out/summary.txt"
[ $verdict = PASS ]
