// Processing of one bank set: dispersion pass, FFT and output stage around a shared multiplier pool.
module processor #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        active,
  input  logic        start,
  input  logic [43:0] disp_phase [4],
  input  logic [4:0]  disp_shift,
  output logic        busy,
  output logic        pass_cleared,
  output logic        ascan_sent,
  output logic [3:0]  read_enable,
  output logic [8:0]  read_address [4],
  input  logic [31:0] read_data [4],
  output logic [3:0]  write_enable,
  output logic [8:0]  write_address [4],
  output logic [31:0] write_data [4],
  output logic [31:0] bin_data,
  output logic        bin_valid,
  output logic        bin_last,
  input  logic        bin_ready
);

  localparam logic [1:0] STEP_IDLE = 2'd0;
  localparam logic [1:0] STEP_DISPERSION = 2'd1;
  localparam logic [1:0] STEP_FFT = 2'd2;
  localparam logic [1:0] STEP_OUTPUT = 2'd3;

  // SEQUENCE

  // The start pulse is caught on the free clock because the branch clock may still be stopped.
  logic       start_pending;
  logic [1:0] step;
  logic       dispersion_start;
  logic       dispersion_done;
  logic       fft_done;
  logic       output_done;
  logic       clk_sequence;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (start) begin
        start_pending <= 1'b1;
      end else if (step != STEP_IDLE) begin
        start_pending <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (step == STEP_OUTPUT && output_done) begin
        busy <= 1'b0;
      end
    end
  end

  assign active = busy;

  always_comb begin
    dispersion_start = (step == STEP_IDLE) & start_pending;
  end

  clock_gate u_gate_sequence (.clk(clk), .enable(busy), .test_enable(scan_en), .gated_clk(clk_sequence));

  always_ff @(posedge clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (dispersion_start) begin
            step <= STEP_DISPERSION;
          end
        end
        STEP_DISPERSION: begin
          if (dispersion_done) begin
            step <= STEP_FFT;
          end
        end
        STEP_FFT: begin
          if (fft_done) begin
            step <= STEP_OUTPUT;
          end
        end
        default: begin
          if (output_done) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // BANK REQUESTS

  logic [3:0]  dispersion_read_enable;
  logic [8:0]  dispersion_read_address;
  logic [3:0]  dispersion_write_enable;
  logic [8:0]  dispersion_write_address [4];
  logic [31:0] dispersion_write_data [4];
  logic        fft_read_enable;
  logic [8:0]  fft_read_address [4];
  logic [3:0]  fft_write_enable;
  logic [8:0]  fft_write_address [4];
  logic [31:0] fft_write_data [4];
  logic [3:0]  output_read_enable;
  logic [8:0]  output_read_address [4];
  logic [3:0]  output_write_enable;
  logic [8:0]  output_write_address [4];
  logic        output_hold;

  logic [3:0]  next_read_enable;
  logic [8:0]  next_read_address [4];
  logic [3:0]  next_write_enable;
  logic [8:0]  next_write_address [4];
  logic [31:0] next_write_data [4];

  // Only one unit requests at a time, so the requests are merged by OR.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      next_read_enable[b] = dispersion_read_enable[b] | fft_read_enable | output_read_enable[b];
      next_read_address[b] = ({9{dispersion_read_enable[b]}} & dispersion_read_address)
                           | ({9{fft_read_enable}} & fft_read_address[b])
                           | ({9{output_read_enable[b]}} & output_read_address[b]);
      next_write_enable[b] = dispersion_write_enable[b] | fft_write_enable[b] | output_write_enable[b];
      next_write_address[b] = ({9{dispersion_write_enable[b]}} & dispersion_write_address[b])
                            | ({9{fft_write_enable[b]}} & fft_write_address[b])
                            | ({9{output_write_enable[b]}} & output_write_address[b]);
      next_write_data[b] = ({32{dispersion_write_enable[b]}} & dispersion_write_data[b])
                         | ({32{fft_write_enable[b]}} & fft_write_data[b]);
    end
  end

  logic [3:0] read_issued;
  logic [3:0] arrive;                                  // read data of the request two cycles back
  logic       clk_request;
  logic       clk_read_address;

  clock_gate u_gate_request (.clk(clk), .enable(busy), .test_enable(scan_en), .gated_clk(clk_request));
  clock_gate u_gate_read_address (.clk(clk), .enable(|next_read_enable), .test_enable(scan_en), .gated_clk(clk_read_address));

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 4'b0000;
      write_enable <= 4'b0000;
      read_issued <= 4'b0000;
      arrive <= 4'b0000;
    end else begin
      read_enable <= next_read_enable;
      write_enable <= next_write_enable;
      read_issued <= read_enable;
      arrive <= read_issued;
    end
  end

  always_ff @(posedge clk_read_address) begin
    for (int b = 0; b < 4; b++) begin
      read_address[b] <= next_read_address[b];
    end
  end

  // BANK WORDS

  logic [31:0] bank_word [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic clk_write;
    logic clk_word;

    clock_gate u_gate_write (.clk(clk), .enable(next_write_enable[b]), .test_enable(scan_en), .gated_clk(clk_write));
    clock_gate u_gate_word (.clk(clk), .enable(arrive[b] & ~output_hold), .test_enable(scan_en), .gated_clk(clk_word));

    always_ff @(posedge clk_write) begin
      write_address[b] <= next_write_address[b];
      write_data[b] <= next_write_data[b];
    end

    always_ff @(posedge clk_word) begin
      bank_word[b] <= read_data[b];
    end
  end

  // MULTIPLIER POOL AND TWIDDLES

  logic                select_lanes;
  logic                select_output;
  logic                pool_advance;
  logic [1:0]          pool_valid;
  logic [1:0]          dispersion_operand_valid;
  logic signed [15:0]  lane_value [LANES];
  logic signed [13:0]  lane_cosine [LANES];
  logic signed [13:0]  lane_sine [LANES];
  logic [31:0]         fft_operand [2];
  logic [1:0]          fft_operand_valid;
  logic [31:0]         output_operand [2];
  logic [1:0]          output_operand_valid;
  logic [31:0]         output_addend [2];
  logic                output_advance;
  logic signed [29:0]  product [8];
  logic [31:0]         complex_result [2];
  logic [10:0]         fft_twiddle_index [2];
  logic [1:0]          fft_twiddle_index_load;
  logic [1:0]          fft_twiddle_load;
  logic [10:0]         output_twiddle_index [2];
  logic                output_twiddle_index_load;
  logic                output_twiddle_load;
  logic [10:0]         twiddle_index [2];
  logic signed [13:0]  twiddle_cosine [2];
  logic signed [13:0]  twiddle_sine [2];

  always_comb begin
    select_lanes = step == STEP_DISPERSION;
    select_output = step == STEP_OUTPUT;
    pool_advance = ~select_output | output_advance;
    pool_valid = dispersion_operand_valid | fft_operand_valid | output_operand_valid;
    for (int port = 0; port < 2; port++) begin
      twiddle_index[port] = output_twiddle_index_load ? output_twiddle_index[port] : fft_twiddle_index[port];
    end
  end

  multiplier_pool #(.LANES(LANES)) u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .select_lanes  (select_lanes),
    .select_output (select_output),
    .advance       (pool_advance),
    .operand_valid (pool_valid),
    .lane_value    (lane_value),
    .lane_cosine   (lane_cosine),
    .lane_sine     (lane_sine),
    .fft_operand   (fft_operand),
    .output_operand(output_operand),
    .twiddle_cosine(twiddle_cosine),
    .twiddle_sine  (twiddle_sine),
    .addend        (output_addend),
    .product       (product),
    .complex_result(complex_result)
  );

  twiddle_rom u_twiddle (
    .clk       (clk),
    .scan_en   (scan_en),
    .index     (twiddle_index),
    .index_load(fft_twiddle_index_load | {2{output_twiddle_index_load}}),
    .load      (fft_twiddle_load | {2{output_twiddle_load}}),
    .cosine    (twiddle_cosine),
    .sine      (twiddle_sine)
  );

  // UNITS

  dispersion #(.LANES(LANES)) u_dispersion (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (dispersion_start),
    .phase            (disp_phase),
    .shift            (disp_shift),
    .done             (dispersion_done),
    .next_read_enable (dispersion_read_enable),
    .next_read_address(dispersion_read_address),
    .arrive           (arrive),
    .bank_word        (bank_word),
    .operand_valid    (dispersion_operand_valid),
    .lane_value       (lane_value),
    .lane_cosine      (lane_cosine),
    .lane_sine        (lane_sine),
    .product          (product),
    .next_write_enable(dispersion_write_enable),
    .next_write_address(dispersion_write_address),
    .next_write_data  (dispersion_write_data)
  );

  fft_engine u_fft (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (dispersion_done),
    .done              (fft_done),
    .next_read_enable  (fft_read_enable),
    .next_read_address (fft_read_address),
    .bank_word         (bank_word),
    .operand           (fft_operand),
    .operand_valid     (fft_operand_valid),
    .twiddle_index     (fft_twiddle_index),
    .twiddle_index_load(fft_twiddle_index_load),
    .twiddle_load      (fft_twiddle_load),
    .complex_result    (complex_result),
    .next_write_enable (fft_write_enable),
    .next_write_address(fft_write_address),
    .next_write_data   (fft_write_data)
  );

  output_stage u_output (
    .clk               (clk),
    .clk_free          (clk_free),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (fft_done),
    .done              (output_done),
    .pass_cleared      (pass_cleared),
    .ascan_sent        (ascan_sent),
    .next_read_enable  (output_read_enable),
    .next_read_address (output_read_address),
    .arrive            (arrive),
    .hold              (output_hold),
    .bank_word         (bank_word),
    .next_write_enable (output_write_enable),
    .next_write_address(output_write_address),
    .advance           (output_advance),
    .operand           (output_operand),
    .operand_valid     (output_operand_valid),
    .twiddle_index     (output_twiddle_index),
    .twiddle_index_load(output_twiddle_index_load),
    .twiddle_load      (output_twiddle_load),
    .addend            (output_addend),
    .complex_result    (complex_result),
    .bin_data          (bin_data),
    .bin_valid         (bin_valid),
    .bin_last          (bin_last),
    .bin_ready         (bin_ready)
  );

endmodule
