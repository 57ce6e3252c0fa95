// Read-modify-write accumulation of one bank of either set, with write forwarding.
module accumulate_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic               sample_set,
  input  logic [8:0]         sample_address,
  input  logic signed [25:0] product,            // the same sample, two cycles later
  input  logic [31:0]        read_data [2],      // capture registers of set 0 and set 1
  output logic               read_enable,
  output logic               read_set,
  output logic [8:0]         read_address,
  output logic               write_enable,
  output logic               write_set,
  output logic [8:0]         write_address,
  output logic [31:0]        write_data,
  output logic               pending
);

  logic        request_valid;
  logic        capture_valid;
  logic        capture_set;
  logic [8:0]  capture_address;
  logic        add_valid;
  logic        add_set;
  logic [8:0]  add_address;
  logic signed [25:0] add_product;
  logic [4:0]  add_select;
  logic        write_valid;
  logic        retired_valid;
  logic        retired_set;
  logic [8:0]  retired_address;
  logic [31:0] retired_sum;
  logic [31:0] oldest_sum;

  logic        match_write;
  logic        match_retired;
  logic        match_oldest;
  logic [4:0]  select;
  logic [31:0] base;

  // VALID FLAGS

  logic clk_flags;

  assign pending = request_valid | capture_valid | add_valid | write_valid | retired_valid;

  clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (sample_valid | pending),
    .test_enable (scan_en),
    .gated_clk   (clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      capture_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      retired_valid <= 1'b0;
    end else begin
      request_valid <= sample_valid;
      capture_valid <= request_valid;
      add_valid <= capture_valid;
      write_valid <= add_valid;
      retired_valid <= write_valid;
    end
  end

  assign read_enable = request_valid;
  assign write_enable = write_valid;

  // REQUEST

  logic clk_request;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    read_set <= sample_set;
    read_address <= sample_address;
  end

  // CAPTURE

  logic clk_capture;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture_set <= read_set;
    capture_address <= read_address;
  end

  // FORWARDING MATCH

  // A read requested in cycle c returns in c+2, its sum is written in c+3 and
  // is in the array from the end of c+3. The writes presented in c, c+1 and c+2
  // are not visible to that read (the one in c leaves it undefined), so the
  // add stage forwards from three sums, newest first: the write register and
  // two retired copies. The match is made here, one stage ahead of the add.
  assign match_write = add_valid & (add_set == capture_set) & (add_address == capture_address);
  assign match_retired = write_valid & (write_set == capture_set) & (write_address == capture_address);
  assign match_oldest = retired_valid & (retired_set == capture_set) & (retired_address == capture_address);

  assign select[0] = match_write;
  assign select[1] = ~match_write & match_retired;
  assign select[2] = ~match_write & ~match_retired & match_oldest;
  assign select[3] = ~match_write & ~match_retired & ~match_oldest & ~capture_set;
  assign select[4] = ~match_write & ~match_retired & ~match_oldest & capture_set;

  // ADD

  logic clk_add;

  clock_gate u_gate_add (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_add)
  );

  always_ff @(posedge clk_add) begin
    add_set <= capture_set;
    add_address <= capture_address;
    add_product <= product;
    add_select <= select;
  end

  always_comb begin
    base = ({32{add_select[0]}} & write_data)
         | ({32{add_select[1]}} & retired_sum)
         | ({32{add_select[2]}} & oldest_sum)
         | ({32{add_select[3]}} & read_data[0])
         | ({32{add_select[4]}} & read_data[1]);
  end

  // WRITE

  logic clk_write;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_set <= add_set;
    write_address <= add_address;
    write_data <= base + 32'(add_product);
  end

  // RETIRED SUMS

  logic clk_retired;
  logic clk_oldest;

  clock_gate u_gate_retired (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_retired)
  );

  always_ff @(posedge clk_retired) begin
    retired_set <= write_set;
    retired_address <= write_address;
    retired_sum <= write_data;
  end

  clock_gate u_gate_oldest (
    .clk         (clk),
    .enable      (retired_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_oldest)
  );

  always_ff @(posedge clk_oldest) begin
    oldest_sum <= retired_sum;
  end

endmodule
