#!/bin/bash
# Short probe on small cases: apart, joined by a bridge, and a point on no shape

set -o pipefail
cd "$(dirname "$0")"

python=${PYTHON_EXE:-python3}
script=../../../scripts/short_probe.py
out=${OUT:-../../../build/short_probe}
mkdir -p "$out"
"$python" make_gds.py "$out/pair.gds" || exit 1

status=0
expect() {
  local name=$1 wanted=$2
  shift 2
  echo "short probe test: $name"
  "$python" "$script" "$@" > "$out/$name.log" 2>&1
  local got=$?
  sed 's/^/  /' "$out/$name.log"
  if [ "$got" = "$wanted" ]; then
    echo "short probe test: $name exited with $got as it must"
  else
    echo "short probe test: $name exited with $got, $wanted wanted"
    status=1
  fi
}

expect apart 0 pair.txt --gds "$out/pair.gds"
expect bridged 1 pair.txt --gds "$out/pair.gds" --bridge Metal1 2.0 1.5 2.5 1.7
expect off_shape 2 off.txt --gds "$out/pair.gds"
exit $status
