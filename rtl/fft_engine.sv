// Two interleaved 1,024-point radix-4 DIF FFTs in place, one butterfly every two cycles.
module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,                            // the last write of stage 4 is in the array
  output logic        next_read_enable,                // all four banks
  output logic [8:0]  next_read_address [4],
  input  logic [31:0] bank_word [4],
  output logic [31:0] operand [2],
  output logic [1:0]  operand_valid,
  output logic [10:0] twiddle_index [2],
  output logic [1:0]  twiddle_index_load,
  output logic [1:0]  twiddle_load,
  input  logic [31:0] complex_result [2],
  output logic [3:0]  next_write_enable,
  output logic [8:0]  next_write_address [4],
  output logic [31:0] next_write_data [4]
);

  // A butterfly read in cycle r moves through fixed steps, marked by the token that was issued with it:
  // r+3 and r+4 first butterfly half, r+4 and r+5 second half and twiddle lookups, r+5 and r+6 pool
  // operands, r+8 results of the first two products, r+9 the last one. Writes go out in r+9 and r+10.
  localparam int LAST_TOKEN = 9;

  function automatic logic [1:0] digit_sum(input logic [7:0] n);
    return n[1:0] + n[3:2] + n[5:4] + n[7:6];
  endfunction

  // Operand m of butterfly {group, sequence} sits at position group with digit m inserted at `digit`.
  function automatic logic [8:0] operand_address(input logic [8:0] butterfly, input logic [2:0] digit, input logic [1:0] m);
    logic [9:2] position;
    for (int i = 1; i < 5; i++) begin
      if (i < 32'(digit)) begin
        position[2 * i +: 2] = butterfly[2 * i + 1 +: 2];
      end else if (i == 32'(digit)) begin
        position[2 * i +: 2] = m;
      end else begin
        position[2 * i +: 2] = butterfly[2 * i - 1 +: 2];
      end
    end
    return {position[9:2], butterfly[0]};
  endfunction

  function automatic logic [1:0] rotation(input logic [8:0] butterfly);
    return digit_sum(butterfly[8:1]) + {butterfly[0], 1'b0};
  endfunction

  // STAGE CONTROL

  logic                  pass_active;
  logic                  running;                      // reads of the current stage remain
  logic                  slot;                         // odd cycle of a butterfly
  logic [2:0]            stage;
  logic [8:0]            read_butterfly;
  logic [8:0]            middle_butterfly;
  logic [8:0]            following_butterfly;
  logic [1:0]            middle_rotation;              // operand order, kept in a flop for its fanout
  logic [8:0]            write_butterfly;
  logic [LAST_TOKEN:0]   token;
  logic                  issue;
  logic                  drained;
  logic                  relaunch;
  logic                  finish;
  logic                  clk_control;

  always_comb begin
    issue = running & ~slot;
    drained = pass_active & ~running & ~|token;
    relaunch = drained & (stage != 3'd4);
    finish = drained & (stage == 3'd4);
    following_butterfly = middle_butterfly + 9'd1;
  end

  clock_gate u_gate_control (.clk(clk), .enable(start | pass_active | done), .test_enable(scan_en), .gated_clk(clk_control));

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      running <= 1'b0;
      slot <= 1'b0;
      stage <= 3'd0;
      read_butterfly <= 9'd0;
      middle_butterfly <= 9'd0;
      middle_rotation <= 2'd0;
      write_butterfly <= 9'd0;
      token <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        pass_active <= 1'b1;
      end else if (finish) begin
        pass_active <= 1'b0;
      end

      if (start || relaunch) begin
        running <= 1'b1;
      end else if (issue && read_butterfly == 9'd511) begin
        running <= 1'b0;
      end

      slot <= running & ~slot;

      if (relaunch) begin
        stage <= stage + 3'd1;
      end else if (finish) begin
        stage <= 3'd0;
      end
      done <= finish;

      if (issue) begin
        read_butterfly <= read_butterfly + 9'd1;
      end
      if (token[4]) begin
        middle_butterfly <= following_butterfly;
        middle_rotation <= rotation(following_butterfly);
      end
      if (token[9]) begin
        write_butterfly <= write_butterfly + 9'd1;
      end

      token <= {token[LAST_TOKEN-1:0], issue};
    end
  end

  // Nothing of stage t may still be on its way to the banks when stage t+1 issues its first read.
  always_ff @(posedge clk) begin
    if (rst_n && issue && read_butterfly == 9'd0) begin
      assert (token == '0);
    end
  end

  // READ REQUESTS

  logic [2:0] read_digit;
  logic [1:0] read_rotation;

  always_comb begin
    read_digit = 3'd4 - stage;
    read_rotation = rotation(read_butterfly);
    next_read_enable = issue;
    for (int b = 0; b < 4; b++) begin
      next_read_address[b] = operand_address(read_butterfly, read_digit, 2'(b) - read_rotation);
    end
  end

  // BUTTERFLY, FIRST HALF

  // The odd outputs are formed first from the differences, the even outputs a cycle later from the sums.
  // The y terms are stored already swapped and negated as the second half needs them, so that half is a
  // plain add and subtract.
  logic signed [15:0] a_real [4];
  logic signed [15:0] a_imaginary [4];
  logic signed [16:0] x_real;
  logic signed [16:0] x_imaginary;
  logic signed [16:0] y_first;
  logic signed [16:0] y_second;
  logic               clk_first;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      a_real[m] = bank_word[2'(m) + middle_rotation][15:0];
      a_imaginary[m] = bank_word[2'(m) + middle_rotation][31:16];
    end
  end

  clock_gate u_gate_first (.clk(clk), .enable(token[3] | token[4]), .test_enable(scan_en), .gated_clk(clk_first));

  always_ff @(posedge clk_first) begin
    if (token[4]) begin
      x_real <= 17'(a_real[0]) + 17'(a_real[2]);
      x_imaginary <= 17'(a_imaginary[0]) + 17'(a_imaginary[2]);
      y_first <= 17'(a_real[1]) + 17'(a_real[3]);
      y_second <= 17'(a_imaginary[1]) + 17'(a_imaginary[3]);
    end else begin
      x_real <= 17'(a_real[0]) - 17'(a_real[2]);
      x_imaginary <= 17'(a_imaginary[0]) - 17'(a_imaginary[2]);
      y_first <= 17'(a_imaginary[1]) - 17'(a_imaginary[3]);
      y_second <= 17'(a_real[3]) - 17'(a_real[1]);
    end
  end

  // BUTTERFLY, SECOND HALF

  function automatic logic [15:0] quarter(input logic signed [17:0] value);
    logic               round_up;
    logic signed [15:0] floor_part;
    round_up = value[1] & (~value[17] | value[0]);
    floor_part = value[17:2];
    if (floor_part == 16'sh7FFF) begin
      return 16'h7FFF;
    end else begin
      return floor_part + 16'(round_up);
    end
  endfunction

  logic [31:0] upper;                                  // u1, then u0
  logic [31:0] lower;                                  // u3, then u2
  logic        clk_second;

  clock_gate u_gate_second (.clk(clk), .enable(token[4] | token[5]), .test_enable(scan_en), .gated_clk(clk_second));

  always_ff @(posedge clk_second) begin
    upper <= {quarter(18'(x_imaginary) + 18'(y_second)), quarter(18'(x_real) + 18'(y_first))};
    lower <= {quarter(18'(x_imaginary) - 18'(y_second)), quarter(18'(x_real) - 18'(y_first))};
  end

  // TWIDDLES AND POOL OPERANDS

  logic [8:0]  base_twiddle;                           // j * 2 * 4**t
  logic        clk_even;

  always_comb begin
    base_twiddle = {middle_butterfly[8:1] << (2 * stage), 1'b0};
  end

  logic [31:0] even_output;                            // u0 waits for the write

  clock_gate u_gate_even (.clk(clk), .enable(token[6]), .test_enable(scan_en), .gated_clk(clk_even));

  always_ff @(posedge clk_even) begin
    even_output <= upper;
  end

  always_comb begin
    twiddle_index[0] = 11'(base_twiddle);
    if (token[3]) begin
      twiddle_index[1] = 11'(base_twiddle) + 11'({base_twiddle, 1'b0});
    end else begin
      twiddle_index[1] = 11'({base_twiddle, 1'b0});
    end
    twiddle_index_load = {token[3] | token[4], token[3]};
    twiddle_load = {token[4] | token[5], token[4]};
    operand[0] = upper;
    operand[1] = lower;
    operand_valid = {token[5] | token[6], token[5]};
  end

  // WRITE REQUESTS

  logic [2:0] write_digit;
  logic [1:0] write_rotation;

  always_comb begin
    write_digit = 3'd4 - stage;
    write_rotation = rotation(write_butterfly);
    for (int b = 0; b < 4; b++) begin
      logic [1:0] m;
      m = 2'(b) - write_rotation;
      next_write_address[b] = operand_address(write_butterfly, write_digit, m);
      next_write_enable[b] = (m == 2'd2) ? token[9] : token[8];
      case (m)
        2'd0: next_write_data[b] = even_output;
        2'd1: next_write_data[b] = complex_result[0];
        default: next_write_data[b] = complex_result[1];
      endcase
    end
  end

endmodule
