#!/bin/bash
# Fault coverage of one netlist

set -eo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?usage: run.sh NETLIST WORK [model options]}
work=${2:?usage: run.sh NETLIST WORK [model options]}
shift 2
faultsim=${FAULTSIM:?FAULTSIM must name the simulator binary}
python=${PYTHON:-python3}
threads=${THREADS:-2}
[ -f "$netlist" ] || { echo "fault coverage: FAIL missing netlist $netlist"; exit 1; }
[ -x "$faultsim" ] || { echo "fault coverage: FAIL missing simulator $faultsim"; exit 1; }
mkdir -p "$work"

# Build the capture model from the netlist and the Liberty functions
libraries=()
for library in $LIBERTY; do
  [ -f "$library" ] || { echo "fault coverage: FAIL missing library $library"; exit 1; }
  libraries+=(--liberty "$library")
done
echo "fault coverage: modelling $netlist"
started=$SECONDS
"$python" tools/faultsim/model.py "${libraries[@]}" --netlist "$netlist" --out "$work/circuit.txt" "$@" || {
  echo "fault coverage: FAIL the netlist cannot be modelled"
  exit 1
}
echo "fault coverage: modelled in $((SECONDS - started)) s"

# Simulate and generate tests
started=$SECONDS
rm -f "$work/summary.txt" "$work"/unsat_*.cnf
"$faultsim" --circuit "$work/circuit.txt" --out "$work" --threads "$threads" ${FAULTSIM_OPTIONS} || {
  echo "fault coverage: FAIL the simulator stopped"
  exit 1
}
[ -s "$work/summary.txt" ] || { echo "fault coverage: FAIL no summary in $work"; exit 1; }
echo "fault coverage: simulated in $((SECONDS - started)) s"
echo "netlist $netlist" >> "$work/summary.txt"
echo "netlist_sha256 $(sha256sum "$netlist" | cut -c1-16)" >> "$work/summary.txt"

# Confirm a sample of the redundancy proofs with an independent solver
cnfs=("$work"/unsat_*.cnf)
if [ -n "$CONFIRM_SOLVER" ] && [ -e "${cnfs[0]}" ]; then
  command -v "$CONFIRM_SOLVER" > /dev/null || { echo "fault coverage: FAIL missing solver $CONFIRM_SOLVER"; exit 1; }
  confirmed=0
  for cnf in "${cnfs[@]}"; do
    answer=$(timeout 120 "$CONFIRM_SOLVER" -dimacs "$cnf" | head -1) || true
    if [ "$answer" != "s UNSATISFIABLE" ]; then
      echo "fault coverage: FAIL $CONFIRM_SOLVER answers '$answer' on $cnf, which faultsim proved unsatisfiable"
      exit 1
    fi
    confirmed=$((confirmed + 1))
  done
  echo "fault coverage: $CONFIRM_SOLVER confirms $confirmed redundancy proofs"
  echo "confirmed_redundant $confirmed" >> "$work/summary.txt"
fi
