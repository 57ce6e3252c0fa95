// Gridder: sweep framing, kernel weighting and the four accumulate lanes.
module gridder (
  input  logic        clk,                       // west branch
  input  logic        clk_band,                  // band branch
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic        smp_dir,
  output logic        active,
  input  logic        enable,
  input  logic        init_done,
  input  logic [1:0]  free_mask,
  input  logic [60:0] cal_take [2][6],
  output logic        sweep_accept,
  output logic        sweep_set,
  output logic        sweep_dir,
  output logic        sweep_drop,
  output logic        sweep_short,
  output logic        short_set,
  output logic        grid_done,
  output logic        done_set,
  output logic        grid_abort,
  output logic        abort_set,
  output logic [3:0]  lane_read_enable,
  output logic [3:0]  lane_read_set,
  output logic [8:0]  lane_read_address [4],
  input  logic [31:0] bank_read_data [2][4],
  output logic [3:0]  lane_write_enable,
  output logic [3:0]  lane_write_set,
  output logic [8:0]  lane_write_address [4],
  output logic [31:0] lane_write_data [4]
);

  // FRONT END

  logic               port_valid;
  logic               front_pending;
  logic               place_valid;
  logic               place_set;
  logic signed [11:0] place_data;
  logic [10:0]        place_index;
  logic [5:0]         place_fraction;
  logic               place_last;
  logic               place_abort;
  logic               place_marker_set;

  front_end u_front_end (
    .clk              (clk),
    .clk_free         (clk_free),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .smp_start        (smp_start),
    .smp_dir          (smp_dir),
    .enable           (enable),
    .init_done        (init_done),
    .free_mask        (free_mask),
    .cal_take         (cal_take),
    .sweep_accept     (sweep_accept),
    .sweep_set        (sweep_set),
    .sweep_dir        (sweep_dir),
    .sweep_drop       (sweep_drop),
    .sweep_short      (sweep_short),
    .short_set        (short_set),
    .port_valid       (port_valid),
    .pending          (front_pending),
    .place_valid      (place_valid),
    .place_set        (place_set),
    .place_data       (place_data),
    .place_index      (place_index),
    .place_fraction   (place_fraction),
    .place_last       (place_last),
    .place_abort      (place_abort),
    .place_marker_set (place_marker_set)
  );

  // KERNEL WEIGHTS

  logic               weights_pending;
  logic               lane_valid;
  logic               lane_set;
  logic [8:0]         lane_address [4];
  logic signed [25:0] product [4];

  kernel_weights u_kernel_weights (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .place_valid    (place_valid),
    .place_set      (place_set),
    .place_data     (place_data),
    .place_index    (place_index),
    .place_fraction (place_fraction),
    .lane_valid     (lane_valid),
    .lane_set       (lane_set),
    .lane_address   (lane_address),
    .product        (product),
    .pending        (weights_pending)
  );

  // ACCUMULATE LANES

  logic [3:0] lane_pending;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [31:0] read_data [2];

    assign read_data[0] = bank_read_data[0][j];
    assign read_data[1] = bank_read_data[1][j];

    accumulate_lane u_lane (
      .clk            (clk_band),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .sample_valid   (lane_valid),
      .sample_set     (lane_set),
      .sample_address (lane_address[j]),
      .product        (product[j]),
      .read_data      (read_data),
      .read_enable    (lane_read_enable[j]),
      .read_set       (lane_read_set[j]),
      .read_address   (lane_read_address[j]),
      .write_enable   (lane_write_enable[j]),
      .write_set      (lane_write_set[j]),
      .write_address  (lane_write_address[j]),
      .write_data     (lane_write_data[j]),
      .pending        (lane_pending[j])
    );
  end

  // END MARKERS

  // The markers run beside the lanes and reach the last stage with the write
  // cycle of their slot, so a pulse follows the last write into the array.
  logic       clk_marker;
  logic [4:0] last_marker;
  logic [4:0] abort_marker;
  logic [4:0] marker_set;
  logic       busy;

  clock_gate u_gate_marker (
    .clk         (clk_band),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (clk_marker)
  );

  always_ff @(posedge clk_marker or negedge rst_n) begin
    if (!rst_n) begin
      last_marker <= '0;
      abort_marker <= '0;
      grid_done <= 1'b0;
      grid_abort <= 1'b0;
    end else begin
      last_marker <= {last_marker[3:0], place_last};
      abort_marker <= {abort_marker[3:0], place_abort};
      grid_done <= last_marker[4];
      grid_abort <= abort_marker[4];
    end
  end

  always_ff @(posedge clk_marker) begin
    marker_set <= {marker_set[3:0], place_marker_set};
    done_set <= marker_set[4];
  end

  assign abort_set = done_set;

  // BRANCH WAKE-UP

  // busy covers every flag of the unit one cycle late, and the port register
  // covers the first cycle, so the branch clocks tick whenever a flag or a
  // sample has to move.
  always_ff @(posedge clk_marker or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= port_valid | front_pending | weights_pending | (|lane_pending) | (|last_marker) | (|abort_marker) | grid_done | grid_abort;
    end
  end

  assign active = port_valid | busy;

endmodule
