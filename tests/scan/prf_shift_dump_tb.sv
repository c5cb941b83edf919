// Shift workload run that dumps the activity of the design under test over a given window.
`timescale 1ns / 1ps

module prf_shift_dump_tb;

  prf_shift_power_tb bench ();

  real   from_ns;
  real   to_ns;
  string vcd_file;

  // DUMP WINDOW
  // The window comes from a first run of the same pattern. The run stops 1 ps after it, once
  // the testbench has printed the window's end for comparison.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", vcd_file))
      $fatal(1, "no activity file given");
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns))
      $fatal(1, "activity window not given");
    if (to_ns <= from_ns)
      $fatal(1, "activity window from %.3f to %.3f ns is empty", from_ns, to_ns);
    #(from_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns + 0.001);
    $dumpflush;
    $display("ACTIVITY dumped from %.3f to %.3f ns", from_ns, to_ns);
    $finish;
  end

endmodule
