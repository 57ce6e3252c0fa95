// Clock gate and latch cells of the kit, after their Liberty functions.

// CLOCK GATES
// The enable latch is open while CLK is low, so GCLK carries whole pulses only.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// LATCHES
module sg13g2_dlhq_1 (
  input  wire D,
  input  wire GATE,
  output wire Q
);

  reg state;

  always_latch begin
    if (GATE)
      state = D;
  end

  assign Q = state;

endmodule

module sg13g2_dlhr_1 (
  input  wire D,
  input  wire GATE,
  input  wire RESET_B,
  output wire Q,
  output wire Q_N
);

  reg state;

  always_latch begin
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;
  end

  assign Q = state;
  assign Q_N = ~state;

endmodule

module sg13g2_dlhrq_1 (
  input  wire D,
  input  wire GATE,
  input  wire RESET_B,
  output wire Q
);

  reg state;

  always_latch begin
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;
  end

  assign Q = state;

endmodule

module sg13g2_dllr_1 (
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B,
  output wire Q,
  output wire Q_N
);

  reg state;

  always_latch begin
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;
  end

  assign Q = state;
  assign Q_N = ~state;

endmodule

module sg13g2_dllrq_1 (
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B,
  output wire Q
);

  reg state;

  always_latch begin
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;
  end

  assign Q = state;

endmodule
