// =============================================================================
// power_trace.sv
// Testbench wrapper that dumps activity in one window
// =============================================================================

module power_trace;

  timeunit 1ns;
  timeprecision 100fs;

  vcvt_tb bench ();

  real   from_ns;
  real   to_ns;
  string path;

  // The simulation ends with the window, so the last time in the dump is the
  // window's end and the tools take its length from the file.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", path))
        path = "activity.vcd";
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.3f %0.3f", from_ns, $realtime);
      $finish;
    end
  end

endmodule
