// Configuration and status registers in the core domain, with the core side of the register handshake.

module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bus_request,
  input  logic [9:0]  bus_address,
  input  logic        bus_write,
  input  logic [31:0] bus_write_data,
  output logic        bus_acknowledge,
  output logic [31:0] bus_read_data,
  output logic        bus_error,
  output logic        enable,
  output logic [60:0] cal_take [2][6],
  output logic [43:0] disp_phase_take [4],
  output logic [4:0]  disp_shift_take,
  input  logic [43:0] disp_phase_active [4],   // set of the last accepted sweep
  input  logic [4:0]  disp_shift_active,
  input  logic        sweep_accept,
  input  logic        sweep_dir,
  input  logic        init_done,
  input  logic [2:0]  set_state [2],
  input  logic        drop_busy_event,
  input  logic        drop_short_event,
  input  logic        count_accepted,
  input  logic [1:0]  count_dropped,
  input  logic        count_ascan
);

  localparam logic [31:0] ID_VALUE = 32'h52574E46;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_COMMIT = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_ACCEPTED = 10'h004;
  localparam logic [9:0] WORD_DROPPED = 10'h005;
  localparam logic [9:0] WORD_ASCANS = 10'h006;
  localparam logic [9:0] WORD_DISP_SHIFT = 10'h068;

  // Staging words: CAL0 at 0x040, CAL1 at 0x050, DISP at 0x060 (word addresses)
  localparam logic [5:0] BLOCK_CAL0 = 6'h04;
  localparam logic [5:0] BLOCK_CAL1 = 6'h05;
  localparam logic [5:0] BLOCK_DISP = 6'h06;

  // HANDSHAKE
  logic request;
  logic settle_first;
  logic settled;
  logic armed;
  logic take;
  logic armed_next;
  logic acknowledge_next;
  logic access_valid;
  logic handshake_clk;

  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        bundle_clk;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bus_request),
    .data_out (request)
  );

  // The request synchronizer shows 0 for two edges after reset, so a request is
  // armed only once it has been seen low after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_first <= 1'b0;
      settled <= 1'b0;
    end else begin
      settle_first <= 1'b1;
      settled <= settle_first;
    end
  end

  assign take = armed & request;
  assign armed_next = settled & ~request | armed & ~take;
  assign acknowledge_next = access_valid | bus_acknowledge & request;

  clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (armed_next != armed || take != access_valid || acknowledge_next != bus_acknowledge),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access_valid <= 1'b0;
      bus_acknowledge <= 1'b0;
    end else begin
      armed <= armed_next;
      access_valid <= take;
      bus_acknowledge <= acknowledge_next;
    end
  end

  clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    access_address <= bus_address;
    access_write <= bus_write;
    access_data <= bus_write_data;
  end

  // ADDRESS DECODE
  logic       access_write_valid;
  logic       hit_ctrl;
  logic       hit_commit;
  logic       hit_status;
  logic [2:0] hit_block;          // CAL0, CAL1, DISP staging blocks
  logic       hit_shift;
  logic [3:0] word_index;
  logic [2:0] commit;
  logic       staging_locked;
  logic       write_granted;

  assign word_index = access_address[3:0];
  assign hit_ctrl = access_address == WORD_CTRL;
  assign hit_commit = access_address == WORD_COMMIT;
  assign hit_status = access_address == WORD_STATUS;
  assign hit_block[0] = access_address[9:4] == BLOCK_CAL0 && word_index < 4'd12;
  assign hit_block[1] = access_address[9:4] == BLOCK_CAL1 && word_index < 4'd12;
  assign hit_block[2] = access_address[9:4] == BLOCK_DISP && word_index < 4'd8;
  assign hit_shift = access_address == WORD_DISP_SHIFT;

  assign access_write_valid = access_valid & access_write;
  assign staging_locked = |(hit_block & commit) | hit_shift & commit[2];
  assign write_granted = access_write_valid & ~staging_locked;

  // CONTROL, COMMIT AND STATUS
  logic [2:0] taken;
  logic [2:0] commit_next;
  logic       enable_next;
  logic       drop_busy;
  logic       drop_short;
  logic       drop_busy_next;
  logic       drop_short_next;
  logic       control_clk;

  // A sweep start and a COMMIT write in one cycle: a set bit is taken and written again in that cycle.
  assign taken[0] = sweep_accept & ~sweep_dir & commit[0];
  assign taken[1] = sweep_accept & sweep_dir & commit[1];
  assign taken[2] = sweep_accept & commit[2];

  assign commit_next = commit & ~taken | {3{write_granted & hit_commit}} & access_data[2:0];
  assign enable_next = write_granted & hit_ctrl ? access_data[0] : enable;
  assign drop_busy_next = drop_busy_event | drop_busy & ~(write_granted & hit_status & access_data[1]);
  assign drop_short_next = drop_short_event | drop_short & ~(write_granted & hit_status & access_data[2]);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (commit_next != commit || enable_next != enable || drop_busy_next != drop_busy || drop_short_next != drop_short),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 3'b000;
      enable <= 1'b0;
      drop_busy <= 1'b0;
      drop_short <= 1'b0;
    end else begin
      commit <= commit_next;
      enable <= enable_next;
      drop_busy <= drop_busy_next;
      drop_short <= drop_short_next;
    end
  end

  // COUNTERS
  logic [31:0] sweeps_accepted;
  logic [31:0] sweeps_dropped;
  logic [31:0] ascans_done;
  logic        accepted_clk;
  logic        dropped_clk;
  logic        ascans_clk;

  clock_gate u_accepted_gate (
    .clk         (clk),
    .enable      (count_accepted),
    .test_enable (scan_en),
    .gated_clk   (accepted_clk)
  );

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (|count_dropped),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  clock_gate u_ascans_gate (
    .clk         (clk),
    .enable      (count_ascan),
    .test_enable (scan_en),
    .gated_clk   (ascans_clk)
  );

  always_ff @(posedge accepted_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps_accepted <= 32'd0;
    end else begin
      sweeps_accepted <= sweeps_accepted + 32'd1;
    end
  end

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps_dropped <= 32'd0;
    end else begin
      sweeps_dropped <= sweeps_dropped + {30'd0, count_dropped};
    end
  end

  always_ff @(posedge ascans_clk or negedge rst_n) begin
    if (!rst_n) begin
      ascans_done <= 32'd0;
    end else begin
      ascans_done <= ascans_done + 32'd1;
    end
  end

  // STAGING REGISTERS
  // Each word has its own gate. Low words hold bits 31:0 of a value, high words the rest.
  logic [60:0] cal_staged [2][6];
  logic [43:0] phase_staged [4];
  logic [4:0]  shift_staged;
  logic        shift_clk;

  for (genvar d = 0; d < 2; d++) begin : g_cal_staged
    for (genvar k = 0; k < 6; k++) begin : g_word
      logic        low_clk;
      logic        high_clk;
      logic [31:0] low_word;
      logic [28:0] high_word;

      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (write_granted & hit_block[d] & word_index == 4'(2 * k)),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (write_granted & hit_block[d] & word_index == 4'(2 * k + 1)),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
          low_word <= 32'd0;
        end else begin
          low_word <= access_data;
        end
      end

      always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
          high_word <= 29'd0;
        end else begin
          high_word <= access_data[28:0];
        end
      end

      assign cal_staged[d][k] = {high_word, low_word};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_phase_staged
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_word;
    logic [11:0] high_word;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write_granted & hit_block[2] & word_index == 4'(2 * k)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write_granted & hit_block[2] & word_index == 4'(2 * k + 1)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_word <= 32'd0;
      end else begin
        low_word <= access_data;
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_word <= 12'd0;
      end else begin
        high_word <= access_data[11:0];
      end
    end

    assign phase_staged[k] = {high_word, low_word};
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (write_granted & hit_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_staged <= 5'd0;
    end else begin
      shift_staged <= access_data[4:0];
    end
  end

  // ACTIVE SETS

  for (genvar d = 0; d < 2; d++) begin : g_cal_active
    logic        active_clk;
    logic [60:0] values [6];

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (taken[d]),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 6; k++) begin
          values[k] <= 61'd0;
        end
      end else begin
        for (int k = 0; k < 6; k++) begin
          values[k] <= cal_staged[d][k];
        end
      end
    end

    for (genvar k = 0; k < 6; k++) begin : g_take
      assign cal_take[d][k] = commit[d] ? cal_staged[d][k] : values[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_disp_take
    assign disp_phase_take[k] = commit[2] ? phase_staged[k] : disp_phase_active[k];
  end

  assign disp_shift_take = commit[2] ? shift_staged : disp_shift_active;

  // READ RESPONSE
  logic [31:0] read_value;
  logic [31:0] block_value [3];
  logic        response_clk;

  for (genvar d = 0; d < 2; d++) begin : g_cal_read
    always_comb begin
      block_value[d] = 32'd0;
      for (int k = 0; k < 6; k++) begin
        if (word_index == 4'(2 * k)) begin
          block_value[d] = cal_staged[d][k][31:0];
        end
        if (word_index == 4'(2 * k + 1)) begin
          block_value[d] = {3'd0, cal_staged[d][k][60:32]};
        end
      end
    end
  end

  always_comb begin
    block_value[2] = 32'd0;
    for (int k = 0; k < 4; k++) begin
      if (word_index == 4'(2 * k)) begin
        block_value[2] = phase_staged[k][31:0];
      end
      if (word_index == 4'(2 * k + 1)) begin
        block_value[2] = {20'd0, phase_staged[k][43:32]};
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CTRL:       read_value = {31'd0, enable};
      WORD_COMMIT:     read_value = {29'd0, commit};
      WORD_STATUS:     read_value = {21'd0, set_state[1], 1'b0, set_state[0], 1'b0, drop_short, drop_busy, init_done};
      WORD_ACCEPTED:   read_value = sweeps_accepted;
      WORD_DROPPED:    read_value = sweeps_dropped;
      WORD_ASCANS:     read_value = ascans_done;
      WORD_DISP_SHIFT: read_value = {27'd0, shift_staged};
      default: begin
        for (int b = 0; b < 3; b++) begin
          if (hit_block[b]) begin
            read_value = block_value[b];
          end
        end
      end
    endcase
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // No reset, so that a core reset cannot tear a response the slave is taking.
  always_ff @(posedge response_clk) begin
    bus_read_data <= read_value;
    bus_error <= access_write & staging_locked;
  end

endmodule
