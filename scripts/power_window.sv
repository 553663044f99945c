// Power activity window

module power_window;

  timeunit 1ps;
  timeprecision 1ps;

  tisdale_trk_tb bench ();

  string activity = "activity.saif";
  longint window_start;

  // Dump from cycle 0 to the end of the run's traffic, then stop
  // The run stops before its drain and read-back, so its log has no BENCH PASS line. Times come
  // from $time in ps, because $realtime lost the fraction of a ns late in the run.
  initial begin
    void'($value$plusargs("activity=%s", activity));
    wait (bench.loaded);
    wait (bench.cycle == 0);
    window_start = $time;
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
    $display("power: window opens at cycle 0, %0d ps", window_start);
    wait (bench.cycle == bench.run_cycles);
    $display("power: window %0d cycles from %0d ps to %0d ps, %0d errors", bench.run_cycles, window_start, $time,
             bench.errors);
    $finish;
  end

endmodule
