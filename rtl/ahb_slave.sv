// AHB-Lite slave in the fabric domain, carrying each register access to the core by handshake.

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,            // core reset pin
  input  logic        test_mode,
  input  logic        scan_en,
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
  output logic        bus_request,
  output logic [9:0]  bus_address,      // word address
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error
);

  typedef enum logic [2:0] {
    OPEN,
    FIRST,
    START,
    WAIT_ACK,
    ERROR_FIRST
  } state_t;

  state_t state;
  state_t state_next;
  logic   hreadyout_next;
  logic   hresp_next;
  logic   request_next;

  logic   core_alive;
  logic   core_up;
  logic   acknowledged;
  logic   settle_first;
  logic   settled;

  logic   address_phase;
  logic   word_size;
  logic   data_first;
  logic   complete;

  logic [9:0] address_port;
  logic       write_port;

  logic   address_clk;
  logic   hold_clk;
  logic   write_data_clk;
  logic   read_data_clk;

  // CORE RESET AND ACKNOWLEDGE
  // The reset synchronizer catches a core reset of any length, and the second synchronizer
  // removes its asynchronous assertion before the state machine reads it.
  reset_sync u_core_reset_sync (
    .clk        (hclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_alive)
  );

  sync_2ff u_core_up_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (core_alive),
    .data_out (core_up)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (bus_acknowledge),
    .data_out (acknowledged)
  );

  // Both synchronizers show their reset value for two edges after hresetn, so the
  // state machine waits for settled before it reads them.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_first <= 1'b0;
      settled <= 1'b0;
    end else begin
      settle_first <= 1'b1;
      settled <= settle_first;
    end
  end

  // ADDRESS PHASE DECODE
  assign address_phase = hsel & hready & htrans[1];
  assign word_size = hsize == 3'b010;

  // STATE MACHINE
  always_comb begin
    state_next = state;
    hreadyout_next = hreadyout;
    hresp_next = hresp;
    request_next = bus_request;

    case (state)
      OPEN: begin
        if (address_phase && !word_size) begin
          state_next = ERROR_FIRST;
          hreadyout_next = 1'b0;
          hresp_next = 1'b1;
        end else if (address_phase) begin
          state_next = FIRST;
          hreadyout_next = 1'b0;
          hresp_next = 1'b0;
        end else begin
          hreadyout_next = 1'b1;
          hresp_next = 1'b0;
        end
      end

      FIRST,
      START: begin
        if (!settled || acknowledged) begin
          state_next = START;
        end else if (!core_up) begin
          state_next = ERROR_FIRST;
          hresp_next = 1'b1;
        end else begin
          state_next = WAIT_ACK;
          request_next = 1'b1;
        end
      end

      WAIT_ACK: begin
        if (acknowledged) begin
          request_next = 1'b0;
          if (bus_error) begin
            state_next = ERROR_FIRST;
            hresp_next = 1'b1;
          end else begin
            state_next = OPEN;
            hreadyout_next = 1'b1;
          end
        end else if (!core_up) begin
          request_next = 1'b0;
          state_next = ERROR_FIRST;
          hresp_next = 1'b1;
        end
      end

      default: begin
        state_next = OPEN;
        hreadyout_next = 1'b1;
        hresp_next = 1'b1;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= OPEN;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      bus_request <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= hreadyout_next;
      hresp <= hresp_next;
      bus_request <= request_next;
    end
  end

  // ADDRESS PORT REGISTER
  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (hreadyout),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_port <= haddr[11:2];
    write_port <= hwrite;
  end

  // REQUEST BUNDLE
  // No reset here, because the core may still be taking the bundle when hresetn asserts.
  assign data_first = state == FIRST;

  clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (data_first),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    bus_address <= address_port;
    bus_write <= write_port;
  end

  clock_gate u_write_data_gate (
    .clk         (hclk),
    .enable      (data_first & write_port),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bus_write_data <= hwdata;
  end

  // READ DATA
  assign complete = state == WAIT_ACK && acknowledged;

  clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    hrdata <= bus_read_data;
  end

endmodule
