#!/bin/bash
# SRAM marker listing on small cases

set -o pipefail
cd "$(dirname "$0")"

python=${PYTHON_EXE:-python3}
script=../../../scripts/sram_markers.py
out=${OUT:-../../../build/sram_markers}
mkdir -p "$out"

# Run the listing on one case and require its exit status
status=0
expect() {
  local name=$1 wanted=$2
  shift 2
  echo "sram markers test: $name"
  "$python" "$script" --def design.def --alone alone.lyrdb --output "$out/$name.txt" "$@" > "$out/$name.log" 2>&1
  local got=$?
  sed 's/^/  /' "$out/$name.log"
  if [ "$got" = "$wanted" ]; then
    echo "sram markers test: $name exited with $got as it must"
  else
    echo "sram markers test: $name exited with $got, $wanted wanted"
    status=1
  fi
}

# Make a report whose marker holds no shape, and one that ends early
sed 's|<value>edge-pair: (848.4,1100;848.4,1100.5)/(848.58,1100.5;848.58,1100)</value>|<value>text: '"'"'M1.b'"'"'</value>|' \
  channel.lyrdb > "$out/shapeless.lyrdb"
head -c 1200 channel.lyrdb > "$out/truncated.lyrdb"

expect abutted 1 abutted.lyrdb
expect channel 0 channel.lyrdb
expect shapeless 1 "$out/shapeless.lyrdb"
expect truncated 1 "$out/truncated.lyrdb"
expect missing 1 "$out/missing.lyrdb"

# Require the shared edge and the macro's own markers in the reports
grep -q "u_state_e6.u_macro / u_state_l5.u_macro  M2.b .*shared edge" "$out/abutted.txt" || { echo "sram markers test: abutted lists no shared edge marker"; status=1; }
grep -q "u_state_l5.u_macro  metal1_pin_Offgrid .*the macro's own, 1 at its places" "$out/channel.txt" || { echo "sram markers test: channel lists no marker of the macro's own"; status=1; }
grep -q "holds no shape" "$out/shapeless.log" || { echo "sram markers test: shapeless failed for another reason"; status=1; }

if [ $status = 0 ]; then
  echo "SRAM MARKERS TEST PASS"
else
  echo "SRAM MARKERS TEST FAIL"
fi
exit $status
