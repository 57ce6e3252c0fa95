// Bin output register and a three-pair skid buffer, both steered directly by bin_ready.
module bin_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,                          // unit busy
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic        in_valid,
  input  logic        bin_ready,
  output logic [31:0] bin_data,
  output logic        bin_valid,
  output logic        bin_last
);

  // STEERING

  // These terms are the only logic between the bin_ready pin and the flops, so keep them shallow.
  logic [1:0] count;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic       load_output;
  logic       pop;
  logic       push;

  always_comb begin
    load_output = ~bin_valid | bin_ready;
    pop = load_output & (count != 2'd0);
    push = in_valid & ~(load_output & (count == 2'd0));
  end

  // SKID ENTRIES

  logic [2:0][31:0] entry_data;
  logic [2:0]       entry_last;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic clk_entry;

    clock_gate u_gate_entry (.clk(clk), .enable(push & (write_pointer == 2'(i))), .test_enable(scan_en), .gated_clk(clk_entry));

    always_ff @(posedge clk_entry) begin
      entry_data[i] <= in_data;
      entry_last[i] <= in_last;
    end
  end

  // OUTPUT REGISTER

  logic clk_output;
  logic clk_control;

  clock_gate u_gate_output (.clk(clk), .enable(load_output & ((count != 2'd0) | in_valid)), .test_enable(scan_en), .gated_clk(clk_output));

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      bin_last <= 1'b0;
    end else begin
      bin_last <= (count != 2'd0) ? entry_last[read_pointer] : in_last;
    end
  end

  always_ff @(posedge clk_output) begin
    bin_data <= (count != 2'd0) ? entry_data[read_pointer] : in_data;
  end

  clock_gate u_gate_control (.clk(clk), .enable(enable), .test_enable(scan_en), .gated_clk(clk_control));

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      count <= 2'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      if (load_output) begin
        bin_valid <= (count != 2'd0) | in_valid;
      end
      count <= count + 2'(push) - 2'(pop);
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  // A pair arriving at a full buffer would be lost.
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (count != 2'd3 || pop);
    end
  end

endmodule
