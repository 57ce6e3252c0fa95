// Four-state bench that looks for unknown control outputs after each reset under random traffic.
`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real CLK_HALF_NS = 4.0;
  localparam real HCLK_HALF_NS = 10.0;
  localparam real RESET_NS = 60.0;

  // PORTS AND DESIGN
  logic        clk = 0;
  logic        rst_n = 0;
  logic [11:0] smp_data = 0;
  logic        smp_valid = 0;
  logic        smp_start = 0;
  logic        smp_dir = 0;
  wire  [31:0] bin_data;
  wire         bin_valid;
  wire         bin_last;
  logic        bin_ready = 1;
  logic        hclk = 0;
  logic        hresetn = 0;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  redwing_nufft dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .smp_dir   (smp_dir),
    .bin_data  (bin_data),
    .bin_valid (bin_valid),
    .bin_last  (bin_last),
    .bin_ready (bin_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.3;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // SAMPLE AND BIN TRAFFIC
  always @(posedge clk) begin
    #1;
    smp_valid <= $urandom_range(0, 3) != 0;
    smp_start <= $urandom_range(0, 1499) == 0;
    smp_dir <= $urandom;
    smp_data <= $urandom;
    bin_ready <= $urandom_range(0, 3) != 0;
    scan_in <= $urandom;
  end

  // AHB MASTER
  // The bench is the only master and the block the only slave, so hready follows hreadyout. An unknown
  // hreadyout counts as high here, which keeps every input of the block known.
  logic [11:0] registers [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h100,
                                  12'h148, 12'h180, 12'h1A0, 12'h7FC};

  logic        accepted;

  assign hready = hreadyout !== 1'b0;

  always @(posedge hclk) begin
    accepted = hready;
    #2;
    if (accepted) begin
      // CTRL writes always set ENABLE, so that sweeps are taken and bins leave
      if (hsel && htrans[1] && hwrite)
        hwdata = haddr == 12'h004 ? 32'h1 : $urandom;
      hsel = $urandom_range(0, 3) != 0;
      htrans = $urandom_range(0, 5) < 4 ? 2'd2 : 2'($urandom);
      haddr = registers[$urandom_range(0, 11)];
      hwrite = $urandom;
      hsize = $urandom_range(0, 7) != 0 ? 3'd2 : 3'($urandom);
    end
  end

  // CHECKS
  bit    checking = 0;
  int    samples = 0;
  int    unknown = 0;
  int    valid = 0;
  string phase = "power-on";

  task automatic sample(string edge_name);
    if (!checking)
      return;
    samples++;
    if (bin_valid === 1'b1)
      valid++;
    // Icarus gives $isunknown of a concatenation as 1 whatever its bits, so the bits are reduced instead.
    if ((^{bin_valid, bin_last, hreadyout, hresp, scan_out}) === 1'bx) begin
      unknown++;
      if (unknown <= 20)
        $display("UNKNOWN %s at %0.1f ns (%s): bin_valid %b bin_last %b hreadyout %b hresp %b scan_out %b", phase,
                 $realtime, edge_name, bin_valid, bin_last, hreadyout, hresp, scan_out);
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge hclk) sample("hclk");

  // RESET SEQUENCE
  task automatic run_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  initial begin
    #(2 * RESET_NS);
    @(posedge hclk);
    #2;
    hresetn = 1;
    #5.1;
    rst_n = 1;
    checking = 1;
    run_cycles(12000);

    phase = "core reset";
    @(posedge clk);
    #2.7;
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    run_cycles(400);

    phase = "fabric reset";
    @(posedge hclk);
    #2;
    hresetn = 0;
    #(RESET_NS);
    @(posedge hclk);
    #2;
    hresetn = 1;
    run_cycles(400);

    phase = "both resets";
    #1.9;
    rst_n = 0;
    hresetn = 0;
    #(RESET_NS);
    @(posedge hclk);
    #2;
    hresetn = 1;
    rst_n = 1;
    run_cycles(400);

    $display("FIGURE unknown_control_samples %0d", unknown);
    $display("FIGURE control_samples %0d", samples);
    $display("FIGURE bin_valid_samples %0d", valid);
    if (unknown == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
