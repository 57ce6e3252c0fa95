// Sample port, sweep framing and grid position of each sample.
module front_end (
  input  logic               clk,
  input  logic               clk_free,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [11:0]        smp_data,
  input  logic               smp_valid,
  input  logic               smp_start,
  input  logic               smp_dir,
  input  logic               enable,
  input  logic               init_done,
  input  logic [1:0]         free_mask,
  input  logic [60:0]        cal_take [2][6],
  output logic               sweep_accept,
  output logic               sweep_set,
  output logic               sweep_dir,
  output logic               sweep_drop,
  output logic               sweep_short,
  output logic               short_set,
  output logic               port_valid,
  output logic               pending,
  output logic               place_valid,
  output logic               place_set,
  output logic signed [11:0] place_data,
  output logic [10:0]        place_index,
  output logic [5:0]         place_fraction,
  output logic               place_last,         // last sample of a full sweep
  output logic               place_abort,        // a short sweep ended ahead of this slot
  output logic               place_marker_set
);

  // PORT REGISTERS

  logic signed [11:0] port_data;
  logic               port_start;
  logic               port_dir;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    port_data <= smp_data;
    port_start <= smp_start;
    port_dir <= smp_dir;
  end

  // SWEEP FRAMING

  logic       running;
  logic [9:0] count;
  logic       current_set;       // set of the running sweep, else of the last one taken
  logic       any_start;
  logic       start_seen;
  logic       continuing;
  logic       last;
  logic [1:0] available;
  logic       chosen_set;
  logic       take;
  logic       grid;

  logic       frame_valid;
  logic       frame_start;
  logic       frame_last;
  logic       frame_abort;
  logic       frame_marker_set;
  logic       frame_set;
  logic       frame_dir;
  logic signed [11:0] frame_data;

  logic       step_valid;
  logic       step_start;
  logic       step_last;
  logic       step_abort;
  logic       step_marker_set;
  logic       step_set;
  logic signed [11:0] step_data;
  logic [16:0] step_position;

  // Every start ends a running sweep, but only an enabled one is judged for acceptance.
  assign any_start = port_valid & port_start;
  assign start_seen = any_start & enable;
  assign continuing = port_valid & ~any_start & running;
  assign last = continuing & (count == 10'd1023);

  // free_mask shows a take only from the second cycle after the decision, so
  // the sets taken by the two previous decisions are masked here.
  assign available[0] = free_mask[0] & ~(frame_start & ~frame_set) & ~(step_start & ~step_set);
  assign available[1] = free_mask[1] & ~(frame_start & frame_set) & ~(step_start & step_set);

  assign chosen_set = available[~current_set] ? ~current_set : current_set;
  assign take = start_seen & init_done & (|available);
  assign grid = take | continuing;

  // Sweep state
  logic clk_sweep;

  clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_sweep)
  );

  // current_set resets to 1, so the first sweep after reset takes set 0.
  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      current_set <= 1'b1;
    end else begin
      running <= take | (continuing & ~last);
      current_set <= take ? chosen_set : current_set;
    end
  end

  always_ff @(posedge clk_sweep) begin
    count <= take ? 10'd1 : count + 10'd1;
  end

  // PIPELINE FLAGS

  logic clk_flags;

  assign pending = frame_valid | frame_abort | sweep_drop | step_valid | step_abort | place_valid | place_abort;

  clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (port_valid | pending),
    .test_enable (scan_en),
    .gated_clk   (clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_last <= 1'b0;
      frame_abort <= 1'b0;
      sweep_drop <= 1'b0;
      step_valid <= 1'b0;
      step_start <= 1'b0;
      step_last <= 1'b0;
      step_abort <= 1'b0;
      place_valid <= 1'b0;
      place_last <= 1'b0;
      place_abort <= 1'b0;
    end else begin
      frame_valid <= grid;
      frame_start <= take;
      frame_last <= last;
      frame_abort <= any_start & running;
      sweep_drop <= start_seen & ~take;
      step_valid <= frame_valid;
      step_start <= frame_start;
      step_last <= frame_last;
      step_abort <= frame_abort;
      place_valid <= step_valid;
      place_last <= step_last;
      place_abort <= step_abort;
    end
  end

  // A slot's markers always belong to the sweep that was running, so they carry current_set.
  always_ff @(posedge clk_flags) begin
    frame_marker_set <= current_set;
    step_marker_set <= frame_marker_set;
    place_marker_set <= step_marker_set;
  end

  assign sweep_accept = frame_start;
  assign sweep_set = frame_set;
  assign sweep_dir = frame_dir;
  assign sweep_short = frame_abort;
  assign short_set = frame_marker_set;

  // FRAME STAGE

  logic clk_frame;

  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (grid),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame) begin
    frame_data <= port_data;
    frame_set <= take ? chosen_set : current_set;
    frame_dir <= port_dir;
  end

  // STEP STAGE

  logic clk_step;

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  always_ff @(posedge clk_step) begin
    step_data <= frame_data;
    step_set <= frame_set;
  end

  calibration_polynomial u_calibration (
    .clk           (clk),
    .scan_en       (scan_en),
    .cal_take      (cal_take),
    .frame_valid   (frame_valid),
    .frame_start   (frame_start),
    .frame_dir     (frame_dir),
    .step_valid    (step_valid),
    .step_start    (step_start),
    .step_position (step_position)
  );

  // PLACE STAGE

  logic clk_place;

  clock_gate u_gate_place (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_place)
  );

  always_ff @(posedge clk_place) begin
    place_data <= step_data;
    place_set <= step_set;
    place_index <= step_position[16:6];
    place_fraction <= step_position[5:0];
  end

endmodule
