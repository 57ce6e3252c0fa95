// Base-2 logarithm of one bin power in Q6.10, by normalization and an interpolated table.
module log2_unit (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_first,
  input  logic        load_second,
  input  logic [31:0] power,
  output logic        zero,
  output logic [14:0] logarithm                        // exponent in 14:10, fraction in 9:0
);

  // NORMALIZATION

  logic [31:0] level [6];
  logic [4:0]  leading;

  always_comb begin
    level[0] = power;
    leading[4] = level[0][31:16] == 16'd0;
    level[1] = leading[4] ? {level[0][15:0], 16'd0} : level[0];
    leading[3] = level[1][31:24] == 8'd0;
    level[2] = leading[3] ? {level[1][23:0], 8'd0} : level[1];
    leading[2] = level[2][31:28] == 4'd0;
    level[3] = leading[2] ? {level[2][27:0], 4'd0} : level[2];
    leading[1] = level[3][31:30] == 2'd0;
    level[4] = leading[1] ? {level[3][29:0], 2'd0} : level[3];
    leading[0] = ~level[4][31];
    level[5] = leading[0] ? {level[4][30:0], 1'b0} : level[4];
  end

  logic       first_zero;
  logic [4:0] exponent;
  logic [9:0] mantissa;
  logic       clk_first;

  clock_gate u_gate_first (.clk(clk), .enable(load_first), .test_enable(scan_en), .gated_clk(clk_first));

  always_ff @(posedge clk_first) begin
    first_zero <= power == 32'd0;
    exponent <= ~leading;
    mantissa <= level[5][30:21];
  end

  // INTERPOLATION

  logic [9:0] base;
  logic [5:0] slope;
  logic [9:0] step;
  logic       clk_second;

  log2_table u_table (.index(mantissa[9:4]), .base(base), .slope(slope));

  always_comb begin
    step = slope * mantissa[3:0];
  end

  clock_gate u_gate_second (.clk(clk), .enable(load_second), .test_enable(scan_en), .gated_clk(clk_second));

  always_ff @(posedge clk_second) begin
    zero <= first_zero;
    logarithm <= {exponent, base + 10'(step[9:4])};
  end

endmodule
