#!/bin/bash
# Record timing check on a late record

set -eo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/bench_late_record}
delay=${DELAY:-40}
runs=${*:-e1_four workload}
copy=$out/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv rtl/files.f "$copy"/

# Delay every offered record on its way into the measurement FIFO
sed -i 's/^module trk_meas_out (/module trk_meas_out_core (/' "$copy/trk_meas_out.sv"
grep -q '^module trk_meas_out_core (' "$copy/trk_meas_out.sv" || {
  echo "late record: trk_meas_out.sv has no module header to rename"
  exit 1
}
cat >> "$copy/trk_meas_out.sv" <<EOF

module trk_meas_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [383:0] rec_data,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic [15:0]  drop_count
);

  logic [$delay-1:0] late_valid;
  logic [383:0]     late_data [$delay];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[$delay-2:0], rec_valid};
    end
  end

  always_ff @(posedge clk) begin
    late_data[0] <= rec_data;
    for (int n = 1; n < $delay; n++) begin
      late_data[n] <= late_data[n-1];
    end
  end

  trk_meas_out_core u_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rec_valid     (late_valid[$delay-1]),
    .rec_data      (late_data[$delay-1]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .drop_count    (drop_count)
  );

endmodule
EOF
echo "late record: wrote $copy with every record offered $delay cycles late"

# Run the bench on the copy, which must fail on record timing alone
OUT=$out RTL_DIR=$copy scripts/bench.sh $runs > "$out/bench.log" 2>&1 || true
cat "$out/bench.log"
status=0
for run in $runs; do
  log=$out/$run.log
  if [ ! -f "$log" ] || ! grep -q '^BENCH' "$log"; then
    echo "late record $run: the bench did not run"
    status=1
  elif grep -q '^BENCH PASS' "$log"; then
    echo "late record $run: the bench passed a late record"
    status=1
  elif grep -q 'record .* differs\|never came\|beyond the' "$log"; then
    echo "late record $run: the bench failed on record values, not on timing"
    status=1
  elif ! grep -q 'outside cycles' "$log"; then
    echo "late record $run: the bench failed without a record timing error"
    status=1
  else
    grep -m1 'outside cycles' "$log"
    echo "late record $run: the bench failed on the late record, as it must"
  fi
done
exit $status
