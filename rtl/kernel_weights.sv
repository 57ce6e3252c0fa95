// Kernel weights, tap rotation onto the banks and the four tap products.
module kernel_weights (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                place_valid,
  input  logic                place_set,
  input  logic signed [11:0]  place_data,
  input  logic [10:0]         place_index,
  input  logic [5:0]          place_fraction,
  output logic                lane_valid,
  output logic                lane_set,
  output logic [8:0]          lane_address [4],
  output logic signed [25:0]  product [4],       // two cycles after lane_valid
  output logic                pending
);

  // WEIGHT LOOKUP

  logic [13:0] tap_weight [4];
  logic [1:0]  first_lane;                       // bank of grid point index - 1
  logic [13:0] lane_weight [4];
  logic [10:0] lane_point [4];

  kernel_table u_kernel_table (
    .frac    (place_fraction),
    .weight0 (tap_weight[0]),
    .weight1 (tap_weight[1]),
    .weight2 (tap_weight[2]),
    .weight3 (tap_weight[3])
  );

  assign first_lane = place_index[1:0] - 2'd1;

  // Rotation onto the banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_weight[b] = tap_weight[2'(b) - first_lane];
      lane_point[b] = place_index + 11'(2 - b);
    end
  end

  // OPERAND REGISTERS

  logic               clk_operand;
  logic signed [11:0] operand_sample;
  logic [13:0]        operand_weight [4];

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (place_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_sample <= place_data;
    lane_set <= place_set;
    for (int b = 0; b < 4; b++) begin
      operand_weight[b] <= lane_weight[b];
      lane_address[b] <= lane_point[b][10:2];
    end
  end

  // VALID FLAGS

  logic clk_flags;
  logic partial_valid;

  assign pending = lane_valid | partial_valid;

  clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (place_valid | pending),
    .test_enable (scan_en),
    .gated_clk   (clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      lane_valid <= place_valid;
      partial_valid <= lane_valid;
    end
  end

  // PARTIAL PRODUCTS

  // Each weight is split into two 7-bit halves, so a cycle holds a 12x7
  // multiplier and the next one the 26-bit sum of the shifted halves.
  logic               clk_partial;
  logic signed [18:0] partial_low [4];
  logic signed [18:0] partial_high [4];

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    for (int b = 0; b < 4; b++) begin
      partial_low[b] <= operand_sample * $signed({1'b0, operand_weight[b][6:0]});
      partial_high[b] <= operand_sample * $signed({1'b0, operand_weight[b][13:7]});
    end
  end

  // PRODUCTS

  logic clk_product;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    for (int b = 0; b < 4; b++) begin
      product[b] <= (26'(partial_high[b]) <<< 7) + 26'(partial_low[b]);
    end
  end

endmodule
