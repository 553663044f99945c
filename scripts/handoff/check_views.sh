#!/bin/bash
# Read-back checks of the hand-off views

set -o pipefail
cd "$(dirname "$0")/../.."

handoff=${1:?usage: scripts/handoff/check_views.sh HANDOFF_OUT [bad]}
inputs=${2:-good}
design=tisdale_trk
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export CELL_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $sram_libs/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  $sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
logs=$handoff/checks
mkdir -p "$logs"

# Run one check into its log
# It passes only with exit status 0, a PASS line and no FAIL line, so a crash or an empty log fails.
run_check() {
  local name=$1
  shift
  local log=$logs/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status = 0 ] && grep -q '^HANDOFF CHECK PASS' "$log" && ! grep -q '^HANDOFF CHECK FAIL' "$log"; then
    grep '^HANDOFF CHECK PASS' "$log"
    return 0
  fi
  grep '^HANDOFF CHECK FAIL' "$log" \
    || { tail -3 "$log"; echo "HANDOFF CHECK FAIL $name: the check ended without a verdict (status $status), see $log"; }
  return 1
}

check_pins() {
  "$PYTHON_EXE" scripts/handoff/check_pins.py "$1" "$handoff/$design.v" "$handoff/$design.pg.v"
}

check_gds() {
  "$PYTHON_EXE" scripts/handoff/check_gds.py "$1" "$handoff/$design.lef" "$handoff/logs/floorplan.txt"
}

check_liberty() {
  LIB=$1 NETLIST=$handoff/$design.v sta -no_init -exit scripts/handoff/check_liberty.tcl
}

check_sdc() {
  SDC=$1 NETLIST=$handoff/$design.v sta -no_init -exit scripts/handoff/check_sdc.tcl
}

for tool in sta "$PYTHON_EXE"; do
  command -v "$tool" > /dev/null || { echo "HANDOFF CHECK FAIL tools: missing $tool"; exit 1; }
done

if [ "$inputs" = good ]; then

  # Check every view
  echo "handoff: reading back the views in $handoff"
  failed=0
  total=0
  check() {
    total=$((total + 1))
    run_check "$@" || failed=$((failed + 1))
  }
  check pins check_pins "$handoff/$design.lef"
  check gds check_gds "$handoff/$design.gds"
  for corner in $corners; do
    check "liberty_$corner" check_liberty "$handoff/${design}_$corner.lib"
    check "liberty_shift_$corner" check_liberty "$handoff/${design}_shift_$corner.lib"
  done
  for mode in func shift; do
    check "sdc_$mode" check_sdc "$handoff/${design}_$mode.sdc"
  done
  if [ $failed = 0 ]; then
    echo "HANDOFF CHECKS PASS: $total of $total"
  else
    echo "HANDOFF CHECKS FAIL: $failed of $total failed"
  fi
  [ $failed = 0 ]

else

  # Show that each check fails on a bad copy of its view
  bad=$handoff/bad
  mkdir -p "$bad"
  echo "handoff-bad: writing bad copies into $bad"
  "$PYTHON_EXE" scripts/handoff/make_bad.py "$handoff" "$bad" || { echo "handoff-bad: the bad copies were not written"; exit 1; }
  passed=0
  for case in "pins check_pins $bad/$design.lef a LEF missing pin m_axis_tready" \
              "gds check_gds $bad/$design.gds a GDS 10 um wider than the LEF" \
              "liberty check_liberty $bad/${design}_slow_1p08V_125C.lib a Liberty missing port m_axis_tready" \
              "sdc check_sdc $bad/${design}_func.sdc an SDC naming port m_axis_tready_spare"; do
    read -r name command view description <<< "$case"
    if run_check "bad_$name" "$command" "$view" > /dev/null; then
      echo "handoff-bad: the $name check passed $description"
      passed=$((passed + 1))
    elif ! grep -q '^HANDOFF CHECK FAIL [a-z]* [^ ]*: ' "$logs/bad_$name.log"; then
      tail -3 "$logs/bad_$name.log"
      echo "handoff-bad: the $name check did not run on $description"
      passed=$((passed + 1))
    else
      grep '^HANDOFF CHECK FAIL' "$logs/bad_$name.log"
      echo "handoff-bad: the $name check failed on $description, as it must"
    fi
  done
  [ $passed = 0 ]

fi
