// Dispersion pass: reads the grid in point order and writes complex words in FFT bank order.
module dispersion #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [43:0]        phase [4],
  input  logic [4:0]         shift,
  output logic               done,                     // the last write is presented in this cycle
  output logic [3:0]         next_read_enable,
  output logic [8:0]         next_read_address,
  input  logic [3:0]         arrive,
  input  logic [31:0]        bank_word [4],
  output logic [1:0]         operand_valid,
  output logic signed [15:0] lane_value [LANES],
  output logic signed [13:0] lane_cosine [LANES],
  output logic signed [13:0] lane_sine [LANES],
  input  logic signed [29:0] product [8],
  output logic [3:0]         next_write_enable,
  output logic [8:0]         next_write_address [4],
  output logic [31:0]        next_write_data [4]
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int GROUP_BITS = 11 - LANE_BITS;
  localparam int SETUP_LAST = LANES + LANE_BITS - 1;    // last setup operation, counted from start
  // Reads wait until the lanes have their stride set up by the time the first word is looked up.
  localparam int READ_WAIT = (LANES + LANE_BITS > 3) ? LANES + LANE_BITS - 3 : 0;

  localparam logic [1:0] OPERATION_NONE = 2'd0;
  localparam logic [1:0] OPERATION_LOAD = 2'd1;
  localparam logic [1:0] OPERATION_STEP = 2'd2;
  localparam logic [1:0] OPERATION_DOUBLE = 2'd3;

  function automatic logic [1:0] digit_sum(input logic [9:0] n);
    return n[1:0] + n[3:2] + n[5:4] + n[7:6] + n[9:8];
  endfunction

  // PASS CONTROL

  logic                  running;
  logic [2:0]            setup_count;
  logic [1:0]            doublings;
  logic [1:0]            high_doublings;
  logic                  reading;
  logic [GROUP_BITS-1:0] read_group;
  logic                  word_valid;
  logic [GROUP_BITS-1:0] word_group;
  logic                  operand_ready;
  logic [1:0]            product_ready;
  logic [GROUP_BITS-1:0] write_group;
  logic                  launch;
  logic                  last_read;
  logic                  last_write;
  logic                  clk_control;

  always_comb begin
    launch = (READ_WAIT == 0) ? start : running & (setup_count == 3'(READ_WAIT));
    last_read = read_group == '1;
    last_write = product_ready[1] & (write_group == '1);
  end

  clock_gate u_gate_control (.clk(clk), .enable(start | running), .test_enable(scan_en), .gated_clk(clk_control));

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      setup_count <= 3'd0;
      doublings <= 2'd0;
      high_doublings <= 2'd0;
      reading <= 1'b0;
      read_group <= '0;
      word_valid <= 1'b0;
      word_group <= '0;
      operand_ready <= 1'b0;
      product_ready <= 2'b00;
      write_group <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end

      if (start) begin
        setup_count <= 3'd1;
      end else if (setup_count != 3'd0 && setup_count != 3'd7) begin
        setup_count <= setup_count + 3'd1;
      end

      if (start) begin
        doublings <= 2'd0;
      end else if (running && setup_count >= 3'(LANES) && setup_count <= 3'(SETUP_LAST)) begin
        doublings <= doublings + 2'd1;
      end
      high_doublings <= doublings;

      if (launch) begin
        reading <= 1'b1;
      end else if (reading && last_read) begin
        reading <= 1'b0;
      end

      if (launch || reading) begin
        read_group <= read_group + 1'b1;
      end

      word_valid <= |arrive;
      if (word_valid) begin
        word_group <= word_group + 1'b1;
      end
      operand_ready <= word_valid;
      product_ready <= {product_ready[0], operand_ready};

      if (product_ready[1]) begin
        write_group <= write_group + 1'b1;
      end
      done <= last_write;
    end
  end

  // READ REQUESTS

  logic [10:0] read_point;

  always_comb begin
    read_point = {read_group, {LANE_BITS{1'b0}}};
    next_read_address = read_point[10:2];
    next_read_enable = 4'b0000;
    for (int l = 0; l < LANES; l++) begin
      if (launch || reading) begin
        next_read_enable[read_point[1:0] + 2'(l)] = 1'b1;
      end
    end
  end

  // STRIDE OF THE LAST DIFFERENCE

  logic [43:0] phase_start [3];
  logic [43:0] difference [3];                         // P[3] times 1, 8 and 64

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      phase_start[k] = phase[k];
    end
    difference[0] = phase[3];
    difference[1] = {phase[3][40:0], 3'b000};
    difference[2] = {phase[3][37:0], 6'b000000};
  end

  // LANES

  logic [1:0]  operation [LANES];
  logic [1:0]  word_offset;                            // bank of lane 0's word
  logic [31:0] lane_result [LANES];

  always_comb begin
    word_offset = 2'({word_group, {LANE_BITS{1'b0}}});
  end

  // Lane l takes points LANES q + l. It loads P, steps l times at stride one and then doubles its
  // stride LANE_BITS times (D1 becomes 2 D1 + D2, D2 becomes 4 (D2 + D3), D3 becomes 8 D3), which is
  // exact modulo 2**44 because the fourth difference of the phase is zero.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] word_bank;

    always_comb begin
      word_bank = word_offset + 2'(l);
      if (start) begin
        operation[l] = OPERATION_LOAD;
      end else if (running && setup_count != 3'd0 && setup_count < 3'(LANES)) begin
        operation[l] = (3'(l) >= setup_count) ? OPERATION_STEP : OPERATION_NONE;
      end else if (running && setup_count >= 3'(LANES) && setup_count <= 3'(SETUP_LAST)) begin
        operation[l] = OPERATION_DOUBLE;
      end else if (running && |arrive) begin
        operation[l] = OPERATION_STEP;
      end else begin
        operation[l] = OPERATION_NONE;
      end
    end

    dispersion_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .operation      (operation[l]),
      .phase_start    (phase_start),
      .difference_low (difference[doublings][21:0]),
      .difference_high(difference[high_doublings][43:22]),
      .word           (bank_word[word_bank]),
      .word_valid     (word_valid),
      .shift          (shift),
      .value          (lane_value[l]),
      .cosine         (lane_cosine[l]),
      .sine           (lane_sine[l]),
      .cosine_product (product[2 * l]),
      .sine_product   (product[2 * l + 1]),
      .result         (lane_result[l])
    );
  end

  always_comb begin
    operand_valid = {(LANES > 2) & operand_ready, operand_ready};
  end

  // WRITE REQUESTS

  logic [10:0] write_point;
  logic [10:0] lane_point [LANES];
  logic [1:0]  lane_bank [LANES];

  always_comb begin
    write_point = {write_group, {LANE_BITS{1'b0}}};
    for (int l = 0; l < LANES; l++) begin
      lane_point[l] = write_point | 11'(l);
      lane_bank[l] = digit_sum(lane_point[l][10:1]) + {lane_point[l][0], 1'b0};
    end
  end

  // A write follows its read by seven cycles and a group of eight words takes at most eight cycles to
  // read, so no slot of a group is written before it has been read. With one lane the last read of a
  // group meets the first write of the same group in one cycle, at address 2m + 1 against 2m. The
  // lanes of one cycle always land in different banks.
  always_comb begin
    next_write_enable = 4'b0000;
    for (int b = 0; b < 4; b++) begin
      next_write_address[b] = 9'd0;
      next_write_data[b] = 32'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (product_ready[1]) begin
        next_write_enable[lane_bank[l]] = 1'b1;
        next_write_address[lane_bank[l]] = {lane_point[l][10:3], lane_point[l][0]};
        next_write_data[lane_bank[l]] = lane_result[l];
      end
    end
  end

endmodule
