// Eight 16x14 multipliers shared by dispersion, FFT and output stage as two complex multipliers.
module multiplier_pool #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               select_lanes,             // dispersion pass
  input  logic               select_output,            // output stage, else FFT
  input  logic               advance,                  // low freezes every stage
  input  logic [1:0]         operand_valid,            // per complex multiplier
  input  logic signed [15:0] lane_value [LANES],
  input  logic signed [13:0] lane_cosine [LANES],
  input  logic signed [13:0] lane_sine [LANES],
  input  logic [31:0]        fft_operand [2],
  input  logic [31:0]        output_operand [2],
  input  logic signed [13:0] twiddle_cosine [2],
  input  logic signed [13:0] twiddle_sine [2],
  input  logic [31:0]        addend [2],               // scaled by 2**13 into the sums
  output logic signed [29:0] product [8],
  output logic [31:0]        complex_result [2]
);

  // PIPELINE CONTROL

  logic [1:0] first_valid;
  logic [1:0] second_valid;
  logic       clk_control;

  clock_gate u_gate_control (.clk(clk), .enable(advance), .test_enable(scan_en), .gated_clk(clk_control));

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 2'b00;
      second_valid <= 2'b00;
    end else begin
      first_valid <= operand_valid;
      second_valid <= first_valid;
    end
  end

  // OPERAND SELECTION

  // Each multiplier keeps its own copy of the source selection beside it, on its own gate so that
  // synthesis keeps the copies apart and the fanout of the selection stays off the multiplier paths.
  // The copies follow the inputs one cycle late, which is early enough because no source presents
  // operands in the first cycles of its step.
  logic signed [15:0] multiplicand [8];
  logic signed [13:0] multiplier [8];

  for (genvar m = 0; m < 8; m++) begin : g_operand
    localparam int HALF = m / 4;
    localparam bit IMAGINARY = (m % 4 == 1) || (m % 4 == 2);

    logic               lanes_selected;
    logic               output_selected;
    logic               clk_select;
    logic signed [15:0] complex_part;
    logic signed [13:0] twiddle_part;

    clock_gate u_gate_select (
      .clk        (clk),
      .enable     ((lanes_selected != select_lanes) | (output_selected != select_output)),
      .test_enable(scan_en),
      .gated_clk  (clk_select)
    );

    always_ff @(posedge clk_select or negedge rst_n) begin
      if (!rst_n) begin
        lanes_selected <= 1'b0;
        output_selected <= 1'b0;
      end else begin
        lanes_selected <= select_lanes;
        output_selected <= select_output;
      end
    end

    always_comb begin
      if (output_selected) begin
        complex_part = IMAGINARY ? output_operand[HALF][31:16] : output_operand[HALF][15:0];
      end else begin
        complex_part = IMAGINARY ? fft_operand[HALF][31:16] : fft_operand[HALF][15:0];
      end
      twiddle_part = (m % 2 == 0) ? twiddle_cosine[HALF] : twiddle_sine[HALF];
    end

    if (m / 2 < LANES) begin : g_lane
      always_comb begin
        multiplicand[m] = lanes_selected ? lane_value[m / 2] : complex_part;
        if (m % 2 == 0) begin
          multiplier[m] = lanes_selected ? lane_cosine[m / 2] : twiddle_part;
        end else begin
          multiplier[m] = lanes_selected ? lane_sine[m / 2] : twiddle_part;
        end
      end
    end else begin : g_complex
      always_comb begin
        multiplicand[m] = complex_part;
        multiplier[m] = twiddle_part;
      end
    end
  end

  // PARTIAL PRODUCTS

  // The 14-bit operand is split at bit 7 so that each stage holds one 16x7 product and one add.
  logic signed [22:0] upper_partial [8];
  logic signed [22:0] lower_partial [8];

  for (genvar h = 0; h < 2; h++) begin : g_first
    logic clk_first;

    clock_gate u_gate_first (.clk(clk), .enable(advance & operand_valid[h]), .test_enable(scan_en), .gated_clk(clk_first));

    for (genvar i = 0; i < 4; i++) begin : g_multiplier
      localparam int M = 4 * h + i;

      logic signed [22:0] upper_next;
      logic signed [22:0] lower_next;
      logic signed [22:0] upper;
      logic signed [22:0] lower;

      always_comb begin
        upper_next = multiplicand[M] * $signed(multiplier[M][13:7]);
        lower_next = multiplicand[M] * $signed({1'b0, multiplier[M][6:0]});
      end

      always_ff @(posedge clk_first) begin
        upper <= upper_next;
        lower <= lower_next;
      end

      assign upper_partial[M] = upper;
      assign lower_partial[M] = lower;
    end
  end

  // PRODUCTS

  for (genvar h = 0; h < 2; h++) begin : g_second
    logic clk_second;

    clock_gate u_gate_second (.clk(clk), .enable(advance & first_valid[h]), .test_enable(scan_en), .gated_clk(clk_second));

    for (genvar i = 0; i < 4; i++) begin : g_multiplier
      localparam int M = 4 * h + i;

      always_ff @(posedge clk_second) begin
        product[M] <= (30'(upper_partial[M]) <<< 7) + 30'(lower_partial[M]);
      end
    end
  end

  // COMPLEX SUMS

  logic signed [31:0] real_sum [2];
  logic signed [31:0] imaginary_sum [2];
  logic [1:0]         wide;                            // output stage sums, a copy for each half

  for (genvar h = 0; h < 2; h++) begin : g_third
    logic               clk_wide;
    logic               clk_third;
    logic signed [31:0] real_addend;
    logic signed [31:0] imaginary_addend;
    logic signed [31:0] real_total;
    logic signed [31:0] imaginary_total;

    clock_gate u_gate_wide (.clk(clk), .enable(wide[h] != select_output), .test_enable(scan_en), .gated_clk(clk_wide));
    clock_gate u_gate_third (.clk(clk), .enable(advance & second_valid[h] & ~select_lanes), .test_enable(scan_en), .gated_clk(clk_third));

    always_ff @(posedge clk_wide or negedge rst_n) begin
      if (!rst_n) begin
        wide[h] <= 1'b0;
      end else begin
        wide[h] <= select_output;
      end
    end

    always_comb begin
      real_addend = wide[h] ? 32'($signed(addend[h][15:0])) <<< 13 : 32'sd0;
      imaginary_addend = wide[h] ? 32'($signed(addend[h][31:16])) <<< 13 : 32'sd0;
    end

    always_ff @(posedge clk_third) begin
      real_total <= 32'(product[4 * h]) + 32'(product[4 * h + 1]) + real_addend;
      imaginary_total <= 32'(product[4 * h + 2]) - 32'(product[4 * h + 3]) + imaginary_addend;
    end

    assign real_sum[h] = real_total;
    assign imaginary_sum[h] = imaginary_total;
  end

  // ROUNDING

  // The FFT rounds at bit 13, the output stage at bit 14 because its sum carries E scaled by 2**13.
  // Saturation is decided on the floor, so only 16 bits are incremented.
  function automatic logic [15:0] round_saturate(input logic signed [31:0] value, input logic at_fourteen);
    logic signed [18:0] floor_part;
    logic               round_bit;
    logic               sticky;
    logic               round_up;
    floor_part = at_fourteen ? 19'(value >>> 14) : value[31:13];
    round_bit = at_fourteen ? value[13] : value[12];
    sticky = at_fourteen ? |value[12:0] : |value[11:0];
    round_up = round_bit & (~value[31] | sticky);
    if (floor_part >= 19'sd32767) begin
      return 16'h7FFF;
    end else if (floor_part < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return floor_part[15:0] + 16'(round_up);
    end
  endfunction

  for (genvar h = 0; h < 2; h++) begin : g_result
    assign complex_result[h] = {round_saturate(imaginary_sum[h], wide[h]), round_saturate(real_sum[h], wide[h])};
  end

endmodule
