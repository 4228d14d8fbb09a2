// ============================================================================
// wre_restart_150_tb.sv  Channel A restarts at 25 to 150 MHz while B plays
// ============================================================================

`timescale 1ns/1ps

module wre_restart_150_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string cases_dir;
  real   period_ns;
  int    seed;
  int    wait_limit;
  bit    failed;
  bit    trace;
  bit    corrupt_cal;

  localparam real FABRIC_PERIOD = 20.0094;
  localparam real CHANNEL_STEP  = 1.0;
  localparam real FABRIC_STEP   = 3.0;
  localparam int  LATENCY       = 9;
  localparam int  WAIT_LIMIT    = 16;
  localparam int  STOP_ACK_MAX  = 48;
  localparam int  RELEASE_MAX   = 40;    // fabric cycles beyond the settle count
  localparam int  TAPS          = 5;
`ifdef WRE_GRADE_300
  localparam int  BUILD_VALUE   = 32'h115;
`elsif WRE_DEEP
  localparam int  BUILD_VALUE   = 32'h1015;
`else
  localparam int  BUILD_VALUE   = 32'h15;
`endif

  localparam int M_RUN      = 0;
  localparam int M_STOPPING = 1;
  localparam int M_RESET    = 2;

  localparam int S_IDLE    = 0;
  localparam int S_ARMED   = 1;
  localparam int S_PLAYING = 2;
  localparam int S_OTHER   = 3;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_ERROR  = 1;
  localparam int RESP_EITHER = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_fab;
  logic clk_a;
  logic clk_b;
  real  chan_period [2];
  bit   chan_on [2];

  // The seed sets the phases of the clocks at time 0
  function automatic real start_phase(real base, int factor, int spread);
    int run_seed;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    return base + real'((run_seed * factor) % spread) / 100.0;
  endfunction

  initial begin : fabric_clock
    clk_fab = 1'b0;
    #(start_phase(0.37, 7919, 1000));
    forever begin
      #(FABRIC_PERIOD / 2.0) clk_fab = 1'b1;
      #(FABRIC_PERIOD / 2.0) clk_fab = 1'b0;
    end
  end

  initial begin : channel_a_clock
    clk_a = 1'b0;
    #(start_phase(1.31, 6007, 500));
    forever begin
      if (!chan_on[0])
        wait (chan_on[0]);
      #(chan_period[0] / 2.0) clk_a = 1'b1;
      #(chan_period[0] / 2.0) clk_a = 1'b0;
    end
  end

  initial begin : channel_b_clock
    clk_b = 1'b0;
    #(start_phase(2.77, 104729, 700));
    forever begin
      if (!chan_on[1])
        wait (chan_on[1]);
      #(chan_period[1] / 2.0) clk_b = 1'b1;
      #(chan_period[1] / 2.0) clk_b = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        por_n;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        stop_req [2];
  logic        clock_good [2];
  logic        stop_ack [2];
  logic [8:0]  tdc_code [2];
  logic        tdc_valid [2];
  logic        tdc_arm [2];
  logic [13:0] dac_sample0 [2];
  logic [13:0] dac_sample1 [2];
  logic [3:0]  dac_marker [2];
  logic        dac_valid [2];
  logic [9:0]  scan_out;

  // One slave on the bus, so its own hreadyout is the bus ready
  assign ahb_hready = ahb_hreadyout;

  wre_top dut (
    .clk_fab             (clk_fab),
    .clk_a               (clk_a),
    .clk_b               (clk_b),
    .por_n               (por_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .clkctl_a_stop_req   (stop_req[0]),
    .clkctl_a_clock_good (clock_good[0]),
    .clkctl_a_stop_ack   (stop_ack[0]),
    .clkctl_b_stop_req   (stop_req[1]),
    .clkctl_b_clock_good (clock_good[1]),
    .clkctl_b_stop_ack   (stop_ack[1]),
    .tdc_a_code          (tdc_code[0]),
    .tdc_a_valid         (tdc_valid[0]),
    .tdc_a_arm           (tdc_arm[0]),
    .dac_a_sample0       (dac_sample0[0]),
    .dac_a_sample1       (dac_sample1[0]),
    .dac_a_marker        (dac_marker[0]),
    .dac_a_valid         (dac_valid[0]),
    .tdc_b_code          (tdc_code[1]),
    .tdc_b_valid         (tdc_valid[1]),
    .tdc_b_arm           (tdc_arm[1]),
    .dac_b_sample0       (dac_sample0[1]),
    .dac_b_sample1       (dac_sample1[1]),
    .dac_b_marker        (dac_marker[1]),
    .dac_b_valid         (dac_valid[1]),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (10'b0),
    .scan_out            (scan_out)
  );

  // DAC port word: valid, markers, sample1, sample0
  function automatic logic [32:0] dac_port(int ch);
    return {dac_valid[ch], dac_marker[ch], dac_sample1[ch], dac_sample0[ch]};
  endfunction

  function automatic logic [32:0] idle_word(logic [13:0] idle);
    return {1'b0, 4'b0000, idle, idle};
  endfunction

  function automatic string chan_name(int ch);
    return ch == 0 ? "a" : "b";
  endfunction

  function automatic string word_text(logic [32:0] word);
    return $sformatf("valid %b marker %h sample1 %0d sample0 %0d", word[32], word[31:28],
                     $signed(word[27:14]), $signed(word[13:0]));
  endfunction

  // ==========================================================================
  // Failure and random numbers
  // ==========================================================================

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  logic [31:0] random_state;

  // xorshift32, the same sequence in every simulator
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_BURSTS   = 1024;
  localparam int MAX_EXPECT   = 16384;
  localparam int MAX_LOAD     = 4096;

  logic [3:0]   build_rows [0:0];
  logic [127:0] segment_rows [0:MAX_SEGMENTS];
  logic [63:0]  burst_rows [0:MAX_BURSTS];
  logic [31:0]  expect_rows [0:MAX_EXPECT-1];
  logic [31:0]  load_rows [0:MAX_LOAD];
  logic [31:0]  wave_file [0:1023];
  logic [31:0]  cal_file [0:511];
  logic [63:0]  coef_file [0:255];

  logic [31:0]  wave_src [2][1024];
  logic [15:0]  cal_src [2][512];
  logic [63:0]  coef_src [2][256];
  bit           wave_loaded [2][1024];
  bit           cal_loaded [2][512];
  bit           coef_loaded [2][256];

  function automatic int segment_count();
    return int'(segment_rows[0]);
  endfunction

  function automatic int seg_channel(int s);
    return int'(segment_rows[s + 1][127:120]);
  endfunction

  function automatic bit seg_auto(int s);
    return segment_rows[s + 1][112];
  endfunction

  function automatic logic [15:0] seg_start(int s);
    return segment_rows[s + 1][111:96];
  endfunction

  function automatic logic [15:0] seg_length(int s);
    return segment_rows[s + 1][95:80];
  endfunction

  function automatic logic [15:0] seg_idle(int s);
    return segment_rows[s + 1][79:64];
  endfunction

  function automatic int seg_gap(int s);
    return int'(segment_rows[s + 1][63:48]);
  endfunction

  function automatic int seg_first(int s);
    return int'(segment_rows[s + 1][47:32]);
  endfunction

  function automatic int seg_bursts(int s);
    return int'(segment_rows[s + 1][31:16]);
  endfunction

  function automatic logic [8:0] burst_code(int b);
    return burst_rows[b + 1][56:48];
  endfunction

  function automatic int burst_length(int b);
    return int'(burst_rows[b + 1][47:32]);
  endfunction

  function automatic int burst_offset(int b);
    return int'(burst_rows[b + 1][31:0]);
  endfunction

  task automatic read_cases();
    string dir;
    dir = {cases_dir, "/restart_150"};
    segment_rows[0] = '0;
    burst_rows[0] = '0;
    load_rows[0] = '0;
    $readmemh({cases_dir, "/build.hex"}, build_rows);
    $readmemh({dir, "/segments.hex"}, segment_rows);
    $readmemh({dir, "/bursts.hex"}, burst_rows);
    $readmemh({dir, "/expect.hex"}, expect_rows);
    $readmemh({dir, "/load.hex"}, load_rows);
    for (int ch = 0; ch < 2; ch++) begin
      $readmemh({cases_dir, "/wave_", chan_name(ch), ".hex"}, wave_file);
      $readmemh({cases_dir, "/cal_", chan_name(ch), ".hex"}, cal_file);
      $readmemh({cases_dir, "/coef_", chan_name(ch), ".hex"}, coef_file);
      for (int i = 0; i < 1024; i++) wave_src[ch][i] = wave_file[i];
      for (int i = 0; i < 512; i++) cal_src[ch][i] = cal_file[i][15:0];
      for (int i = 0; i < 256; i++) coef_src[ch][i] = coef_file[i];
    end
    if (segment_count() < 3 || $isunknown(segment_rows[0]) || $isunknown(load_rows[0]))
      fail($sformatf("no segments or no load list read from %s", dir));
    if (build_rows[0] !== 4'(TAPS))
      fail($sformatf("%s/build.hex was generated for TAPS %0d, this run needs %0d", cases_dir, build_rows[0], TAPS));
  endtask

  // ==========================================================================
  // AHB-Lite master, one transfer at a time
  // ==========================================================================

  localparam int TXN = 4096;

  logic [15:0] tx_addr [TXN];
  bit          tx_write [TXN];
  logic [31:0] tx_wdata [TXN];
  int          tx_expect [TXN];
  logic [31:0] tx_value [TXN];
  logic [31:0] tx_mask [TXN];
  bit          tx_done [TXN];
  bit          tx_taken [TXN];
  logic        tx_resp [TXN];
  logic [31:0] tx_rdata [TXN];
  int          tx_waits [TXN];
  int          tx_state [TXN][2];
  int          tx_tail;
  int          tx_head;
  int          wait_max;
  int          transfers;
  int          errors_seen;

  function automatic int ahb_push(logic [15:0] addr, bit write, logic [31:0] wdata, int expect_resp,
                                  logic [31:0] value = '0, logic [31:0] mask = '0);
    int k;
    k = tx_tail % TXN;
    tx_addr[k] = addr;
    tx_write[k] = write;
    tx_wdata[k] = wdata;
    tx_expect[k] = expect_resp;
    tx_value[k] = value;
    tx_mask[k] = mask;
    tx_done[k] = 1'b0;
    tx_taken[k] = 1'b0;
    tx_resp[k] = 1'b0;
    tx_rdata[k] = '0;
    tx_waits[k] = 0;
    tx_tail++;
    return tx_tail - 1;
  endfunction

  task automatic fab_tick(int count = 1);
    repeat (count) @(posedge clk_fab);
    #(FABRIC_STEP + 2.0);
  endtask

  task automatic ahb_wait(int id);
    int spent;
    spent = 0;
    while (!tx_done[id % TXN] && !failed) begin
      fab_tick();
      spent++;
      if (spent > 20000)
        fail($sformatf("AHB transfer to %h never completed", tx_addr[id % TXN]));
    end
  endtask

  // Transfers end in order, so the last one pushed so far ends the others
  task automatic ahb_drain();
    if (tx_tail > 0)
      ahb_wait(tx_tail - 1);
  endtask

  // The address phase is driven after one edge and taken at the next, and
  // the data phase lasts while hreadyout is low
  task automatic ahb_run(int k);
    string what;
    int    waits;
    @(posedge clk_fab);
    #(FABRIC_STEP);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = tx_addr[k];
    ahb_hwrite = tx_write[k];
    ahb_hsize = 3'b010;
    @(posedge clk_fab);
    tx_taken[k] = 1'b1;
    tx_state[k][0] = chan_state(0);
    tx_state[k][1] = chan_state(1);
    #(FABRIC_STEP);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(random32());
    ahb_hwdata = tx_write[k] ? tx_wdata[k] : random32();
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && !failed) begin
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("hreadyout is %b", ahb_hreadyout));
      waits++;
      if (waits > 200)
        fail($sformatf("transfer to %h still waits after 200 fabric cycles", tx_addr[k]));
      @(posedge clk_fab);
      #(FABRIC_STEP);
    end

    what = $sformatf("%s %h", tx_write[k] ? "write" : "read", tx_addr[k]);
    if (trace)
      $display("%0.3f ns: %s, %0d wait states, hresp %b, hrdata %h", $realtime, what, waits, ahb_hresp, ahb_hrdata);
    tx_resp[k] = ahb_hresp;
    tx_rdata[k] = ahb_hrdata;
    tx_waits[k] = waits;
    transfers++;
    if (waits > wait_max)
      wait_max = waits;
    if (waits > wait_limit)
      fail($sformatf("%s: %0d wait states, the limit is %0d fabric cycles", what, waits, wait_limit));
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
      fail($sformatf("%s: hresp is %b", what, ahb_hresp));
    if (ahb_hresp === 1'b1)
      errors_seen++;
    if (tx_expect[k] == RESP_OKAY && ahb_hresp !== 1'b0)
      fail($sformatf("%s: expected OKAY, got ERROR", what));
    if (tx_expect[k] == RESP_ERROR && ahb_hresp !== 1'b1)
      fail($sformatf("%s: expected ERROR, got OKAY", what));
    if (ahb_hresp === 1'b0 && !tx_write[k] && (ahb_hrdata & tx_mask[k]) !== (tx_value[k] & tx_mask[k]))
      fail($sformatf("%s: hrdata %h, expected %h (mask %h)", what, ahb_hrdata, tx_value[k], tx_mask[k]));
    tx_done[k] = 1'b1;
  endtask

  initial begin : ahb_master
    forever begin
      wait (tx_head != tx_tail);
      ahb_run(tx_head % TXN);
      tx_head++;
    end
  end

  task automatic ahb_write(logic [15:0] addr, logic [31:0] data, int expect_resp = RESP_OKAY);
    ahb_wait(ahb_push(addr, 1'b1, data, expect_resp));
  endtask

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] data);
    int id;
    id = ahb_push(addr, 1'b0, '0, RESP_OKAY);
    ahb_wait(id);
    data = tx_rdata[id % TXN];
  endtask

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [15:0] A_ID       = 16'h0000;
  localparam logic [15:0] A_BUILD    = 16'h0004;
  localparam logic [15:0] A_STATUS   = 16'h0008;
  localparam logic [15:0] A_SETTLE_A = 16'h000C;

  localparam logic [7:0] R_CTRL   = 8'h00;
  localparam logic [7:0] R_START  = 8'h04;
  localparam logic [7:0] R_LENGTH = 8'h08;
  localparam logic [7:0] R_IDLE   = 8'h0C;

  localparam logic [31:0] CTRL_ARM    = 32'h01;
  localparam logic [31:0] CTRL_DISARM = 32'h02;
  localparam logic [31:0] CTRL_AUTO   = 32'h10;

  function automatic logic [15:0] register_address(int ch, logic [7:0] offset);
    return (ch != 0 ? 16'h4100 : 16'h0100) + {8'h00, offset};
  endfunction

  function automatic logic [15:0] wave_address(int ch, int word);
    return (ch != 0 ? 16'h5000 : 16'h1000) + 16'(4 * word);
  endfunction

  function automatic logic [15:0] cal_address(int ch, int entry);
    return (ch != 0 ? 16'h6000 : 16'h2000) + 16'(4 * entry);
  endfunction

  function automatic logic [15:0] coef_address(int ch, int entry, bit high);
    return (ch != 0 ? 16'h7000 : 16'h3000) + 16'(8 * entry) + (high ? 16'h4 : 16'h0);
  endfunction

  // Reads of loaded memory words, checked against the images
  function automatic int push_memory_read(int ch, int kind, int index);
    case (kind)
      0: return ahb_push(wave_address(ch, index), 1'b0, '0, RESP_OKAY, wave_src[ch][index], '1);
      1: return ahb_push(cal_address(ch, index), 1'b0, '0, RESP_OKAY, {16'h0, cal_src[ch][index]}, '1);
      2: return ahb_push(coef_address(ch, index, 1'b0), 1'b0, '0, RESP_OKAY, coef_src[ch][index][31:0], '1);
      default: return ahb_push(coef_address(ch, index, 1'b1), 1'b0, '0, RESP_OKAY, coef_src[ch][index][63:32], '1);
    endcase
  endfunction

  function automatic int loaded_index(int ch, int kind, int from);
    int size;
    size = kind == 0 ? 1024 : kind == 1 ? 512 : 256;
    for (int i = 0; i < size; i++) begin
      if (kind == 0 && wave_loaded[ch][(from + i) % size])
        return (from + i) % size;
      if (kind == 1 && cal_loaded[ch][(from + i) % size])
        return (from + i) % size;
      if (kind >= 2 && coef_loaded[ch][(from + i) % size])
        return (from + i) % size;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Channel checker and trigger driver
  // ==========================================================================

  localparam int QUEUE = 16;

  int unsigned cyc [2];
  int          mode [2];
  logic [13:0] idle_now [2];
  logic [13:0] idle_new [2];
  bit          idle_pending [2];
  bit          checking [2];
  int unsigned queue_first [2][QUEUE];
  int          queue_burst [2][QUEUE];
  bit          queue_strict [2][QUEUE];
  int          queue_count [2];
  int          output_index [2];
  int          bursts_started [2];
  int          bursts_done [2];
  int          words_checked [2];
  bit          cut_seen [2];
  int          cuts;

  bit          driver_on [2];
  bit          driver_loop [2];
  bit          driver_noise [2];
  int          driver_first [2];
  int          driver_last [2];
  int          driver_next [2];
  int          driver_left [2];
  int          driver_gap [2];
  int          driver_gap_left [2];
  bit          trigger_driven [2];
  int          trigger_burst [2];
  bit          strict_next [2];
  bit          first_pending [2];
  int          first_checked;

  // A burst counts as playing from the edge that took its trigger to its
  // last output
  function automatic int chan_state(int ch);
    if (mode[ch] != M_RUN)
      return S_OTHER;
    if (queue_count[ch] > 0)
      return S_PLAYING;
    if (tdc_arm[ch] === 1'b1)
      return S_ARMED;
    if (tdc_arm[ch] === 1'b0)
      return S_IDLE;
    return S_OTHER;
  endfunction

  always @(posedge clk_a) begin
    #(CHANNEL_STEP);
    channel_step(0);
  end

  always @(posedge clk_b) begin
    #(CHANNEL_STEP);
    channel_step(1);
  end

  task automatic dac_mismatch(int ch, string what, logic [32:0] expected, logic [32:0] got);
    fail($sformatf("dac_%s ports, channel cycle %0d, %s: expected %s, got %s", chan_name(ch), cyc[ch], what,
                   word_text(expected), word_text(got)));
  endtask

  task automatic pop_burst(int ch);
    for (int i = 1; i < QUEUE; i++) begin
      queue_first[ch][i - 1] = queue_first[ch][i];
      queue_burst[ch][i - 1] = queue_burst[ch][i];
      queue_strict[ch][i - 1] = queue_strict[ch][i];
    end
    queue_count[ch]--;
  endtask

  task automatic channel_step(int ch);
    logic [32:0] seen;
    logic [32:0] due;
    bit          word_due;
    int          b;
    bit          is_idle;

    seen = dac_port(ch);
    cyc[ch]++;

    // Trigger taken at this edge, first output at E8
    if (trigger_driven[ch]) begin
      trigger_driven[ch] = 1'b0;
      if (mode[ch] == M_RUN) begin
        if (queue_count[ch] >= QUEUE)
          fail("bench: burst queue full");
        queue_first[ch][queue_count[ch]] = cyc[ch] + LATENCY - 1;
        queue_burst[ch][queue_count[ch]] = trigger_burst[ch];
        queue_strict[ch][queue_count[ch]] = strict_next[ch];
        queue_count[ch]++;
        bursts_started[ch]++;
        checking[ch] = 1'b1;
        if (idle_pending[ch]) begin
          idle_now[ch] = idle_new[ch];
          idle_pending[ch] = 1'b0;
        end
        if (tdc_arm[ch] !== 1'b0)
          fail($sformatf("tdc_%s_arm is %b after the edge that took a trigger", chan_name(ch), tdc_arm[ch]));
      end
    end

    word_due = 1'b0;
    due = '0;
    b = 0;
    if (queue_count[ch] > 0 && cyc[ch] >= queue_first[ch][0]) begin
      b = queue_burst[ch][0];
      output_index[ch] = int'(cyc[ch] - queue_first[ch][0]);
      due = {1'b1, expect_rows[burst_offset(b) + output_index[ch]]};
      word_due = 1'b1;
    end
    is_idle = seen === idle_word(idle_now[ch]) || (idle_pending[ch] && seen === idle_word(idle_new[ch]));

    if (!failed && checking[ch]) begin
      case (mode[ch])
        M_RUN: begin
          if (word_due) begin
            if (seen !== due)
              dac_mismatch(ch, $sformatf("burst %0d output %0d", b, output_index[ch]), due, seen);
            words_checked[ch]++;
          end else if (!is_idle) begin
            dac_mismatch(ch, "idle", idle_word(idle_now[ch]), seen);
          end else if (idle_pending[ch] && seen === idle_word(idle_new[ch])) begin
            idle_now[ch] = idle_new[ch];
            idle_pending[ch] = 1'b0;
          end
        end

        // A stop may cut the burst at any edge, after which only the idle
        // level and then the zeros of the reset may follow
        M_STOPPING: begin
          if (word_due && seen === due && !cut_seen[ch]) begin
            words_checked[ch]++;
          end else if (is_idle || seen === '0) begin
            if (word_due && !cut_seen[ch]) begin
              cut_seen[ch] = 1'b1;
              cuts++;
              $display("channel %s: the stop cut burst %0d at output %0d of %0d", chan_name(ch), b,
                       output_index[ch], burst_length(b));
            end
            queue_count[ch] = 0;
            word_due = 1'b0;
          end else
            dac_mismatch(ch, "stopping", word_due ? due : idle_word(idle_now[ch]), seen);
        end

        default: begin
          if (seen !== '0)
            dac_mismatch(ch, "channel in reset", '0, seen);
        end
      endcase
    end

    if (word_due && output_index[ch] == burst_length(b) - 1) begin
      if (queue_strict[ch][0] && mode[ch] == M_RUN)
        first_checked++;
      pop_burst(ch);
      bursts_done[ch]++;
    end

    drive_trigger(ch);
  endtask

  task automatic drive_trigger(int ch);
    bit fire;
    fire = 1'b0;
    if (driver_on[ch] && mode[ch] == M_RUN && tdc_arm[ch] === 1'b1 && (driver_left[ch] > 0 || driver_loop[ch])) begin
      if (driver_gap_left[ch] > 0)
        driver_gap_left[ch]--;
      else
        fire = 1'b1;
    end
    trigger_driven[ch] = fire;
    if (fire) begin
      trigger_burst[ch] = driver_next[ch];
      strict_next[ch] = first_pending[ch];
      first_pending[ch] = 1'b0;
      tdc_valid[ch] = 1'b1;
      tdc_code[ch] = burst_code(driver_next[ch]);
      driver_left[ch]--;
      driver_gap_left[ch] = driver_gap[ch];
      driver_next[ch] = driver_next[ch] == driver_last[ch] ? driver_first[ch] : driver_next[ch] + 1;
    end else begin
      // Triggers while tdc_arm is low must start nothing
      tdc_code[ch] = 9'(random32());
      tdc_valid[ch] = driver_noise[ch] && tdc_arm[ch] === 1'b0 && random32() % 4 == 0;
    end
  endtask

  // ==========================================================================
  // Fabric monitor: stop acknowledges, reset outputs, enable check windows
  // ==========================================================================

  int unsigned fab_cycle;
  realtime     fab_edge_at [4] = '{0.0, 0.0, 0.0, 0.0};
  logic        ack_seen [2];
  bit          ack_rise_ok [2];
  bit          ack_fall_ok [2];
  bit          ack_rose [2];
  bit          ack_fell [2];
  int unsigned ack_rise_cycle [2];
  bit          monitor_on;

  always @(posedge clk_fab) begin
    for (int i = 3; i > 0; i--)
      fab_edge_at[i] = fab_edge_at[i - 1];
    fab_edge_at[0] = $realtime;
    #(FABRIC_STEP);
    fab_cycle++;
    if (monitor_on && !failed)
      for (int ch = 0; ch < 2; ch++)
        monitor_ack(ch);
  end

  // The macro enables must be low from quiesce_ack to the reset release.
  // The sequencer sets the reset register one fabric edge before stop_ack
  // rises and took quiesce_ack two edges before that, so the window opens
  // at the third edge before the one that raised stop_ack. It closes when
  // stop_ack falls, after the reset has released.
  task automatic monitor_ack(int ch);
    logic ack;
    ack = stop_ack[ch];
    if (ack !== ack_seen[ch]) begin
      if (ack === 1'b1) begin
        if (!ack_rise_ok[ch])
          fail($sformatf("clkctl_%s_stop_ack rose without a stop request", chan_name(ch)));
        ack_rose[ch] = 1'b1;
        ack_rise_cycle[ch] = fab_cycle;
        wre_macro_check_pkg::window_opens(ch, fab_edge_at[3]);
        mode[ch] = M_RESET;
        queue_count[ch] = 0;
        driver_on[ch] = 1'b0;
        if (dac_port(ch) !== '0)
          dac_mismatch(ch, "stop_ack high", '0, dac_port(ch));
      end else if (ack === 1'b0) begin
        if (!ack_fall_ok[ch])
          fail($sformatf("clkctl_%s_stop_ack fell before the restart", chan_name(ch)));
        ack_fell[ch] = 1'b1;
        wre_macro_check_pkg::window_closes(ch);
        idle_now[ch] = '0;
        idle_pending[ch] = 1'b0;
        cut_seen[ch] = 1'b0;
        mode[ch] = M_RUN;
      end else
        fail($sformatf("clkctl_%s_stop_ack is %b", chan_name(ch), ack));
    end
    ack_seen[ch] = ack;

    // A stopped channel may have no clock, so its zeros are checked here
    if (mode[ch] == M_RESET && dac_port(ch) !== '0)
      dac_mismatch(ch, "channel in reset (fabric check)", '0, dac_port(ch));
  endtask

  // ==========================================================================
  // Power-on, loading and configuration
  // ==========================================================================

  task automatic async_delay();
    #(0.1 + real'(random32() % 1000) / 100.0);
  endtask

  task automatic wait_ready(int ch, int limit);
    logic [31:0] status;
    int          spent;
    spent = 0;
    forever begin
      ahb_read(A_STATUS, status);
      if (status[8 * ch] === 1'b1 || failed)
        break;
      spent++;
      if (spent > limit) begin
        fail($sformatf("channel %s not ready after %0d STATUS reads", chan_name(ch), limit));
        return;
      end
    end
  endtask

  task automatic power_on();
    logic [31:0] data;
    por_n = 1'b0;
    chan_on[0] = 1'b1;
    chan_on[1] = 1'b1;
    repeat (8) @(posedge clk_fab);
    async_delay();
    por_n = 1'b1;
    fab_tick(3);
    clock_good[0] = 1'b1;
    clock_good[1] = 1'b1;
    monitor_on = 1'b1;
    fab_tick(2);
    wait_ready(0, 40);
    wait_ready(1, 40);
    ahb_read(A_ID, data);
    if (data !== 32'h5752_4501)
      fail($sformatf("ID reads %h", data));
    ahb_read(A_BUILD, data);
    if (data !== BUILD_VALUE)
      fail($sformatf("BUILD reads %h, expected %h", data, BUILD_VALUE));
  endtask

  task automatic load_memories();
    int kind;
    int ch;
    int index;
    int id;
    for (int i = 0; i < int'(load_rows[0]) && !failed; i++) begin
      kind = int'(load_rows[i + 1][31:24]);
      ch = int'(load_rows[i + 1][23:16]);
      index = int'(load_rows[i + 1][15:0]);
      case (kind)
        1: begin
          id = ahb_push(wave_address(ch, index), 1'b1, wave_src[ch][index], RESP_OKAY);
          wave_loaded[ch][index] = 1'b1;
        end
        2: begin
          id = ahb_push(cal_address(ch, index), 1'b1, {16'(random32()), cal_src[ch][index]}, RESP_OKAY);
          cal_loaded[ch][index] = 1'b1;
        end
        default: begin
          id = ahb_push(coef_address(ch, index, 1'b0), 1'b1, coef_src[ch][index][31:0], RESP_OKAY);
          id = ahb_push(coef_address(ch, index, 1'b1), 1'b1, coef_src[ch][index][63:32], RESP_OKAY);
          coef_loaded[ch][index] = 1'b1;
        end
      endcase
      if (tx_tail - tx_head > 32)
        ahb_drain();
    end
    ahb_drain();
  endtask

  // Registers, then ARM. A new idle level may show from the ARM on, and
  // surely does at the first trigger.
  task automatic configure_and_arm(int s);
    int ch;
    ch = seg_channel(s);
    ahb_write(register_address(ch, R_START), {16'(random32()), seg_start(s)});
    ahb_write(register_address(ch, R_LENGTH), {16'(random32()), seg_length(s)});
    ahb_write(register_address(ch, R_IDLE), {16'(random32()), seg_idle(s)});
    idle_new[ch] = seg_idle(s) & 14'h3FFF;
    idle_pending[ch] = idle_new[ch] != idle_now[ch];
    driver_first[ch] = seg_first(s);
    driver_last[ch] = seg_first(s) + seg_bursts(s) - 1;
    driver_next[ch] = seg_first(s);
    driver_gap[ch] = seg_gap(s);
    driver_gap_left[ch] = seg_gap(s);
    ahb_write(register_address(ch, R_CTRL), CTRL_ARM | (seg_auto(s) ? CTRL_AUTO : 32'h0));
  endtask

  task automatic wait_chan(int ch, int count);
    int unsigned target;
    target = cyc[ch] + 32'(count);
    while (cyc[ch] < target && !failed)
      fab_tick();
  endtask

  task automatic wait_output(int ch, int started, int index);
    int spent;
    spent = 0;
    while (!(bursts_started[ch] >= started && queue_count[ch] > 0 && cyc[ch] >= queue_first[ch][0]
             && output_index[ch] >= index) && !failed) begin
      fab_tick();
      spent++;
      if (spent > 20000)
        fail($sformatf("channel %s: burst output %0d not reached", chan_name(ch), index));
    end
  endtask

  task automatic wait_done(int ch, int count);
    int spent;
    spent = 0;
    while (bursts_done[ch] < count && !failed) begin
      fab_tick();
      spent++;
      if (spent > 20000)
        fail($sformatf("channel %s: burst %0d did not end", chan_name(ch), count));
    end
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  // Global page and channel B only, so every transfer must end OKAY. The
  // calibration reads cross the bridge and meet B's lookups.
  bit traffic_on;
  bit traffic_pause;

  task automatic background_traffic();
    int id;
    int index;
    while (traffic_on && !failed) begin
      if (tx_tail - tx_head < 3 && !traffic_pause) begin
        case (random32() % 6)
          0: id = ahb_push(A_STATUS, 1'b0, '0, RESP_OKAY);
          1: id = ahb_push(A_ID, 1'b0, '0, RESP_OKAY, 32'h5752_4501, '1);
          2: begin
            index = loaded_index(1, 0, random_range(0, 1023));
            id = push_memory_read(1, 0, index);
          end
          3: begin
            index = loaded_index(1, 2, random_range(0, 255));
            id = push_memory_read(1, 2 + random32() % 2, index);
          end
          default: begin
            index = loaded_index(1, 1, random_range(0, 511));
            id = push_memory_read(1, 1, index);
          end
        endcase
      end
      fab_tick(random_range(0, 3));
    end
  endtask

  // ==========================================================================
  // Stop and restart of channel A
  // ==========================================================================

  // Restart rates in MHz, 150 standing for the run's period_ns. The table
  // holds both steps between 150 and 25 MHz.
  localparam int RESTARTS = 20;
  localparam int FAST_MHZ = 150;
  localparam int SLOW_MHZ = 25;

  int  restart_mhz [RESTARTS] = '{150, 25, 150, 80, 150, 125, 25, 150, 50, 100,
                                  150, 25, 40, 60, 150, 30, 125, 25, 150, 75};
  int  restarts_fast;
  int  restarts_other;
  int  stop_ack_max;
  int  raced_writes;

  function automatic real restart_period(int mhz);
    return mhz == FAST_MHZ ? period_ns : 1000.0 / real'(mhz);
  endfunction

  function automatic string rate_text();
    string text;
    text = $sformatf("%0d", FAST_MHZ);
    foreach (restart_mhz[i])
      text = {text, $sformatf(" %0d", restart_mhz[i])};
    return text;
  endfunction

  function automatic int step_count(int from, int to);
    int count;
    int previous;
    count = 0;
    previous = FAST_MHZ;
    foreach (restart_mhz[i]) begin
      if (previous == from && restart_mhz[i] == to)
        count++;
      previous = restart_mhz[i];
    end
    return count;
  endfunction

  // The request comes while a burst plays, with a bridge write to channel A
  // in flight on every other stop. The write was taken before the request,
  // so the stop waits for it and it ends OKAY, and it must read back after
  // the restart.
  task automatic stop_a(int i, output int entry, output int id);
    int unsigned from;
    entry = 480 + i % 32;
    id = -1;
    if (i % 2 == 1) begin
      id = ahb_push(cal_address(0, entry), 1'b1, {16'h0, 16'(random32())}, RESP_OKAY);
      while (!tx_taken[id % TXN] && !failed)
        @(posedge clk_fab);
      #(real'(random32() % 400) / 10.0);
    end
    driver_on[0] = 1'b0;
    ack_rise_ok[0] = 1'b1;
    ack_rose[0] = 1'b0;
    wre_macro_check_pkg::stop_requested(0);
    async_delay();
    mode[0] = M_STOPPING;
    stop_req[0] = 1'b1;
    from = fab_cycle;
    while (!ack_rose[0] && !failed) begin
      fab_tick();
      if (fab_cycle - from > STOP_ACK_MAX)
        fail($sformatf("clkctl_a_stop_ack did not rise within %0d fabric cycles", STOP_ACK_MAX));
    end
    ack_rise_ok[0] = 1'b0;
    traffic_pause = 1'b0;
    if (ack_rise_cycle[0] - from > stop_ack_max)
      stop_ack_max = ack_rise_cycle[0] - from;
    if (id >= 0) begin
      ahb_wait(id);
      cal_src[0][entry] = tx_wdata[id % TXN][15:0];
      cal_loaded[0][entry] = 1'b1;
      raced_writes++;
    end

    // Every page of the stopped channel answers ERROR
    id = ahb_push(register_address(0, R_START), 1'b0, '0, RESP_ERROR);
    id = ahb_push(wave_address(0, 5), 1'b1, 32'hDEAD_0005, RESP_ERROR);
    id = ahb_push(cal_address(0, entry), 1'b0, '0, RESP_ERROR);
    ahb_wait(id);
  endtask

  task automatic restart_a(real period);
    int unsigned from;
    int          settle;
    settle = random_range(4, 40);
    ahb_write(A_SETTLE_A, {16'h0, 16'(settle)});
    chan_on[0] = 1'b0;
    fab_tick(2);
    async_delay();
    stop_req[0] = 1'b0;
    fab_tick();
    async_delay();
    clock_good[0] = 1'b0;
    fab_tick(3);
    #(real'(random32() % 1000) / 100.0);
    chan_period[0] = period;
    chan_on[0] = 1'b1;
    fab_tick(4);
    ack_fall_ok[0] = 1'b1;
    ack_fell[0] = 1'b0;
    async_delay();
    clock_good[0] = 1'b1;
    from = fab_cycle;
    while (!ack_fell[0] && !failed) begin
      fab_tick();
      if (fab_cycle - from > 32'(settle + RELEASE_MAX))
        fail($sformatf("clkctl_a_stop_ack still high %0d fabric cycles after clock_good rose, settle count %0d",
                       fab_cycle - from, settle));
    end
    ack_fall_ok[0] = 1'b0;
    if (period == period_ns)
      restarts_fast++;
    else
      restarts_other++;
    $display("channel a restarted at %0.3f ns (%0.1f MHz), settle count %0d", period, 1000.0 / period, settle);
  endtask

  // Memory of channel A after a restart, the raced calibration entry too
  task automatic check_a_memory(int i, int entry);
    int id;
    id = push_memory_read(0, 0, loaded_index(0, 0, 37 * i));
    id = push_memory_read(0, 2, loaded_index(0, 2, 11 * i));
    id = push_memory_read(0, 3, loaded_index(0, 2, 11 * i));
    if (cal_loaded[0][entry])
      id = push_memory_read(0, 1, entry);
    else
      id = push_memory_read(0, 1, loaded_index(0, 1, 5 * i));
    ahb_drain();
  endtask

  // ==========================================================================
  // Calibration read-back across both macros
  // ==========================================================================

  // Entries at the ends of both half tables. A read counts for a channel
  // state only if the channel was in it when the address phase was taken
  // and when the data returned.
  int cal_entries [4] = '{0, 256, 255, 511};
  int cal_cover [2][3][4];
  int cal_reads;

  task automatic load_cal_entries();
    int id;
    int entry;
    for (int ch = 0; ch < 2; ch++)
      foreach (cal_entries[e]) begin
        entry = cal_entries[e];
        if (!cal_loaded[ch][entry]) begin
          id = ahb_push(cal_address(ch, entry), 1'b1, {16'(random32()), cal_src[ch][entry]}, RESP_OKAY);
          cal_loaded[ch][entry] = 1'b1;
        end
      end
    ahb_drain();
  endtask

  task automatic read_cal_entry(int ch, int e, int state, output bit held);
    int id;
    id = push_memory_read(ch, 1, cal_entries[e]);
    ahb_wait(id);
    cal_reads++;
    held = tx_state[id % TXN][ch] == state && chan_state(ch) == state;
    if (held)
      cal_cover[ch][state][e]++;
  endtask

  // All four entries, from entry index first on. A held read that left
  // the state is a fault of the run.
  task automatic read_cal_set(int ch, int state, int first, bit strict);
    bit held;
    for (int k = 0; k < 4 && !failed; k++) begin
      read_cal_entry(ch, (first + k) % 4, state, held);
      if (strict && !held)
        fail($sformatf("bench: channel %s left state %0d during the read of calibration entry %0d",
                       chan_name(ch), state, cal_entries[(first + k) % 4]));
    end
  endtask

  // Reads during a burst stop while less than 400 ns of it remain, so that
  // the stop that follows still meets the next burst early
  task automatic read_cal_playing(int ch, int first, int length);
    bit held;
    traffic_pause = 1'b1;
    for (int k = 0; k < 4 && !failed; k++) begin
      if (chan_state(ch) != S_PLAYING || real'(length - output_index[ch]) * chan_period[ch] < 400.0)
        break;
      read_cal_entry(ch, (first + k) % 4, S_PLAYING, held);
    end
  endtask

  task automatic wait_armed(int ch);
    int spent;
    spent = 0;
    while (tdc_arm[ch] !== 1'b1 && !failed) begin
      fab_tick();
      spent++;
      if (spent > 200)
        fail($sformatf("channel %s not armed 200 fabric cycles after ARM", chan_name(ch)));
    end
  endtask

  task automatic wait_idle(int ch);
    int spent;
    spent = 0;
    while (chan_state(ch) != S_IDLE && !failed) begin
      fab_tick();
      spent++;
      if (spent > 2000)
        fail($sformatf("channel %s not idle 2000 fabric cycles after DISARM", chan_name(ch)));
    end
  endtask

  function automatic string cover_text(int ch);
    string text;
    text = $sformatf("channel %s", chan_name(ch));
    for (int state = S_IDLE; state <= S_PLAYING; state++) begin
      text = {text, state == S_IDLE ? " idle" : state == S_ARMED ? ", armed" : ", playing"};
      foreach (cal_entries[e])
        text = {text, $sformatf(" %0d", cal_cover[ch][state][e])};
    end
    return text;
  endfunction

  function automatic int cover_missing();
    int missing;
    missing = 0;
    for (int ch = 0; ch < 2; ch++)
      for (int state = S_IDLE; state <= S_PLAYING; state++)
        foreach (cal_entries[e])
          if (cal_cover[ch][state][e] == 0)
            missing++;
    return missing;
  endfunction

  // ==========================================================================
  // The run
  // ==========================================================================

  task automatic play_a(int s, int index, bit last);
    int done;
    int started;
    int length;
    done = bursts_done[0];
    started = bursts_started[0];
    length = int'(seg_length(s) < 2 ? 16'd2 : seg_length(s));
    driver_left[0] = 2;
    driver_loop[0] = 1'b0;
    driver_noise[0] = 1'b1;
    first_pending[0] = 1'b1;
    configure_and_arm(s);

    // The driver waits until the calibration reads while armed are done
    wait_armed(0);
    read_cal_set(0, S_ARMED, (index + 1) % 4, 1'b1);
    driver_on[0] = 1'b1;
    wait_output(0, started + 1, 0);
    read_cal_playing(0, (index + 2) % 4, length);

    // The first burst plays whole, the second is stopped while it plays.
    // Before a stop with a write in flight the bus is let empty during the
    // first burst, so that the write is taken early in the second.
    traffic_pause = !last && index % 2 == 1;
    wait_done(0, done + 1);
    if (last) begin
      wait_done(0, done + 2);
      driver_on[0] = 1'b0;
      ahb_write(register_address(0, R_CTRL), CTRL_DISARM);
    end else if (index % 2 == 1)
      wait_output(0, started + 2, random_range(1, 6));
    else
      wait_output(0, started + 2, random_range(1, length / 4));
  endtask

  task automatic run();
    int segments_a [$];
    int segment_b;
    int entry;
    int id;
    int restarts;
    real period;

    segment_b = -1;
    for (int s = 0; s < segment_count(); s++)
      if (seg_channel(s) == 0)
        segments_a.push_back(s);
      else
        segment_b = s;
    if (segment_b < 0 || segments_a.size() != RESTARTS + 1)
      fail($sformatf("bench: the cases need one segment of channel B and %0d of channel A, they hold %0d",
                     RESTARTS + 1, segments_a.size()));
    restarts = segments_a.size() - 1;
    $display("channel a: rates in MHz, at the start and after each restart: %s", rate_text());

    power_on();
    load_memories();
    load_cal_entries();

    // A wrong image of entry 256 of channel A, which the read-back must report
    if (corrupt_cal) begin
      cal_src[0][256] ^= 16'h0001;
      $display("expected calibration entry 256 of channel a made wrong");
    end
    read_cal_set(0, S_IDLE, 0, 1'b1);
    read_cal_set(1, S_IDLE, 0, 1'b1);

    // Channel B plays back to back throughout
    first_pending[1] = 1'b0;
    driver_loop[1] = 1'b1;
    driver_noise[1] = 1'b1;
    configure_and_arm(segment_b);
    wait_armed(1);
    read_cal_set(1, S_ARMED, 0, 1'b1);
    driver_on[1] = 1'b1;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none

    for (int i = 0; i <= restarts && !failed; i++) begin
      if (trace)
        $display("%0.3f ns: channel a plays segment %0d", $realtime, segments_a[i]);
      play_a(segments_a[i], i, i == restarts);
      if (i == restarts)
        break;
      stop_a(i, entry, id);
      restart_a(restart_period(restart_mhz[i]));
      wait_ready(0, 40);
      if (trace)
        $display("%0.3f ns: channel a ready", $realtime);

      // Entries of both macros before the first lookup after the reset
      read_cal_set(0, S_IDLE, i % 4, 1'b1);
      read_cal_set(1, S_PLAYING, i % 4, 1'b0);
      check_a_memory(i, entry);
    end

    traffic_on = 1'b0;
    ahb_drain();
    driver_loop[1] = 1'b0;
    driver_left[1] = 0;
    ahb_write(register_address(1, R_CTRL), CTRL_DISARM);
    wait_chan(1, 2 * int'(seg_length(segment_b)) + 20);
    if (queue_count[1] != 0)
      fail("channel b: a burst still queued after DISARM");
    wait_idle(0);
    wait_idle(1);
    read_cal_set(0, S_IDLE, 2, 1'b1);
    read_cal_set(1, S_IDLE, 2, 1'b1);

    $display("channel a: %0d restarts at %0.3f ns and %0d at other rates, %0d first bursts after a restart checked whole, %0d words checked",
             restarts_fast, period_ns, restarts_other, first_checked - 1, words_checked[0]);
    $display("channel a: %0d of %0d stops cut a burst, %0d with a calibration write in flight, stop_ack within %0d fabric cycles of stop_req",
             cuts, restarts, raced_writes, stop_ack_max);
    $display("channel b: %0d bursts, %0d words checked at %0.3f ns", bursts_done[1], words_checked[1], period_ns);
    $display("AHB: %0d transfers, %0d answered ERROR, at most %0d wait states (limit %0d)", transfers, errors_seen,
             wait_max, WAIT_LIMIT);
    $display("AHB: %0d reads of calibration entries 0 256 255 511 matched the image, each state and entry counted: %s; %s",
             cal_reads, cover_text(0), cover_text(1));
    $display("run restart_150: %0d restarts, %0d at 150 MHz, steps 150 -> 25 MHz %0d and 25 -> 150 MHz %0d, %0d cuts, %0d first bursts whole, %0d of 24 read-back cases, at most %0d AHB wait states",
             restarts, restarts_fast, step_count(FAST_MHZ, SLOW_MHZ), step_count(SLOW_MHZ, FAST_MHZ), cuts,
             first_checked - 1, 24 - cover_missing(), wait_max);
    if (first_checked - 1 != restarts)
      fail($sformatf("%0d first bursts after a restart checked, expected %0d", first_checked - 1, restarts));
    if (cuts != restarts)
      fail($sformatf("%0d of %0d stops cut a burst", cuts, restarts));
    if (restarts_fast < 5)
      fail($sformatf("only %0d restarts at %0.3f ns", restarts_fast, period_ns));
    if (step_count(FAST_MHZ, SLOW_MHZ) == 0 || step_count(SLOW_MHZ, FAST_MHZ) == 0)
      fail("the rates lack a step between 150 and 25 MHz");
    if (cover_missing() != 0)
      fail($sformatf("%0d of 24 calibration read-back cases not met", cover_missing()));
    if (words_checked[1] == 0)
      fail("channel b played nothing");
    if (wre_macro_check_pkg::summary("macro enables of", 1'b0) != 0)
      fail("macro enable check failed");
  endtask

  // ==========================================================================
  // Start and end
  // ==========================================================================

  initial begin : watchdog
    #5.0e6;
    fail("watchdog: run still going after 5 ms");
  end

  initial begin : main
    int corrupt;
    int s;
    int n;
    cases_dir = "tests/cases";
    period_ns = 6.666;
    seed = 1;
    wait_limit = WAIT_LIMIT;
    corrupt = -1;
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wait_limit=%d", wait_limit));
    void'($value$plusargs("corrupt_restart=%d", corrupt));
    trace = $test$plusargs("trace");
    corrupt_cal = $test$plusargs("corrupt_cal");
    random_state = 32'h1F3A_5C79 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    failed = 1'b0;
    por_n = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    tx_tail = 0;
    tx_head = 0;
    wait_max = 0;
    transfers = 0;
    errors_seen = 0;
    fab_cycle = 0;
    monitor_on = 1'b0;
    traffic_on = 1'b0;
    traffic_pause = 1'b0;
    cuts = 0;
    first_checked = 0;
    restarts_fast = 0;
    restarts_other = 0;
    stop_ack_max = 0;
    raced_writes = 0;
    cal_reads = 0;
    for (int ch = 0; ch < 2; ch++) begin
      for (int state = S_IDLE; state <= S_PLAYING; state++)
        foreach (cal_entries[e])
          cal_cover[ch][state][e] = 0;
      chan_period[ch] = period_ns;
      chan_on[ch] = 1'b0;
      stop_req[ch] = 1'b0;
      clock_good[ch] = 1'b0;
      tdc_code[ch] = '0;
      tdc_valid[ch] = 1'b0;
      cyc[ch] = 0;
      mode[ch] = M_RUN;
      idle_now[ch] = '0;
      idle_new[ch] = '0;
      idle_pending[ch] = 1'b0;
      checking[ch] = 1'b0;
      queue_count[ch] = 0;
      output_index[ch] = 0;
      bursts_started[ch] = 0;
      bursts_done[ch] = 0;
      words_checked[ch] = 0;
      cut_seen[ch] = 1'b0;
      driver_on[ch] = 1'b0;
      driver_loop[ch] = 1'b0;
      driver_noise[ch] = 1'b0;
      driver_left[ch] = 0;
      trigger_driven[ch] = 1'b0;
      first_pending[ch] = 1'b0;
      strict_next[ch] = 1'b0;
      ack_seen[ch] = 1'b0;
      ack_rise_ok[ch] = 1'b0;
      ack_fall_ok[ch] = 1'b0;
      ack_rose[ch] = 1'b0;
      ack_fell[ch] = 1'b0;
      for (int i = 0; i < 1024; i++) wave_loaded[ch][i] = 1'b0;
      for (int i = 0; i < 512; i++) cal_loaded[ch][i] = 1'b0;
      for (int i = 0; i < 256; i++) coef_loaded[ch][i] = 1'b0;
    end

    read_cases();

    // A wrong expected sample in the first burst after restart N, which the
    // run must report
    if (corrupt >= 0) begin
      s = -1;
      n = 0;
      for (int i = 0; i < segment_count(); i++)
        if (seg_channel(i) == 0) begin
          if (n == corrupt + 1)
            s = i;
          n++;
        end
      if (s < 0)
        fail($sformatf("bench: no restart %0d to corrupt", corrupt));
      else begin
        expect_rows[burst_offset(seg_first(s)) + 3] ^= 32'h0000_0001;
        $display("expected sample0 of output 3 of burst %0d (first burst after restart %0d) made wrong",
                 seg_first(s), corrupt);
      end
    end

    $display("run restart_150, seed %0d, channel clocks %0.3f ns, cases %s", seed, period_ns, cases_dir);
    run();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
