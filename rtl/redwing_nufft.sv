// Nonuniform-FFT A-scan engine, top level with branch clock gates and the bank macros.

module redwing_nufft #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic        smp_dir,
  output logic [31:0] bin_data,
  output logic        bin_valid,
  output logic        bin_last,
  input  logic        bin_ready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the flow.
  assign scan_out = 8'd0;

  // CORE RESET
  logic rst_core_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // BRANCH CLOCK GATES
  logic gridder_active;
  logic processor_active;
  logic clear_active;
  logic clk_west;
  logic clk_band;
  logic clk_east;

  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (gridder_active),
    .test_enable (scan_en),
    .gated_clk   (clk_west)
  );

  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (gridder_active | processor_active | clear_active),
    .test_enable (scan_en),
    .gated_clk   (clk_band)
  );

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (processor_active),
    .test_enable (scan_en),
    .gated_clk   (clk_east)
  );

  // REGISTER ACCESS
  logic        bus_request;
  logic [9:0]  bus_address;
  logic        bus_write;
  logic [31:0] bus_write_data;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic        bus_error;

  ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .bus_request     (bus_request),
    .bus_address     (bus_address),
    .bus_write       (bus_write),
    .bus_write_data  (bus_write_data),
    .bus_acknowledge (bus_acknowledge),
    .bus_read_data   (bus_read_data),
    .bus_error       (bus_error)
  );

  logic        enable;
  logic [60:0] cal_take [2][6];
  logic [43:0] disp_phase_take [4];
  logic [4:0]  disp_shift_take;
  logic [43:0] disp_phase_active [4];
  logic [4:0]  disp_shift_active;
  logic        init_done;
  logic [2:0]  set_state [2];
  logic        drop_busy_event;
  logic        drop_short_event;
  logic        count_accepted;
  logic [1:0]  count_dropped;
  logic        count_ascan;

  logic        sweep_accept;
  logic        sweep_set;
  logic        sweep_dir;
  logic        sweep_drop;
  logic        sweep_short;
  logic        grid_done;
  logic        done_set;
  logic        grid_abort;
  logic        abort_set;

  reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .bus_request      (bus_request),
    .bus_address      (bus_address),
    .bus_write        (bus_write),
    .bus_write_data   (bus_write_data),
    .bus_acknowledge  (bus_acknowledge),
    .bus_read_data    (bus_read_data),
    .bus_error        (bus_error),
    .enable           (enable),
    .cal_take         (cal_take),
    .disp_phase_take  (disp_phase_take),
    .disp_shift_take  (disp_shift_take),
    .disp_phase_active (disp_phase_active),
    .disp_shift_active (disp_shift_active),
    .sweep_accept     (sweep_accept),
    .sweep_dir        (sweep_dir),
    .init_done        (init_done),
    .set_state        (set_state),
    .drop_busy_event  (drop_busy_event),
    .drop_short_event (drop_short_event),
    .count_accepted   (count_accepted),
    .count_dropped    (count_dropped),
    .count_ascan      (count_ascan)
  );

  // SEQUENCER
  logic [1:0]  free_mask;
  logic        process_start;
  logic [43:0] disp_phase [4];
  logic [4:0]  disp_shift;
  logic        processor_busy;
  logic        pass_cleared;
  logic        ascan_sent;

  logic [3:0]  lane_read_enable;
  logic [3:0]  lane_read_set;
  logic [8:0]  lane_read_address [4];
  logic [3:0]  lane_write_enable;
  logic [3:0]  lane_write_set;
  logic [8:0]  lane_write_address [4];
  logic [31:0] lane_write_data [4];

  logic [3:0]  processor_read_enable;
  logic [8:0]  processor_read_address [4];
  logic [31:0] processor_read_data [4];
  logic [3:0]  processor_write_enable;
  logic [8:0]  processor_write_address [4];
  logic [31:0] processor_write_data [4];

  logic        bank_read_enable [2][4];
  logic [8:0]  bank_read_address [2][4];
  logic [31:0] bank_read_data [2][4];
  logic        bank_write_enable [2][4];
  logic [8:0]  bank_write_address [2][4];
  logic [31:0] bank_write_data [2][4];

  sequencer u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_core_n),
    .scan_en                 (scan_en),
    .band_active             (clear_active),
    .init_done               (init_done),
    .free_mask               (free_mask),
    .set_state               (set_state),
    .sweep_accept            (sweep_accept),
    .sweep_set               (sweep_set),
    .sweep_drop              (sweep_drop),
    .sweep_short             (sweep_short),
    .grid_done               (grid_done),
    .done_set                (done_set),
    .grid_abort              (grid_abort),
    .abort_set               (abort_set),
    .disp_phase_take         (disp_phase_take),
    .disp_shift_take         (disp_shift_take),
    .process_start           (process_start),
    .disp_phase              (disp_phase),
    .disp_shift              (disp_shift),
    .disp_phase_active       (disp_phase_active),
    .disp_shift_active       (disp_shift_active),
    .processor_busy          (processor_busy),
    .pass_cleared            (pass_cleared),
    .ascan_sent              (ascan_sent),
    .count_accepted          (count_accepted),
    .count_dropped           (count_dropped),
    .count_ascan             (count_ascan),
    .drop_busy_event         (drop_busy_event),
    .drop_short_event        (drop_short_event),
    .lane_read_enable        (lane_read_enable),
    .lane_read_set           (lane_read_set),
    .lane_read_address       (lane_read_address),
    .lane_write_enable       (lane_write_enable),
    .lane_write_set          (lane_write_set),
    .lane_write_address      (lane_write_address),
    .lane_write_data         (lane_write_data),
    .processor_read_enable   (processor_read_enable),
    .processor_read_address  (processor_read_address),
    .processor_read_data     (processor_read_data),
    .processor_write_enable  (processor_write_enable),
    .processor_write_address (processor_write_address),
    .processor_write_data    (processor_write_data),
    .bank_read_enable        (bank_read_enable),
    .bank_read_address       (bank_read_address),
    .bank_read_data          (bank_read_data),
    .bank_write_enable       (bank_write_enable),
    .bank_write_address      (bank_write_address),
    .bank_write_data         (bank_write_data)
  );

  // GRIDDER
  gridder u_gridder (
    .clk                (clk_west),
    .clk_band           (clk_band),
    .clk_free           (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .smp_data           (smp_data),
    .smp_valid          (smp_valid),
    .smp_start          (smp_start),
    .smp_dir            (smp_dir),
    .active             (gridder_active),
    .enable             (enable),
    .init_done          (init_done),
    .free_mask          (free_mask),
    .cal_take           (cal_take),
    .sweep_accept       (sweep_accept),
    .sweep_set          (sweep_set),
    .sweep_dir          (sweep_dir),
    .sweep_drop         (sweep_drop),
    .sweep_short        (sweep_short),
    .short_set          (),
    .grid_done          (grid_done),
    .done_set           (done_set),
    .grid_abort         (grid_abort),
    .abort_set          (abort_set),
    .lane_read_enable   (lane_read_enable),
    .lane_read_set      (lane_read_set),
    .lane_read_address  (lane_read_address),
    .bank_read_data     (bank_read_data),
    .lane_write_enable  (lane_write_enable),
    .lane_write_set     (lane_write_set),
    .lane_write_address (lane_write_address),
    .lane_write_data    (lane_write_data)
  );

  // PROCESSOR
  processor #(
    .LANES (LANES)
  ) u_processor (
    .clk           (clk_east),
    .clk_free      (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .active        (processor_active),
    .start         (process_start),
    .disp_phase    (disp_phase),
    .disp_shift    (disp_shift),
    .busy          (processor_busy),
    .pass_cleared  (pass_cleared),
    .ascan_sent    (ascan_sent),
    .read_enable   (processor_read_enable),
    .read_address  (processor_read_address),
    .read_data     (processor_read_data),
    .write_enable  (processor_write_enable),
    .write_address (processor_write_address),
    .write_data    (processor_write_data),
    .bin_data      (bin_data),
    .bin_valid     (bin_valid),
    .bin_last      (bin_last),
    .bin_ready     (bin_ready)
  );

  // BANK MACROS
  bank_sram u_bank_s0_b0 (
    .clk           (clk_band),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0][0]),
    .read_address  (bank_read_address[0][0]),
    .read_data     (bank_read_data[0][0]),
    .write_enable  (bank_write_enable[0][0]),
    .write_address (bank_write_address[0][0]),
    .write_data    (bank_write_data[0][0])
  );

  bank_sram u_bank_s0_b1 (
    .clk           (clk_band),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0][1]),
    .read_address  (bank_read_address[0][1]),
    .read_data     (bank_read_data[0][1]),
    .write_enable  (bank_write_enable[0][1]),
    .write_address (bank_write_address[0][1]),
    .write_data    (bank_write_data[0][1])
  );

  bank_sram u_bank_s0_b2 (
    .clk           (clk_band),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0][2]),
    .read_address  (bank_read_address[0][2]),
    .read_data     (bank_read_data[0][2]),
    .write_enable  (bank_write_enable[0][2]),
    .write_address (bank_write_address[0][2]),
    .write_data    (bank_write_data[0][2])
  );

  bank_sram u_bank_s0_b3 (
    .clk           (clk_band),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0][3]),
    .read_address  (bank_read_address[0][3]),
    .read_data     (bank_read_data[0][3]),
    .write_enable  (bank_write_enable[0][3]),
    .write_address (bank_write_address[0][3]),
    .write_data    (bank_write_data[0][3])
  );

  bank_sram u_bank_s1_b0 (
    .clk           (clk_band),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1][0]),
    .read_address  (bank_read_address[1][0]),
    .read_data     (bank_read_data[1][0]),
    .write_enable  (bank_write_enable[1][0]),
    .write_address (bank_write_address[1][0]),
    .write_data    (bank_write_data[1][0])
  );

  bank_sram u_bank_s1_b1 (
    .clk           (clk_band),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1][1]),
    .read_address  (bank_read_address[1][1]),
    .read_data     (bank_read_data[1][1]),
    .write_enable  (bank_write_enable[1][1]),
    .write_address (bank_write_address[1][1]),
    .write_data    (bank_write_data[1][1])
  );

  bank_sram u_bank_s1_b2 (
    .clk           (clk_band),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1][2]),
    .read_address  (bank_read_address[1][2]),
    .read_data     (bank_read_data[1][2]),
    .write_enable  (bank_write_enable[1][2]),
    .write_address (bank_write_address[1][2]),
    .write_data    (bank_write_data[1][2])
  );

  bank_sram u_bank_s1_b3 (
    .clk           (clk_band),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1][3]),
    .read_address  (bank_read_address[1][3]),
    .read_data     (bank_read_data[1][3]),
    .write_enable  (bank_write_enable[1][3]),
    .write_address (bank_write_address[1][3]),
    .write_data    (bank_write_data[1][3])
  );

endmodule
