// Forward differences of the calibration polynomial, split into two skewed halves.
module calibration_polynomial (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [60:0] cal_take [2][6],
  input  logic        frame_valid,
  input  logic        frame_start,
  input  logic        frame_dir,
  input  logic        step_valid,
  input  logic        step_start,
  output logic [16:0] step_position       // D[0][60:44] of the sample in the step stage
);

  // The 61-bit additions are split at bit 31. The low half steps with the
  // frame stage and the high half one cycle later with the step stage, taking
  // the low half's carries from a register, so every result stays exact.

  logic [30:0] low [5];
  logic [30:0] low_last;                  // D[5] is only loaded
  logic [30:0] low_addend [5];
  logic [4:0]  carry;
  logic [29:0] high [5];
  logic [29:0] high_last;
  logic [29:0] high_addend [5];
  logic [29:0] high_sum [5];

  logic        clk_low;
  logic        clk_load;
  logic        clk_high;
  logic        high_step;

  // ADDENDS

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low_addend[k] = low[k + 1];
      high_addend[k] = high[k + 1];
    end
    low_addend[4] = low_last;
    high_addend[4] = high_last;
  end

  // LOW HALF

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_low)
  );

  always_ff @(posedge clk_low) begin
    for (int k = 0; k < 5; k++) begin
      {carry[k], low[k]} <= frame_start ? {1'b0, cal_take[frame_dir][k][30:0]} : low[k] + low_addend[k];
    end
  end

  // LAST DIFFERENCE

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (clk_load)
  );

  always_ff @(posedge clk_load) begin
    low_last <= cal_take[frame_dir][5][30:0];
    high_last <= cal_take[frame_dir][5][60:31];
  end

  // HIGH HALF

  // A start loads the high half in its frame cycle, because cal_take is only
  // guaranteed in the cycle of sweep_accept. When the previous sweep's last
  // sample steps in that same cycle, its position still comes from high_sum.
  assign high_step = step_valid & ~step_start;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      high_sum[k] = high[k] + high_addend[k] + 30'(carry[k]);
    end
  end

  clock_gate u_gate_high (
    .clk         (clk),
    .enable      (frame_start | high_step),
    .test_enable (scan_en),
    .gated_clk   (clk_high)
  );

  always_ff @(posedge clk_high) begin
    for (int k = 0; k < 5; k++) begin
      high[k] <= frame_start ? cal_take[frame_dir][k][60:31] : high_sum[k];
    end
  end

  // POSITION

  assign step_position = step_start ? high[0][29:13] : high_sum[0][29:13];

endmodule
