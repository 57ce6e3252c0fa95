// Two read ports of the 2,048-point twiddle circle, built from one octant table each.
module twiddle_rom (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [10:0]        index [2],
  input  logic [1:0]         index_load,
  input  logic [1:0]         load,
  output logic signed [13:0] cosine [2],
  output logic signed [13:0] sine [2]
);

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [8:0]         residue;
    logic [1:0]         quadrant;
    logic               mirrored;
    logic [8:0]         octant_index;
    logic               clk_index;
    logic signed [13:0] table_cosine;
    logic signed [13:0] table_sine;
    logic signed [13:0] first_cosine;
    logic signed [13:0] first_sine;
    logic               clk_port;

    // OCTANT INDEX

    always_comb begin
      residue = index[port][8:0];
    end

    clock_gate u_gate_index (.clk(clk), .enable(index_load[port]), .test_enable(scan_en), .gated_clk(clk_index));

    always_ff @(posedge clk_index) begin
      quadrant <= index[port][10:9];
      mirrored <= residue > 9'd256;
      octant_index <= (residue > 9'd256) ? 9'd0 - residue : residue;
    end

    // OCTANT LOOKUP

    twiddle_octant u_octant (.index(octant_index), .cosine(table_cosine), .sine(table_sine));

    // SYMMETRY

    always_comb begin
      first_cosine = mirrored ? table_sine : table_cosine;
      first_sine = mirrored ? table_cosine : table_sine;
    end

    clock_gate u_gate_port (.clk(clk), .enable(load[port]), .test_enable(scan_en), .gated_clk(clk_port));

    always_ff @(posedge clk_port) begin
      case (quadrant)
        2'd0: begin
          cosine[port] <= first_cosine;
          sine[port] <= first_sine;
        end
        2'd1: begin
          cosine[port] <= -first_sine;
          sine[port] <= first_cosine;
        end
        2'd2: begin
          cosine[port] <= -first_cosine;
          sine[port] <= -first_sine;
        end
        default: begin
          cosine[port] <= first_sine;
          sine[port] <= -first_cosine;
        end
      endcase
    end
  end

endmodule
