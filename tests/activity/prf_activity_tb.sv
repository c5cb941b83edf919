// Testbench run that dumps the activity of the design under test over a given window.
module prf_activity_tb;

  prf_tb bench ();

  real   from_ns;
  real   to_ns;
  string vcd_file;

  // DUMP WINDOW
  // Without +activity_vcd the testbench runs to its own end. With it, the run stops 1 ps
  // after the window, once the testbench has printed the window's end for comparison.
  initial begin
    if ($value$plusargs("activity_vcd=%s", vcd_file)) begin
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
  end

endmodule
