#!/bin/bash
# RTL copy with an output register left without reset

set -eo pipefail
cd "$(dirname "$0")/../.."

copy=${1:?give the folder for the RTL copy}
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv rtl/files.f "$copy"/

# Drop the reset value of the measurement stream's valid register
sed -i "/^      m_axis_tvalid <= 1'b0;\$/d" "$copy/trk_meas_out.sv"
removed=$(diff rtl/trk_meas_out.sv "$copy/trk_meas_out.sv" | grep -c '^<' || true)
if [ "$removed" -ne 1 ]; then
  echo "expected to remove one line from trk_meas_out.sv, removed $removed"
  exit 1
fi
echo "wrote $copy with the reset of m_axis_tvalid removed"
