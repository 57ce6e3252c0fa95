// One grid bank, a two-port 512x32 macro (or two 256x32 halves) with read data registered at its pins.

module bank_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic        read_pending;
  logic        capture_clk;
  logic [31:0] macro_read_data;
  logic        port_a_enable;
  logic        port_b_enable;

  // MACRO
  // The array is kept out of scan shift, since the shifted data would issue random accesses.
  assign port_a_enable = read_enable & ~scan_en;
  assign port_b_enable = write_enable & ~scan_en;

`ifdef REDWING_BANK_HALVES
  // HALVES
  // The 7.0 ns derivative builds the bank from two 256x32 macros. Address bit 8 picks the half, and only that
  // half is enabled. The read data is picked before the capture register by the bit registered with the read.
  logic        read_upper;
  logic [31:0] lower_read_data;
  logic [31:0] upper_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_upper <= 1'b0;
    end else begin
      read_upper <= read_address[8];
    end
  end

  assign macro_read_data = read_upper ? upper_read_data : lower_read_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro_lower (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable & ~read_address[8]),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address[7:0]),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (lower_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable & ~write_address[8]),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address[7:0]),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro_upper (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable & read_address[8]),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address[7:0]),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (upper_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable & write_address[8]),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address[7:0]),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

`else
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

`endif

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= port_a_enable;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
