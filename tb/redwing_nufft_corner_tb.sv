// Directed testbench for the corner cases of the bank sets, the commit and the register crossing.
module redwing_nufft_corner_tb;

  // CONSTANTS
  localparam int SAMPLES = 1024;
  localparam int PAIRS = 512;
  localparam int ASCANS = 4;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_DELAY_NS = 3.0;
  localparam real RESET_NS = 60.0;
  localparam real CORE_UP_NS = 200.0;
  localparam int FREE_LEAD = 9;            // starts accepted from this many cycles before the last pair leaves
  localparam int COMMIT_OFFSETS = 24;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ACCEPTED = 12'h010;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h014;
  localparam logic [11:0] ADDRESS_DONE = 12'h018;
  localparam logic [11:0] ADDRESS_CAL0 = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5257_4E46;

  localparam int STATE_FREE = 1;
  localparam int STATE_GRIDDING = 2;
  localparam int STATE_FULL = 3;
  localparam int STATE_PROCESSING = 4;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  // Staged CAL0 set: D0 at 16 grid points, D1 just under 2 points per sample, a small D2
  localparam int CAL_WORDS = 5;
  localparam logic [31:0] CAL_VALUES [CAL_WORDS] = '{32'h0000_0000, 32'h0040_0000, 32'h89AB_CDEF, 32'h0007_FFFF,
                                                     32'h0001_0000};

  // PORTS AND DESIGN
  logic clk = 0;
  logic rst_n = 1;
  logic [11:0] smp_data = 0;
  logic smp_valid = 0;
  logic smp_start = 0;
  logic smp_dir = 0;
  logic [31:0] bin_data;
  logic bin_valid;
  logic bin_last;
  logic bin_ready = 1;
  logic hclk = 0;
  logic hresetn = 1;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [7:0] scan_out;

  redwing_nufft dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .smp_dir(smp_dir),
    .bin_data(bin_data),
    .bin_valid(bin_valid),
    .bin_last(bin_last),
    .bin_ready(bin_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CLOCKS
  real clk_period = 8.0;
  longint cycle = 0;
  longint hclk_edge = 0;
  longint frame_ps;
  longint first_hclk_ps;

  function automatic longint common_multiple(longint a, longint b);
    longint x = a;
    longint y = b;
    longint r;

    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    frame_ps = common_multiple(longint'(clk_period * 1000.0), longint'(HCLK_PERIOD_NS * 1000.0));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    first_hclk_ps = longint'((HCLK_DELAY_NS + HCLK_PERIOD_NS / 2.0) * 1000.0);
    #(HCLK_DELAY_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hclk_edge <= hclk_edge + 1;

  // Both clocks come back to the same phase once per frame (40 ns with clk at 8 ns). Returns 1 ns after the
  // rising hclk edge that starts a frame, so that a test repeats cycle for cycle.
  task automatic align_frame();
    do
      @(posedge hclk);
    while ((longint'($realtime * 1000.0) - first_hclk_ps) % frame_ps != 0);
    #1;
  endtask

  // FAILURES AND WATCHDOG
  int checks = 0;
  real watchdog_ns = 1.0e6;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (%0.2f ns, cycle %0d)", reason, $realtime, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void check_value(string what, logic [31:0] got, logic [31:0] want, logic [31:0] mask = '1);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s: expected %08h, got %08h (mask %08h)", what, want, got, mask));
    checks++;
  endfunction

  initial begin
    forever begin
      #5000;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    end
  end

  // AHB MASTER
  // One transfer at a time, run in its own process so that Verilator does not inline it at every call.
  logic [11:0] bus_address;
  logic bus_write_flag;
  logic [31:0] bus_data;
  bit bus_aligned;
  logic bus_error;
  logic [31:0] bus_read_data;
  longint bus_end_edge;
  int bus_requests = 0;
  int bus_served = 0;

  initial begin
    forever begin
      wait (bus_served != bus_requests);
      bus_transfer();
      bus_served++;
    end
  end

  task automatic bus_transfer();
    bit error_first = 0;
    int waits = 0;

    if (!bus_aligned) begin
      @(posedge hclk);
      #1;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("slave not idle at an address phase: hreadyout %b, hresp %b", hreadyout, hresp));
    hsel = 1;
    htrans = TRANS_NONSEQ;
    haddr = bus_address;
    hwrite = bus_write_flag;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = TRANS_IDLE;
    hwdata = bus_write_flag ? bus_data : 32'd0;

    forever begin
      @(negedge hclk);
      if (hresp === 1'b1 && hreadyout === 1'b0) begin
        if (error_first)
          fail("ERROR response held low for a second cycle");
        error_first = 1;
      end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
        if (!error_first)
          fail($sformatf("one-cycle ERROR response to %03h", bus_address));
      end else if (hresp === 1'b0 && hreadyout === 1'b1) begin
        if (error_first)
          fail("ERROR response not followed by its second cycle");
      end else if (hresp === 1'b0 && hreadyout === 1'b0) begin
        waits++;
        if (waits > 100)
          fail($sformatf("transfer to %03h not ended after 100 wait states", bus_address));
      end else begin
        fail("hresp or hreadyout is unknown");
      end
      if (hreadyout === 1'b1) begin
        bus_error = hresp;
        bus_read_data = hrdata;
        bus_end_edge = hclk_edge + 1;
        @(posedge hclk);
        #1;
        break;
      end
    end
  endtask

  // With aligned set the caller is 1 ns past a rising hclk edge, and the address phase is driven at once.
  task automatic bus_start(logic [11:0] address, bit write, logic [31:0] data, bit aligned);
    bus_address = address;
    bus_write_flag = write;
    bus_data = data;
    bus_aligned = aligned;
    bus_requests++;
  endtask

  task automatic bus_wait();
    wait (bus_served == bus_requests);
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data, logic error = 1'b0);
    bus_start(address, 1, data, 0);
    bus_wait();
    if (bus_error !== error)
      fail($sformatf("write %03h: %s, expected %s", address, bus_error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
    checks++;
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    bus_start(address, 0, 0, 0);
    bus_wait();
    if (bus_error !== 1'b0)
      fail($sformatf("read %03h: ERROR, expected OKAY", address));
    data = bus_read_data;
  endtask

  task automatic bus_check(logic [11:0] address, logic [31:0] data, logic [31:0] mask = '1);
    logic [31:0] value;
    bus_read(address, value);
    check_value($sformatf("read %03h", address), value, data, mask);
  endtask

  function automatic int set_state(logic [31:0] status, int set);
    return int'(status[4 + 4 * set +: 3]);
  endfunction

  // SAMPLE DRIVER
  // The first sample is driven as the request is made, the others after each rising clk edge.
  logic [11:0] pattern [SAMPLES];
  int sample_count;
  int sample_requests = 0;
  int samples_served = 0;

  initial begin
    logic [15:0] lfsr = 16'hACE1;

    for (int i = 0; i < SAMPLES; i++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      pattern[i] = {{9{lfsr[2]}}, lfsr[2:0]};
    end
  end

  initial begin
    forever begin
      wait (samples_served != sample_requests);
      for (int i = 0; i < sample_count; i++) begin
        if (i > 0) begin
          @(posedge clk);
          #1;
        end
        smp_valid = 1;
        smp_start = i % SAMPLES == 0;
        smp_dir = 0;
        smp_data = pattern[i % SAMPLES];
      end
      @(posedge clk);
      #1;
      smp_valid = 0;
      smp_start = 0;
      smp_data = 0;
      samples_served++;
    end
  end

  task automatic send_samples(int count);
    sample_count = count;
    sample_requests++;
  endtask

  task automatic samples_wait();
    wait (samples_served == sample_requests);
  endtask

  // BIN MONITOR
  // Pairs are judged on the falling edge, which sees the values that the next rising edge transfers.
  logic [31:0] ascan_words [ASCANS][PAIRS];
  int ascan_count = 0;
  int pair_index = 0;
  longint last_pair_edge = -1;
  int probe_pair = -1;                     // a start is driven as this pair leaves
  longint probe_edge = -1;
  bit probe_on = 0;
  int stall_pair = -1;                     // bin_ready falls after this pair
  bit stall_next = 0;
  bit stalled = 0;
  logic [31:0] stalled_data;

  always @(negedge clk) begin
    if (probe_on) begin
      smp_valid = 0;
      smp_start = 0;
      probe_on = 0;
    end
    if (stall_next) begin
      bin_ready = 0;
      stall_next = 0;
    end
    if (!rst_n) begin
      pair_index = 0;
      stalled = 0;
    end else begin
      if (stalled && (bin_valid !== 1'b1 || bin_data !== stalled_data))
        fail("bin port changed while bin_ready was low");
      if (bin_valid === 1'b1 && bin_ready) begin
        if (bin_last !== (pair_index == PAIRS - 1))
          fail($sformatf("pair %0d: bin_last is %b", pair_index, bin_last));
        if (ascan_count < ASCANS)
          ascan_words[ascan_count][pair_index] = bin_data;
        if (pair_index == probe_pair) begin
          smp_valid = 1;
          smp_start = 1;
          smp_dir = 0;
          smp_data = 0;
          probe_on = 1;
          probe_edge = cycle + 1;
          probe_pair = -1;
        end
        if (pair_index == stall_pair) begin
          stall_next = 1;
          stall_pair = -1;
        end
        if (pair_index == PAIRS - 1) begin
          last_pair_edge = cycle + 1;
          ascan_count++;
          pair_index = 0;
        end else begin
          pair_index++;
        end
      end
      stalled = bin_valid === 1'b1 && !bin_ready;
      stalled_data = bin_data;
    end
  end

  task automatic wait_ascans(int count, int timeout_cycles);
    longint deadline = cycle + timeout_cycles;

    while (ascan_count < count) begin
      if (cycle > deadline)
        fail($sformatf("%0d of %0d A-scans received after %0d cycles", ascan_count, count, timeout_cycles));
      @(posedge clk);
    end
  endtask

  function automatic bit same_ascan(int first, int second);
    for (int m = 0; m < PAIRS; m++) begin
      if (ascan_words[first][m] !== ascan_words[second][m])
        return 0;
    end
    return 1;
  endfunction

  // RESETS AND SET-UP
  task automatic core_reset();
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    #(CORE_UP_NS);
  endtask

  // A simulated asynchronous reset acts only on its edge, and the core reset synchronizer may start low, which
  // would leave flops behind stopped clock gates at their start values. The core reset is therefore given a
  // second time once the synchronizer has released.
  task automatic power_on_reset();
    #1;
    rst_n = 0;
    hresetn = 0;
    repeat (4)
      @(posedge hclk);
    #1;
    hresetn = 1;
    #13.3;
    rst_n = 1;
    #(CORE_UP_NS);
    core_reset();
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    longint deadline = cycle + 1500;

    do begin
      bus_read(ADDRESS_STATUS, status);
      if (cycle > deadline)
        fail("INIT_DONE not set 1500 cycles after the reset");
    end while (status[0] !== 1'b1);
    check_value("STATUS after the initial clear", status, 32'h0000_0111, 32'h0000_0777);
  endtask

  task automatic start_core();
    ascan_count = 0;
    wait_init_done();
    bus_write(ADDRESS_CTRL, 32'h1);
  endtask

  task automatic stage_cal0();
    for (int word = 0; word < CAL_WORDS; word++)
      bus_write(ADDRESS_CAL0 + 12'(4 * word), CAL_VALUES[word]);
    bus_write(ADDRESS_COMMIT, 32'h1);
    bus_check(ADDRESS_COMMIT, 32'h1, 32'h7);
  endtask

  // SET FREE BEFORE ITS LAST PAIR
  // Sweep 0 is processed while sweep 1 waits in the other set as FULL, so neither set is FREE until the
  // output stage has cleared the last pair of sweep 0. A single start is then driven at a chosen pair.
  task automatic free_trial(int lead, bit stall);
    logic [31:0] status;
    logic [31:0] dropped;
    int busy_set;

    power_on_reset();
    start_core();
    send_samples(2 * SAMPLES);
    samples_wait();
    bus_read(ADDRESS_STATUS, status);
    busy_set = set_state(status, 1) == STATE_PROCESSING ? 1 : 0;
    if (set_state(status, busy_set) != STATE_PROCESSING
        || !(set_state(status, 1 - busy_set) inside {STATE_GRIDDING, STATE_FULL}))
      fail($sformatf("no set waiting behind the A-scan in processing (STATUS %08h)", status));

    if (stall) begin
      stall_pair = PAIRS - 7;
      wait (bin_ready == 1'b0);
      repeat (3000)
        @(posedge clk);
      if (ascan_count != 0 || bin_valid !== 1'b1 || bin_last !== 1'b0)
        fail("the A-scan did not stop short of its last pair");
      bus_read(ADDRESS_STATUS, status);
      if (set_state(status, busy_set) != STATE_FREE || set_state(status, 1 - busy_set) != STATE_FULL)
        fail($sformatf("set %0d not FREE while its last pairs wait for bin_ready (STATUS %08h)", busy_set, status));
      bus_check(ADDRESS_DONE, 0);
      @(posedge clk);
      #1;
      smp_valid = 1;
      smp_start = 1;
      smp_dir = 0;
      @(posedge clk);
      #1;
      smp_valid = 0;
      smp_start = 0;
      repeat (4)
        @(posedge clk);
      bus_read(ADDRESS_STATUS, status);
      if (set_state(status, busy_set) != STATE_GRIDDING || status[2:1] != 2'b00)
        fail($sformatf("start with the last pairs held not accepted into set %0d (STATUS %08h)", busy_set, status));
      bus_check(ADDRESS_DROPPED, 0);
      @(posedge clk);
      #1;
      bin_ready = 1;
      wait_ascans(1, 100);
      bus_check(ADDRESS_DONE, 1);
    end else begin
      probe_pair = PAIRS - 1 - lead;
      wait_ascans(1, 20000);
      if (probe_edge < 0)
        fail("the start was not driven");
      if (last_pair_edge - probe_edge != lead)
        fail($sformatf("bench timing: start %0d cycles before the last pair, planned %0d",
                       last_pair_edge - probe_edge, lead));
      bus_check(ADDRESS_ACCEPTED, 2);
      bus_read(ADDRESS_STATUS, status);
      bus_read(ADDRESS_DROPPED, dropped);
      $display("start %0d cycles before the last pair: STATUS %08h, SWEEPS_DROPPED %0d", lead, status, dropped);
      if (lead <= FREE_LEAD) begin
        check_value("STATUS bit DROP_BUSY", status, 32'h0, 32'h2);
        check_value("SWEEPS_DROPPED", dropped, 0);
        if (set_state(status, busy_set) != STATE_GRIDDING)
          fail($sformatf("start %0d cycles before the last pair not accepted into set %0d (STATUS %08h)", lead,
                         busy_set, status));
      end else begin
        check_value("STATUS bit DROP_BUSY", status, 32'h2, 32'h2);
        check_value("SWEEPS_DROPPED", dropped, 1);
        if (set_state(status, busy_set) == STATE_GRIDDING)
          fail($sformatf("start %0d cycles before the last pair accepted (STATUS %08h)", lead, status));
      end
    end
  endtask

  task automatic test_free_before_last();
    watchdog_ns = 400000.0;
    free_trial(FREE_LEAD, 0);
    for (int m = 0; m < PAIRS; m++)
      ascan_words[ASCANS - 1][m] = ascan_words[0][m];
    free_trial(FREE_LEAD + 1, 0);
    if (!same_ascan(0, ASCANS - 1))
      fail("A-scans of the same sweep differ between runs");
    free_trial(0, 1);
    if (!same_ascan(0, ASCANS - 1))
      fail("A-scan held by bin_ready differs from the same sweep sent without a stall");
    finish();
  endtask

  // COMMIT WRITE AT THE START THAT TAKES THE SET
  // CAL0 is staged and committed, and a second COMMIT write of bit 0 is sent with a start a chosen number of
  // cycles later. Afterwards COMMIT reads 1 exactly when the write met or followed the start, so the last
  // offset that leaves it set is the one at which both act in the same cycle.
  task automatic commit_trial(int offset, int count, output logic [31:0] commit);
    core_reset();
    start_core();
    stage_cal0();
    align_frame();
    bus_start(ADDRESS_COMMIT, 1, 32'h1, 1);
    if (offset > 0) begin
      repeat (offset)
        @(posedge clk);
      #1;
    end
    send_samples(count);
    bus_wait();
    samples_wait();
    if (bus_error !== 1'b0)
      fail("COMMIT write at a sweep start got ERROR");
    bus_read(ADDRESS_COMMIT, commit);
  endtask

  task automatic test_commit_at_start();
    logic [31:0] commit;
    logic [31:0] status;
    int meet = -1;
    bit seen_clear = 0;

    watchdog_ns = 600000.0;
    power_on_reset();
    for (int offset = 0; offset < COMMIT_OFFSETS; offset++) begin
      commit_trial(offset, 1, commit);
      bus_read(ADDRESS_STATUS, status);
      if (set_state(status, 0) != STATE_GRIDDING && set_state(status, 1) != STATE_GRIDDING)
        fail($sformatf("start at offset %0d not accepted (STATUS %08h)", offset, status));
      if (commit[0] === 1'b1) begin
        if (seen_clear)
          fail($sformatf("COMMIT set again at offset %0d after it was clear at an earlier one", offset));
        meet = offset;
      end else if (commit[0] === 1'b0) begin
        seen_clear = 1;
      end else begin
        fail("COMMIT unknown");
      end
    end
    if (meet < 0 || !seen_clear)
      fail($sformatf("offsets 0 to %0d do not span the start", COMMIT_OFFSETS - 1));
    $display("COMMIT write and sweep start meet with the start %0d cycles after the frame", meet);

    // the sweep at the meeting takes the staged set, and COMMIT stays set
    commit_trial(meet, SAMPLES, commit);
    check_value("COMMIT after the meeting", commit, 32'h1, 32'h7);
    bus_write(ADDRESS_CAL0 + 12'h8, 32'h0123_4567, 1'b1);
    bus_check(ADDRESS_CAL0 + 12'h8, CAL_VALUES[2]);

    // the next sweep of direction 0 takes the same values and clears the bit
    send_samples(SAMPLES);
    samples_wait();
    bus_check(ADDRESS_COMMIT, 32'h0, 32'h7);
    bus_write(ADDRESS_CAL0 + 12'h8, 32'h0123_4567);
    bus_check(ADDRESS_CAL0 + 12'h8, 32'h0123_4567);
    wait_ascans(2, 30000);
    if (!same_ascan(0, 1))
      fail("the sweep at the meeting and the next sweep of direction 0 did not use the same calibration");

    // the same sweep with the reset calibration differs, so the staged set was taken at the meeting
    core_reset();
    start_core();
    send_samples(SAMPLES);
    samples_wait();
    wait_ascans(1, 20000);
    if (same_ascan(0, 1))
      fail("the staged calibration gives the same A-scan as the reset one");
    finish();
  endtask

  // CORE RESET WITH THE ACKNOWLEDGE ON ITS WAY
  // A read of ID is timed from the start of a frame. Without a reset it ends at a fixed edge. rst_n then falls
  // at every nanosecond of the wait, and the outcome must follow from the edge at which it falls.
  task automatic test_ack_at_reset();
    longint start_edge;
    longint normal_end;
    longint fall_edge;
    real fall_time;
    real last_fall_ns;
    int okay = 0;
    int error = 0;

    watchdog_ns = 200000.0;
    power_on_reset();
    align_frame();
    start_edge = hclk_edge;
    bus_start(ADDRESS_ID, 0, 0, 1);
    bus_wait();
    if (bus_error !== 1'b0)
      fail("read of ID without a reset got ERROR");
    check_value("ID", bus_read_data, ID_VALUE);
    normal_end = bus_end_edge - start_edge;
    $display("read of ID ends %0d hclk edges after its frame", normal_end);

    // last fall 1 ns before the slave would raise hreadyout
    last_fall_ns = real'(normal_end - 1) * HCLK_PERIOD_NS - 2.0;
    for (int step = 0; real'(step) + 0.25 < last_fall_ns; step++) begin
      real delay = real'(step) + 0.25;

      align_frame();
      start_edge = hclk_edge;
      bus_start(ADDRESS_ID, 0, 0, 1);
      #(delay);
      rst_n = 0;
      fall_time = $realtime;
      fall_edge = hclk_edge + 1;
      bus_wait();
      if (fall_edge >= start_edge + normal_end - 2) begin
        if (bus_error !== 1'b0)
          fail($sformatf("rst_n %0.2f ns into the read, before edge %0d of %0d: ERROR, expected OKAY", delay,
                         fall_edge - start_edge, normal_end));
        if (bus_end_edge != start_edge + normal_end)
          fail($sformatf("rst_n %0.2f ns into the read: ended at edge %0d, expected %0d", delay,
                         bus_end_edge - start_edge, normal_end));
        check_value("ID read across rst_n", bus_read_data, ID_VALUE);
        okay++;
      end else begin
        if (bus_error !== 1'b1)
          fail($sformatf("rst_n %0.2f ns into the read, before edge %0d of %0d: OKAY, expected ERROR", delay,
                         fall_edge - start_edge, normal_end));
        if (bus_end_edge > fall_edge + 4)
          fail($sformatf("rst_n %0.2f ns into the read: ERROR ended %0d edges after rst_n fell", delay,
                         bus_end_edge - fall_edge + 1));
        error++;
      end
      if ($realtime < fall_time + RESET_NS)
        #(fall_time + RESET_NS - $realtime);
      rst_n = 1;
      #(CORE_UP_NS);
      bus_check(ADDRESS_ID, ID_VALUE);
    end
    $display("%0d reads ended with OKAY and %0d with ERROR", okay, error);
    if (okay < 20 || error < 40)
      fail("too few reads on either side of the acknowledge");
    finish();
  endtask

  // RUN END AND TEST SELECTION
  task automatic finish();
    if (checks < 10)
      fail($sformatf("only %0d checks", checks));
    $display("%0d checks passed", checks);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "free_before_last";
    case (test)
      "free_before_last": test_free_before_last();
      "commit_at_start": test_commit_at_start();
      "ack_at_reset": test_ack_at_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
