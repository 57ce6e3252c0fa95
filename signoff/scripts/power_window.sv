// Bench wrapper that records the activity of the design over one power window.
`timescale 1ns/1ps

module power_bench;

  redwing_nufft_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
        || !$value$plusargs("power_file=%s", file) || to_ns <= from_ns)
      $fatal(1, "power window needs +power_from_ns, +power_to_ns and +power_file");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);

    // The SAIF writer ignores $dumpoff, so the run ends with the window.
    #(to_ns - from_ns);
    $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
    $finish;
  end

endmodule
