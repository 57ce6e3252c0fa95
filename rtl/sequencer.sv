// Bank set states, grid clears, processing start and the bank port multiplexers.

module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        band_active,
  output logic        init_done,
  output logic [1:0]  free_mask,
  output logic [2:0]  set_state [2],
  input  logic        sweep_accept,
  input  logic        sweep_set,
  input  logic        sweep_drop,
  input  logic        sweep_short,
  input  logic        grid_done,
  input  logic        done_set,
  input  logic        grid_abort,
  input  logic        abort_set,
  input  logic [43:0] disp_phase_take [4],
  input  logic [4:0]  disp_shift_take,
  output logic        process_start,
  output logic [43:0] disp_phase [4],
  output logic [4:0]  disp_shift,
  output logic [43:0] disp_phase_active [4],
  output logic [4:0]  disp_shift_active,
  input  logic        processor_busy,
  input  logic        pass_cleared,
  input  logic        ascan_sent,
  output logic        count_accepted,
  output logic [1:0]  count_dropped,
  output logic        count_ascan,
  output logic        drop_busy_event,
  output logic        drop_short_event,
  input  logic [3:0]  lane_read_enable,
  input  logic [3:0]  lane_read_set,
  input  logic [8:0]  lane_read_address [4],
  input  logic [3:0]  lane_write_enable,
  input  logic [3:0]  lane_write_set,
  input  logic [8:0]  lane_write_address [4],
  input  logic [31:0] lane_write_data [4],
  input  logic [3:0]  processor_read_enable,
  input  logic [8:0]  processor_read_address [4],
  output logic [31:0] processor_read_data [4],
  input  logic [3:0]  processor_write_enable,
  input  logic [8:0]  processor_write_address [4],
  input  logic [31:0] processor_write_data [4],
  output logic        bank_read_enable [2][4],
  output logic [8:0]  bank_read_address [2][4],
  input  logic [31:0] bank_read_data [2][4],
  output logic        bank_write_enable [2][4],
  output logic [8:0]  bank_write_address [2][4],
  output logic [31:0] bank_write_data [2][4]
);

  localparam logic [2:0] INIT = 3'd0;
  localparam logic [2:0] FREE = 3'd1;
  localparam logic [2:0] GRIDDING = 3'd2;
  localparam logic [2:0] FULL = 3'd3;
  localparam logic [2:0] PROCESSING = 3'd4;

  logic [1:0] clearing;
  logic [1:0] clear_last;
  logic [8:0] clear_address [2];
  logic [1:0] full;
  logic [1:0] processing;
  logic       processing_set;
  logic       oldest;
  logic       start_now;
  logic       start_set;

  // EVENTS FOR THE REGISTERS
  assign count_accepted = grid_done;
  assign count_dropped = {1'b0, sweep_drop} + {1'b0, sweep_short};
  assign count_ascan = ascan_sent;
  assign drop_busy_event = sweep_drop;
  assign drop_short_event = sweep_short;

  // PROCESSING START
  // Both sets can be FULL only while the output stage still drains the previous
  // A-scan, so the older one goes first.
  for (genvar s = 0; s < 2; s++) begin : g_decode
    assign full[s] = set_state[s] == FULL;
    assign processing[s] = set_state[s] == PROCESSING;
    assign free_mask[s] = set_state[s] == FREE;
  end

  assign start_now = |full & ~|processing & ~processor_busy;
  assign start_set = &full ? oldest : full[1];

  // SET STATES AND CLEARS
  logic [2:0] state_next [2];
  logic [1:0] clear_begin;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic       control_clk;
    logic       clear_clk;
    logic [2:0] state;
    logic       clear_running;
    logic       clear_stopped;
    logic [8:0] address;

    assign clear_last[s] = clearing[s] & clear_address[s] == 9'd511;
    assign clear_begin[s] = grid_abort & abort_set == 1'(s);

    always_comb begin
      state_next[s] = set_state[s];
      case (set_state[s])
        INIT: begin
          if (clear_last[s]) begin
            state_next[s] = FREE;
          end
        end
        FREE: begin
          if (sweep_accept && sweep_set == 1'(s)) begin
            state_next[s] = GRIDDING;
          end
        end
        GRIDDING: begin
          if (clear_begin[s]) begin
            state_next[s] = INIT;
          end else if (grid_done && done_set == 1'(s)) begin
            state_next[s] = FULL;
          end
        end
        FULL: begin
          if (start_now && start_set == 1'(s)) begin
            state_next[s] = PROCESSING;
          end
        end
        PROCESSING: begin
          if (pass_cleared) begin
            state_next[s] = FREE;
          end
        end
      endcase
    end

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_next[s] != set_state[s] || clear_begin[s] || clear_last[s]),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    // Both sets start in INIT with their clear running. The flag is kept inverted
    // so that every reset value is zero, which simulators without a reset edge
    // also start from.
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= INIT;
        clear_stopped <= 1'b0;
      end else begin
        state <= state_next[s];
        clear_stopped <= ~clear_begin[s] & (clear_stopped | clear_last[s]);
      end
    end

    assign clear_running = ~clear_stopped;

    clock_gate u_clear_gate (
      .clk         (clk),
      .enable      (clear_running | clear_begin[s]),
      .test_enable (scan_en),
      .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= 9'd0;
      end else if (clear_begin[s]) begin
        address <= 9'd0;
      end else begin
        address <= address + 9'd1;
      end
    end

    assign set_state[s] = state;
    assign clearing[s] = clear_running;
    assign clear_address[s] = address;
  end

  assign band_active = |clearing;

  // START AND ORDER
  logic order_clk;
  logic oldest_next;
  logic init_done_next;

  assign oldest_next = grid_done && !full[~done_set] ? done_set : oldest;
  assign init_done_next = init_done | ~|clearing;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (start_now || process_start || oldest_next != oldest || init_done_next != init_done),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      process_start <= 1'b0;
      processing_set <= 1'b0;
      oldest <= 1'b0;
      init_done <= 1'b0;
    end else begin
      process_start <= start_now;
      processing_set <= start_now ? start_set : processing_set;
      oldest <= oldest_next;
      init_done <= init_done_next;
    end
  end

  // DISPERSION SET OF EACH BANK SET
  // Taken with the sweep, so a later commit never reaches its pass. The copy of
  // the last accepted sweep is also the active set of the registers, so both
  // copies reset to the zero set.
  logic [43:0] phase_of_set [2][4];
  logic [4:0]  shift_of_set [2];
  logic        last_set;
  logic        last_clk;

  for (genvar s = 0; s < 2; s++) begin : g_disp_set
    logic        disp_clk;
    logic [43:0] phases [4];
    logic [4:0]  shift;

    clock_gate u_disp_gate (
      .clk         (clk),
      .enable      (sweep_accept & sweep_set == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (disp_clk)
    );

    always_ff @(posedge disp_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          phases[k] <= 44'd0;
        end
        shift <= 5'd0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          phases[k] <= disp_phase_take[k];
        end
        shift <= disp_shift_take;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_phase
      assign phase_of_set[s][k] = phases[k];
    end

    assign shift_of_set[s] = shift;
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (sweep_accept),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_set <= 1'b0;
    end else begin
      last_set <= sweep_set;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_disp_phase
    assign disp_phase[k] = phase_of_set[processing_set][k];
    assign disp_phase_active[k] = phase_of_set[last_set][k];
  end

  assign disp_shift = shift_of_set[processing_set];
  assign disp_shift_active = shift_of_set[last_set];

  // BANK PORTS
  // Gridder lanes follow the set bit of their sample, the processor follows the
  // PROCESSING set, and the clear engine fills the rest of port B with zeros.
  for (genvar s = 0; s < 2; s++) begin : g_port_set
    for (genvar j = 0; j < 4; j++) begin : g_port_bank
      logic lane_read_hit;
      logic lane_write_hit;
      logic processor_read_hit;
      logic processor_write_hit;

      assign lane_read_hit = lane_read_enable[j] & lane_read_set[j] == 1'(s);
      assign processor_read_hit = processor_read_enable[j] & processing[s];
      assign bank_read_enable[s][j] = lane_read_hit | processor_read_hit;
      assign bank_read_address[s][j] = lane_read_hit ? lane_read_address[j] : processor_read_address[j];

      assign lane_write_hit = lane_write_enable[j] & lane_write_set[j] == 1'(s);
      assign processor_write_hit = processor_write_enable[j] & processing[s];
      assign bank_write_enable[s][j] = lane_write_hit | processor_write_hit | clearing[s];

      always_comb begin
        if (lane_write_hit) begin
          bank_write_address[s][j] = lane_write_address[j];
          bank_write_data[s][j] = lane_write_data[j];
        end else if (processor_write_hit) begin
          bank_write_address[s][j] = processor_write_address[j];
          bank_write_data[s][j] = processor_write_data[j];
        end else begin
          bank_write_address[s][j] = clear_address[s];
          bank_write_data[s][j] = 32'd0;
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_processor_read
    assign processor_read_data[j] = bank_read_data[processing_set][j];
  end

endmodule
