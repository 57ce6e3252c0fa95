// Output stage: fused radix-2 step, log power, deapodization and bin port, with clear-on-read.
module output_stage (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,                            // both pulses below have been given
  output logic        pass_cleared,
  output logic        ascan_sent,
  output logic [3:0]  next_read_enable,
  output logic [8:0]  next_read_address [4],
  input  logic [3:0]  arrive,
  output logic        hold,                            // the input registers must keep their words
  input  logic [31:0] bank_word [4],
  output logic [3:0]  next_write_enable,
  output logic [8:0]  next_write_address [4],
  output logic        advance,
  output logic [31:0] operand [2],
  output logic [1:0]  operand_valid,
  output logic [10:0] twiddle_index [2],
  output logic        twiddle_index_load,
  output logic        twiddle_load,
  output logic [31:0] addend [2],
  input  logic [31:0] complex_result [2],
  output logic [31:0] bin_data,
  output logic        bin_valid,
  output logic        bin_last,
  input  logic        bin_ready
);

  // Word j of pair i (E[2i], E[2i+1], O[2i], O[2i+1]) is in bank (digit sum of 2i + j) mod 4.
  function automatic logic [1:0] pair_rotation(input logic [8:0] pair);
    return {pair[0], 1'b0} + pair[2:1] + pair[4:3] + pair[6:5] + pair[8:7];
  endfunction

  function automatic logic [8:0] pair_address(input logic [6:0] pair, input logic [1:0] j);
    return {pair[0], j[0], pair[2:1], pair[4:3], pair[6:5], j[1]};
  endfunction

  // READY SAMPLING

  // The pipeline advances on bin_ready delayed by three cycles. The reads run two cycles ahead of the
  // pipeline, so the read pointer follows bin_ready delayed by one, and a read whose word is not taken
  // is issued again. Words are cleared only once taken, which keeps the repeated reads safe.
  logic [2:0] ready_sample;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 3'b000;
    end else begin
      ready_sample <= {ready_sample[1:0], bin_ready};
    end
  end

  // PASS CONTROL

  logic       running;
  logic       reading;
  logic [9:0] read_pair;
  logic [9:0] next_pair;
  logic [9:0] taken_pairs;
  logic       capture;
  logic       last_clear;
  logic       cleared;
  logic       last_shown;
  logic       sent;
  logic       clk_control;

  always_comb begin
    advance = ready_sample[2];
    next_pair = start ? 10'd0 : read_pair + 10'(ready_sample[0]);
    capture = running & advance & (|arrive);
    hold = running & ~advance;
  end

  clock_gate u_gate_control (.clk(clk), .enable(start | running), .test_enable(scan_en), .gated_clk(clk_control));

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      reading <= 1'b0;
      read_pair <= 10'd0;
      taken_pairs <= 10'd0;
      last_clear <= 1'b0;
      pass_cleared <= 1'b0;
      cleared <= 1'b0;
      last_shown <= 1'b0;
      ascan_sent <= 1'b0;
      sent <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end

      if (start) begin
        reading <= 1'b1;
      end else if (next_pair[9]) begin
        reading <= 1'b0;
      end
      if (start || reading) begin
        read_pair <= next_pair;
      end

      if (start) begin
        taken_pairs <= 10'd0;
      end else if (capture) begin
        taken_pairs <= taken_pairs + 10'd1;
      end

      last_clear <= capture & (taken_pairs == 10'd511);
      pass_cleared <= last_clear;
      last_shown <= bin_valid & bin_last;
      ascan_sent <= last_shown & ready_sample[0];

      if (start) begin
        cleared <= 1'b0;
        sent <= 1'b0;
      end else begin
        cleared <= cleared | pass_cleared;
        sent <= sent | ascan_sent;
      end
      done <= ~start & ~done & (cleared | pass_cleared) & (sent | ascan_sent);
    end
  end

  // READ AND CLEAR REQUESTS

  logic [1:0] read_rotation;
  logic [1:0] clear_rotation;

  always_comb begin
    read_rotation = pair_rotation(next_pair[8:0]);
    clear_rotation = pair_rotation(taken_pairs[8:0]);
    for (int b = 0; b < 4; b++) begin
      next_read_enable[b] = (start | reading) & ~next_pair[9];
      next_read_address[b] = pair_address(next_pair[6:0], 2'(b) - read_rotation);
      next_write_enable[b] = capture;
      next_write_address[b] = pair_address(taken_pairs[6:0], 2'(b) - clear_rotation);
    end
  end

  // STALLED PIPELINE

  logic       input_valid;
  logic       operand_ready;
  logic [2:0] pool_valid;
  logic       x_valid;
  logic       square_valid;
  logic       power_valid;
  logic       first_log_valid;
  logic       second_log_valid;
  logic       clk_valid;

  clock_gate u_gate_valid (.clk(clk), .enable(advance & running), .test_enable(scan_en), .gated_clk(clk_valid));

  always_ff @(posedge clk_valid or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      operand_ready <= 1'b0;
      pool_valid <= 3'b000;
      x_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      first_log_valid <= 1'b0;
      second_log_valid <= 1'b0;
    end else begin
      input_valid <= capture;
      operand_ready <= input_valid;
      pool_valid <= {pool_valid[1:0], operand_ready};
      x_valid <= pool_valid[2];
      square_valid <= x_valid;
      power_valid <= square_valid;
      first_log_valid <= power_valid;
      second_log_valid <= first_log_valid;
    end
  end

  // OPERANDS

  logic [1:0]  input_rotation;
  logic [31:0] even_word [2];                          // E[2i], E[2i+1]
  logic [31:0] odd_word [2];                           // O[2i], O[2i+1]
  logic [31:0] even_first [2];                        // E words delayed to meet the products
  logic [31:0] even_second [2];
  logic [31:0] even_third [2];
  logic        clk_pair;
  logic        clk_operand;
  logic        clk_first_delay;
  logic        clk_second_delay;

  clock_gate u_gate_pair (.clk(clk), .enable(capture), .test_enable(scan_en), .gated_clk(clk_pair));

  always_ff @(posedge clk_pair) begin
    input_rotation <= clear_rotation;
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      even_word[j] = bank_word[input_rotation + 2'(j)];
      odd_word[j] = bank_word[input_rotation + 2'(j + 2)];
    end
  end

  clock_gate u_gate_operand (.clk(clk), .enable(advance & input_valid), .test_enable(scan_en), .gated_clk(clk_operand));
  clock_gate u_gate_first_delay (.clk(clk), .enable(advance & operand_ready), .test_enable(scan_en), .gated_clk(clk_first_delay));
  clock_gate u_gate_second_delay (.clk(clk), .enable(advance & pool_valid[0]), .test_enable(scan_en), .gated_clk(clk_second_delay));

  always_ff @(posedge clk_operand) begin
    for (int j = 0; j < 2; j++) begin
      operand[j] <= odd_word[j];
      even_first[j] <= even_word[j];
    end
  end

  always_ff @(posedge clk_first_delay) begin
    for (int j = 0; j < 2; j++) begin
      even_second[j] <= even_first[j];
    end
  end

  always_ff @(posedge clk_second_delay) begin
    for (int j = 0; j < 2; j++) begin
      even_third[j] <= even_second[j];
    end
  end

  always_comb begin
    twiddle_index[0] = {1'b0, taken_pairs[8:0], 1'b0};
    twiddle_index[1] = {1'b0, taken_pairs[8:0], 1'b1};
    twiddle_index_load = capture;
    twiddle_load = advance & input_valid;
    operand_valid = {2{operand_ready}};
    addend[0] = even_third[0];
    addend[1] = even_third[1];
  end

  // POWER

  // A part x = 256 h + l (h signed, l unsigned) is squared as h*h, h*l and l*l, which needs about
  // half the partial products of a full 16x16 multiplier.
  logic signed [15:0] x_part [4];                      // real and imaginary of bins 2i and 2i+1
  logic [15:0]        high_square [4];
  logic signed [15:0] cross_product [4];
  logic [15:0]        low_square [4];
  logic [31:0]        power [2];
  logic               clk_x;
  logic               clk_square;
  logic               clk_power;

  clock_gate u_gate_x (.clk(clk), .enable(advance & pool_valid[2]), .test_enable(scan_en), .gated_clk(clk_x));
  clock_gate u_gate_square (.clk(clk), .enable(advance & x_valid), .test_enable(scan_en), .gated_clk(clk_square));
  clock_gate u_gate_power (.clk(clk), .enable(advance & square_valid), .test_enable(scan_en), .gated_clk(clk_power));

  always_ff @(posedge clk_x) begin
    for (int j = 0; j < 2; j++) begin
      x_part[2 * j] <= complex_result[j][15:0];
      x_part[2 * j + 1] <= complex_result[j][31:16];
    end
  end

  always_ff @(posedge clk_square) begin
    for (int i = 0; i < 4; i++) begin
      high_square[i] <= 16'($signed(x_part[i][15:8]) * $signed(x_part[i][15:8]));
      cross_product[i] <= 16'($signed(x_part[i][15:8]) * $signed({1'b0, x_part[i][7:0]}));
      low_square[i] <= x_part[i][7:0] * x_part[i][7:0];
    end
  end

  always_ff @(posedge clk_power) begin
    for (int j = 0; j < 2; j++) begin
      power[j] <= {high_square[2 * j], 16'd0} + {high_square[2 * j + 1], 16'd0}
                + 32'(low_square[2 * j]) + 32'(low_square[2 * j + 1])
                + 32'(32'(cross_product[2 * j]) <<< 9) + 32'(32'(cross_product[2 * j + 1]) <<< 9);
    end
  end

  // LOGARITHM

  logic        zero [2];
  logic [14:0] logarithm [2];

  for (genvar j = 0; j < 2; j++) begin : g_log
    log2_unit u_log (
      .clk        (clk),
      .scan_en    (scan_en),
      .load_first (advance & power_valid),
      .load_second(advance & first_log_valid),
      .power      (power[j]),
      .zero       (zero[j]),
      .logarithm  (logarithm[j])
    );
  end

  // DEAPODIZATION

  logic [8:0]         deapod_pair;
  logic [15:0]        deapod_table_base;
  logic signed [11:0] deapod_table_slope;
  logic [15:0]        deapod_base;
  logic signed [11:0] deapod_slope;
  logic [2:0]         deapod_offset;
  logic               deapod_final;
  logic signed [16:0] deapod_step [2];
  logic [15:0]        deapod_value [2];
  logic               deapod_last;
  logic               clk_deapod_table;
  logic               clk_deapod;

  deapod_table u_deapod (.index(deapod_pair[8:3]), .base(deapod_table_base), .slope(deapod_table_slope));

  clock_gate u_gate_deapod_table (.clk(clk), .enable(advance & power_valid), .test_enable(scan_en), .gated_clk(clk_deapod_table));
  clock_gate u_gate_deapod (.clk(clk), .enable(advance & first_log_valid), .test_enable(scan_en), .gated_clk(clk_deapod));

  always_ff @(posedge clk_deapod_table or negedge rst_n) begin
    if (!rst_n) begin
      deapod_pair <= 9'd0;
    end else begin
      deapod_pair <= deapod_pair + 9'd1;
    end
  end

  always_ff @(posedge clk_deapod_table) begin
    deapod_base <= deapod_table_base;
    deapod_slope <= deapod_table_slope;
    deapod_offset <= deapod_pair[2:0];
    deapod_final <= deapod_pair == 9'd511;
  end

  always_comb begin
    deapod_step[0] = deapod_slope * $signed({1'b0, deapod_offset, 1'b0});
    deapod_step[1] = deapod_slope * $signed({1'b0, deapod_offset, 1'b1});
  end

  always_ff @(posedge clk_deapod) begin
    for (int j = 0; j < 2; j++) begin
      deapod_value[j] <= deapod_base + 16'(deapod_step[j] >>> 4);
    end
    deapod_last <= deapod_final;
  end

  // BIN PAIR

  logic [16:0] bin_sum [2];
  logic [15:0] bin_value [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      bin_sum[j] = 17'(logarithm[j]) + 17'(deapod_value[j]);
      if (zero[j]) begin
        bin_value[j] = 16'd0;
      end else if (bin_sum[j][16]) begin
        bin_value[j] = 16'hFFFF;
      end else begin
        bin_value[j] = bin_sum[j][15:0];
      end
    end
  end

  bin_skid u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (running),
    .in_data  ({bin_value[1], bin_value[0]}),
    .in_last  (deapod_last),
    .in_valid (advance & second_log_valid),
    .bin_ready(bin_ready),
    .bin_data (bin_data),
    .bin_valid(bin_valid),
    .bin_last (bin_last)
  );

endmodule
