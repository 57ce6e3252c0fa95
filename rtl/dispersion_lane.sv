// One dispersion lane: grid word scaling, polynomial phase and its own sine table.
module dispersion_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         operation,                // OPERATION_* below, applied to the low halves
  input  logic [43:0]        phase_start [3],          // P[0..2]
  input  logic [21:0]        difference_low,           // low half of P[3] at the stride of this cycle
  input  logic [21:0]        difference_high,          // high half of P[3] at the stride of the last cycle
  input  logic [31:0]        word,
  input  logic               word_valid,
  input  logic [4:0]         shift,
  output logic signed [15:0] value,
  output logic signed [13:0] cosine,
  output logic signed [13:0] sine,
  input  logic signed [29:0] cosine_product,
  input  logic signed [29:0] sine_product,
  output logic [31:0]        result
);

  localparam logic [1:0] OPERATION_NONE = 2'd0;
  localparam logic [1:0] OPERATION_LOAD = 2'd1;
  localparam logic [1:0] OPERATION_DOUBLE = 2'd3;

  // PHASE DIFFERENCES

  // Each 44-bit difference is kept as two 22-bit halves. The high halves run one operation behind the
  // low halves and take their carries and shifted-out bits from registers, which keeps every add at 22 bits.
  logic [21:0] low [3];
  logic [21:0] high [3];
  logic [2:0]  carry;
  logic        doubled_bit;                            // bit 21 of the first difference before doubling
  logic [1:0]  quadrupled_bits;                        // bits 21:20 of the second difference sum
  logic [1:0]  high_operation;

  logic [22:0] low_sum [3];
  logic [21:0] high_sum [3];
  logic [21:0] second_high_sum;

  always_comb begin
    low_sum[0] = {1'b0, low[0]} + {1'b0, low[1]};
    if (operation == OPERATION_DOUBLE) begin
      low_sum[1] = {1'b0, low[1][20:0], 1'b0} + {1'b0, low[2]};
    end else begin
      low_sum[1] = {1'b0, low[1]} + {1'b0, low[2]};
    end
    low_sum[2] = {1'b0, low[2]} + {1'b0, difference_low};
  end

  always_comb begin
    high_sum[0] = high[0] + high[1] + 22'(carry[0]);
    if (high_operation == OPERATION_DOUBLE) begin
      high_sum[1] = {high[1][20:0], doubled_bit} + high[2] + 22'(carry[1]);
    end else begin
      high_sum[1] = high[1] + high[2] + 22'(carry[1]);
    end
    second_high_sum = high[2] + difference_high + 22'(carry[2]);
    if (high_operation == OPERATION_DOUBLE) begin
      high_sum[2] = {second_high_sum[19:0], quadrupled_bits};
    end else begin
      high_sum[2] = second_high_sum;
    end
  end

  logic clk_low;
  logic clk_high;
  logic clk_control;

  clock_gate u_gate_low (.clk(clk), .enable(operation != OPERATION_NONE), .test_enable(scan_en), .gated_clk(clk_low));
  clock_gate u_gate_high (.clk(clk), .enable(high_operation != OPERATION_NONE), .test_enable(scan_en), .gated_clk(clk_high));
  clock_gate u_gate_control (.clk(clk), .enable((operation != OPERATION_NONE) | (high_operation != OPERATION_NONE)), .test_enable(scan_en), .gated_clk(clk_control));

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      high_operation <= OPERATION_NONE;
    end else begin
      high_operation <= operation;
    end
  end

  // Any operation other than load and double is a step.
  always_ff @(posedge clk_low) begin
    case (operation)
      OPERATION_LOAD: begin
        for (int k = 0; k < 3; k++) begin
          low[k] <= phase_start[k][21:0];
        end
        carry <= 3'b000;
      end
      OPERATION_DOUBLE: begin
        low[1] <= low_sum[1][21:0];
        low[2] <= {low_sum[2][19:0], 2'b00};
        carry[1] <= low_sum[1][22];
        carry[2] <= low_sum[2][22];
        doubled_bit <= low[1][21];
        quadrupled_bits <= low_sum[2][21:20];
      end
      default: begin
        for (int k = 0; k < 3; k++) begin
          low[k] <= low_sum[k][21:0];
          carry[k] <= low_sum[k][22];
        end
      end
    endcase
  end

  always_ff @(posedge clk_high) begin
    case (high_operation)
      OPERATION_LOAD: begin
        for (int k = 0; k < 3; k++) begin
          high[k] <= phase_start[k][43:22];
        end
      end
      OPERATION_DOUBLE: begin
        high[1] <= high_sum[1];
        high[2] <= high_sum[2];
      end
      default: begin
        for (int k = 0; k < 3; k++) begin
          high[k] <= high_sum[k];
        end
      end
    endcase
  end

  // SINE LOOKUP

  logic [1:0]         quadrant;
  logic [7:0]         residue;
  logic               mirrored;
  logic [7:0]         octant_index;
  logic signed [13:0] table_cosine;
  logic signed [13:0] table_sine;
  logic signed [13:0] first_cosine;
  logic signed [13:0] first_sine;
  logic signed [13:0] cosine_next;
  logic signed [13:0] sine_next;

  always_comb begin
    quadrant = high[0][21:20];
    residue = high[0][19:12];
    mirrored = residue > 8'd128;
    octant_index = mirrored ? 8'd0 - residue : residue;
  end

  sine_octant u_octant (.index(octant_index), .cosine(table_cosine), .sine(table_sine));

  always_comb begin
    first_cosine = mirrored ? table_sine : table_cosine;
    first_sine = mirrored ? table_cosine : table_sine;
    case (quadrant)
      2'd0: begin
        cosine_next = first_cosine;
        sine_next = first_sine;
      end
      2'd1: begin
        cosine_next = -first_sine;
        sine_next = first_cosine;
      end
      2'd2: begin
        cosine_next = -first_cosine;
        sine_next = -first_sine;
      end
      default: begin
        cosine_next = first_sine;
        sine_next = -first_cosine;
      end
    endcase
  end

  // SCALING

  // Saturation is decided on the floor, so only 16 bits are incremented.
  logic signed [32:0] shifted;
  logic [31:0]        below_mask;
  logic               sticky;
  logic               round_up;
  logic signed [31:0] floor_word;
  logic signed [15:0] value_next;

  always_comb begin
    shifted = $signed({word, 1'b0}) >>> shift;
    below_mask = ~(32'hFFFF_FFFF << shift) >> 1;
    sticky = |(word & below_mask);
    round_up = shifted[0] & (~word[31] | sticky);
    floor_word = shifted[32:1];
    if (floor_word >= 32'sd32767) begin
      value_next = 16'sh7FFF;
    end else if (floor_word < -32'sd32768) begin
      value_next = 16'sh8000;
    end else begin
      value_next = floor_word[15:0] + 16'(round_up);
    end
  end

  logic clk_operand;

  clock_gate u_gate_operand (.clk(clk), .enable(word_valid), .test_enable(scan_en), .gated_clk(clk_operand));

  always_ff @(posedge clk_operand) begin
    value <= value_next;
    cosine <= cosine_next;
    sine <= sine_next;
  end

  // PRODUCT ROUNDING

  function automatic logic [15:0] round_product(input logic signed [29:0] product);
    logic               round_up_product;
    logic signed [16:0] floor_product;
    round_up_product = product[12] & (~product[29] | (|product[11:0]));
    floor_product = product[29:13];
    if (floor_product >= 17'sd32767) begin
      return 16'h7FFF;
    end else if (floor_product < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return floor_product[15:0] + 16'(round_up_product);
    end
  endfunction

  assign result = {round_product(sine_product), round_product(cosine_product)};

endmodule
