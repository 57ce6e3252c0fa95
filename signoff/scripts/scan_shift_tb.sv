// Shift bench that sends a random pattern through every scan chain and checks where and when it arrives.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 20000;
  localparam real HALF_NS = 20.0;

  // PORTS AND DESIGN
  logic       clock = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;

  redwing_nufft dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .smp_data  (12'd0),
    .smp_valid (1'b0),
    .smp_start (1'b0),
    .smp_dir   (1'b0),
    .bin_data  (),
    .bin_valid (),
    .bin_last  (),
    .bin_ready (1'b1),
    .hclk      (clock),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (),
    .hreadyout (),
    .hresp     (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_NS) clock = ~clock;

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  int output_index [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_out=%%d", chain), output_index[chain])
          || !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]))
        $fatal(1, "chain %0d is not described", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // Bits enter on the falling edge. After n rising edges a chain of length L shows at its output the bit
  // that entered n - L edges ago, so every output bit from the L-th falling edge on is checked.
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];

  bit expected;

  initial begin
    #1;
    for (int edge_count = 0; edge_count < 2 * longest + 64; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected = pattern[chain][edge_count - length[chain]] ^ bit'(inverted[chain]);
          compared[chain]++;
          if (scan_out[output_index[chain]] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5)
              $display("MISMATCH chain %0d edge %0d: scan_out[%0d] is %b, expected %b", chain, edge_count,
                       output_index[chain], scan_out[output_index[chain]], expected);
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SHIFT chain %0d length %0d compared %0d errors %0d", chain, length[chain], compared[chain],
               errors[chain]);
    $finish;
  end

endmodule
