// ============================================================================
// wre_first_cycle_tb.sv  Trigger in the first cycle after a channel reset
// ============================================================================

`timescale 1ns/1ps

module wre_first_cycle_tb;

  import wre_tb_pkg::*;

  localparam int  ROUNDS        = 3;
  localparam int  OFFSET_FIRST  = -1;
  localparam int  OFFSET_LAST   = 2;
  localparam int  GOOD_SYNC     = 2;    // clk_fab edges through the clock_good synchronizer
  localparam int  SETTLE_ENTRY  = 1;    // clk_fab edge that enters the settle count
  localparam int  RESET_SYNC    = 2;    // channel clock edges through the reset synchronizer
  localparam int  LENGTH_MAX    = 64;
  localparam int  WORD_MARGIN   = 4;
  localparam int  WAIT_MAX      = 32;
  localparam int  POLL_MAX      = 60;
  localparam int  ACK_MAX       = 64;
  localparam int  RELEASE_MAX   = 80;
  localparam int  REPORT_MAX    = 10;
  localparam real FAB_HALF      = 10.0;
  localparam real STEP          = 1.0;
  localparam real EDGE_SPACE    = 0.5;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_fab = 1'b0;
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        por_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        stop_req [2] = '{1'b0, 1'b0};
  logic        clock_good [2] = '{1'b0, 1'b0};
  wire         stop_ack_a;
  wire         stop_ack_b;
  logic [8:0]  tdc_code [2] = '{9'd0, 9'd0};
  logic        tdc_valid [2] = '{1'b0, 1'b0};
  wire         tdc_arm_a;
  wire         tdc_arm_b;
  wire  [13:0] dac_a_sample0;
  wire  [13:0] dac_a_sample1;
  wire  [3:0]  dac_a_marker;
  wire         dac_a_valid;
  wire  [13:0] dac_b_sample0;
  wire  [13:0] dac_b_sample1;
  wire  [3:0]  dac_b_marker;
  wire         dac_b_valid;
  wire  [9:0]  scan_out;

  assign ahb_hready = ahb_hreadyout !== 1'b0;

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
    .clkctl_a_stop_ack   (stop_ack_a),
    .clkctl_b_stop_req   (stop_req[1]),
    .clkctl_b_clock_good (clock_good[1]),
    .clkctl_b_stop_ack   (stop_ack_b),
    .tdc_a_code          (tdc_code[0]),
    .tdc_a_valid         (tdc_valid[0]),
    .tdc_a_arm           (tdc_arm_a),
    .dac_a_sample0       (dac_a_sample0),
    .dac_a_sample1       (dac_a_sample1),
    .dac_a_marker        (dac_a_marker),
    .dac_a_valid         (dac_a_valid),
    .tdc_b_code          (tdc_code[1]),
    .tdc_b_valid         (tdc_valid[1]),
    .tdc_b_arm           (tdc_arm_b),
    .dac_b_sample0       (dac_b_sample0),
    .dac_b_sample1       (dac_b_sample1),
    .dac_b_marker        (dac_b_marker),
    .dac_b_valid         (dac_b_valid),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (10'b0),
    .scan_out            (scan_out)
  );

  function automatic logic [32:0] dac_port(int ch);
    if (ch == 0)
      return {dac_a_valid, dac_a_marker, dac_a_sample1, dac_a_sample0};
    return {dac_b_valid, dac_b_marker, dac_b_sample1, dac_b_sample0};
  endfunction

  function automatic logic arm_port(int ch);
    return ch == 0 ? tdc_arm_a : tdc_arm_b;
  endfunction

  function automatic logic ack_port(int ch);
    return ch == 0 ? stop_ack_a : stop_ack_b;
  endfunction

  function automatic string name_of(int ch);
    return ch == 0 ? "a" : "b";
  endfunction

  // ==========================================================================
  // Reset and quiesce inside the channels
  // ==========================================================================

  // Read only to report the release edge next to the one derived at the
  // ports, and to arm the macro enable checks of the SRAM models. The
  // quiesce_ack register keeps its name in the netlist, and its reset pin is
  // the channel reset.
  logic chan_rst_n [2];
  logic quiesce_ack [2];

`ifdef GATE_NETLIST
  assign quiesce_ack[0] = dut.\u_chan_a.u_regs.quiesce_ack$_DFF_PP0_ .Q;
  assign chan_rst_n[0]  = dut.\u_chan_a.u_regs.quiesce_ack$_DFF_PP0_ .RESET_B;
  assign quiesce_ack[1] = dut.\u_chan_b.u_regs.quiesce_ack$_DFF_PP0_ .Q;
  assign chan_rst_n[1]  = dut.\u_chan_b.u_regs.quiesce_ack$_DFF_PP0_ .RESET_B;
`else
  assign quiesce_ack[0] = dut.u_chan_a.u_regs.quiesce_ack;
  assign chan_rst_n[0]  = dut.u_chan_a.u_regs.rst_n;
  assign quiesce_ack[1] = dut.u_chan_b.u_regs.quiesce_ack;
  assign chan_rst_n[1]  = dut.u_chan_b.u_regs.rst_n;
`endif

  always @(posedge quiesce_ack[0])
    wre_macro_check_pkg::window_opens(0, $realtime);

  always @(posedge chan_rst_n[0])
    wre_macro_check_pkg::window_closes(0);

  always @(posedge quiesce_ack[1])
    wre_macro_check_pkg::window_opens(1, $realtime);

  always @(posedge chan_rst_n[1])
    wre_macro_check_pkg::window_closes(1);

  // Fault run: channel A leaves reset from the first synchronizer stage,
  // one edge early
`ifndef GATE_NETLIST
  initial
    if ($test$plusargs("short_reset_sync")) begin
      $display("FIRST FAULT channel a reset taken from u_reset_a.stage1");
      force dut.rst_a_n = dut.u_reset_a.stage1;
    end
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_fab rises at 10 + 20k ns. A channel clock starts with its first
  // rising edge half a period after chan_on rises, and stops low.
  real chan_period [2] = '{8.0, 10.0};
  bit  chan_on [2] = '{1'b0, 1'b0};

  always #(FAB_HALF) clk_fab = ~clk_fab;

  initial
    forever begin
      wait (chan_on[0]);
      #(chan_period[0] / 2.0) clk_a = 1'b1;
      #(chan_period[0] / 2.0) clk_a = 1'b0;
    end

  initial
    forever begin
      wait (chan_on[1]);
      #(chan_period[1] / 2.0) clk_b = 1'b1;
      #(chan_period[1] / 2.0) clk_b = 1'b0;
    end

  int unsigned edge_count [2] = '{0, 0};
  realtime     edge_time [2] = '{0.0, 0.0};

  always @(posedge clk_a) begin
    edge_count[0]++;
    edge_time[0] = $realtime;
  end

  always @(posedge clk_b) begin
    edge_count[1]++;
    edge_time[1] = $realtime;
  end

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= REPORT_MAX)
      $display("FIRST ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        cases_dir = "tests/cases";
`ifdef WRE_DEEP
  logic [3:0]   build_rows [0:1];
`else
  logic [3:0]   build_rows [0:0];
`endif
  logic [127:0] segment_rows [0:256];
  logic [63:0]  burst_rows [0:4096];
  logic [31:0]  expect_rows [0:65535];
  logic [31:0]  wave_file [0:WAVE_WORDS-1];
  logic [31:0]  cal_file [0:511];
  logic [63:0]  coef_file [0:255];
  logic [31:0]  wave_src [2][WAVE_WORDS];
  logic [31:0]  cal_src [2][512];
  logic [63:0]  coef_src [2][256];

  int           chosen [2] = '{-1, -1};
  logic [START_BITS-1:0] seg_start [2];
  logic [15:0]  seg_length [2];
  logic [13:0]  seg_idle [2];
  int           seg_first [2];
  int           seg_bursts [2];

  function automatic logic [8:0] burst_code(int b);
    return burst_rows[b + 1][56:48];
  endfunction

  function automatic int burst_offset(int b);
    return int'(burst_rows[b + 1][31:0]);
  endfunction

  // Each channel plays the bursts of its segment with the longest length
  // up to LENGTH_MAX, the first one on a tie
  task automatic read_cases();
    string dir;
    logic [127:0] row;
    dir = {cases_dir, "/trigger_sweep"};
    segment_rows[0] = '0;
    $readmemh({cases_dir, "/build.hex"}, build_rows);
    $readmemh({dir, "/segments.hex"}, segment_rows);
    $readmemh({dir, "/bursts.hex"}, burst_rows);
    $readmemh({dir, "/expect.hex"}, expect_rows);
    for (int ch = 0; ch < 2; ch++) begin
      $readmemh({cases_dir, "/wave_", name_of(ch), ".hex"}, wave_file);
      $readmemh({cases_dir, "/cal_", name_of(ch), ".hex"}, cal_file);
      $readmemh({cases_dir, "/coef_", name_of(ch), ".hex"}, coef_file);
      for (int i = 0; i < WAVE_WORDS; i++) wave_src[ch][i] = wave_file[i];
      for (int i = 0; i < 512; i++) cal_src[ch][i] = cal_file[i];
      for (int i = 0; i < 256; i++) coef_src[ch][i] = coef_file[i];
    end
    if ($isunknown(segment_rows[0]) || segment_rows[0] == 0) begin
      fail($sformatf("no segments in %s", dir));
      return;
    end
    for (int s = 0; s < int'(segment_rows[0]); s++) begin
      int ch;
      row = segment_rows[s + 1];
      ch = int'(row[127:120]);
      if (ch > 1 || row[31:16] == 0 || length_stored(row[95:80]) > LENGTH_MAX)
        continue;
      if (chosen[ch] < 0 || length_stored(row[95:80]) > seg_length[ch]) begin
        chosen[ch] = s;
        seg_start[ch] = row[95+START_BITS:96];
        seg_length[ch] = length_stored(row[95:80]);
        seg_idle[ch] = row[77:64];
        seg_first[ch] = int'(row[47:32]);
        seg_bursts[ch] = int'(row[31:16]);
      end
    end
    for (int ch = 0; ch < 2; ch++)
      if (chosen[ch] < 0)
        fail($sformatf("no segment of channel %s up to %0d cycles in %s", name_of(ch), LENGTH_MAX, dir));
      else
        $display("FIRST SEGMENT channel %s: segment %0d, start %0d, length %0d, idle %0d, bursts %0d to %0d",
                 name_of(ch), chosen[ch], seg_start[ch], seg_length[ch], $signed(seg_idle[ch]), seg_first[ch],
                 seg_first[ch] + seg_bursts[ch] - 1);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int ahb_wait_max = 0;

  task automatic ahb_transfer(logic [15:0] address, bit write, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_MAX) begin
      waits++;
      @(negedge clk_fab);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waits > ahb_wait_max)
      ahb_wait_max = waits;
    if (waits >= WAIT_MAX)
      fail($sformatf("transfer at %h not complete after %0d wait states", address, waits));
    @(posedge clk_fab);
    #1;
    ahb_hwdata = '0;
  endtask

  task automatic write_okay(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(address, 1'b1, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h answered %b", data, address, error));
  endtask

  task automatic read_okay(logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(address, 1'b0, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h answered %b", address, error));
  endtask

  task automatic load_channel(int ch);
    int first_word;
    int last_word;
    int b;
    logic [8:0] code;
    logic [7:0] phase;
    first_word = int'(seg_start[ch]) / 2 - WORD_MARGIN;
    last_word = (int'(seg_start[ch]) + 2 * int'(seg_length[ch])) / 2 + WORD_MARGIN;
    for (int w = first_word; w <= last_word; w++)
      write_okay(wave_address(ch, (w + WAVE_WORDS) % WAVE_WORDS), wave_src[ch][(w + WAVE_WORDS) % WAVE_WORDS]);
    for (int i = 0; i < seg_bursts[ch]; i++) begin
      b = seg_first[ch] + i;
      code = burst_code(b);
      phase = cal_src[ch][code][7:0];
      write_okay(cal_address(ch, int'(code)), cal_src[ch][code]);
      write_okay(coef_address(ch, int'(phase), 1'b0), coef_src[ch][phase][31:0]);
      write_okay(coef_address(ch, int'(phase), 1'b1), coef_src[ch][phase][63:32]);
    end
    $display("FIRST LOADED channel %s: wave words %0d to %0d, %0d calibration and coefficient entries",
             name_of(ch), first_word, last_word, seg_bursts[ch]);
  endtask

  // ==========================================================================
  // Channel model and port check, once per channel clock edge
  // ==========================================================================

  localparam int E_RUN      = 0;   // idle level or burst words, bit-exact
  localparam int E_STOPPING = 1;   // idle level or zero
  localparam int E_ZERO     = 2;   // reset values, tdc_arm low, no trigger taken

  int          mode [2] = '{E_ZERO, E_ZERO};
  logic [13:0] idle_now [2] = '{14'd0, 14'd0};
  logic [13:0] idle_next [2] = '{14'd0, 14'd0};
  bit          idle_change [2] = '{1'b0, 1'b0};
  logic        arm_before [2] = '{1'b0, 1'b0};

  // Bursts scheduled at the DAC port
  int unsigned queue_first [2][4];
  int          queue_burst [2][4];
  int          queue_count [2] = '{0, 0};
  int unsigned trigger_at [2] = '{0, 0};
  int          bursts_checked [2] = '{0, 0};
  int          latency_min = 1 << 30;
  int          latency_max = -1;

  // Trigger sources: a driver that fires whenever tdc_arm is high, one shot
  // after an ARM, and the single pulse at a given edge
  bit          driver_on [2] = '{1'b0, 1'b0};
  int          driver_next [2] = '{0, 0};
  bit          shot_on [2] = '{1'b0, 1'b0};
  int          shot_burst [2] = '{0, 0};
  bit          fired [2] = '{1'b0, 1'b0};
  int          fired_burst [2] = '{0, 0};
  bit          pulse_on [2] = '{1'b0, 1'b0};
  int unsigned pulse_edge [2] = '{0, 0};
  bit          pulse_done [2] = '{1'b0, 1'b0};
  logic        pulse_arm [2] = '{1'b0, 1'b0};

  // Reset release seen inside the channel
  bit          release_watch [2] = '{1'b0, 1'b0};
  int unsigned release_seen [2] = '{0, 0};

  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  bit judging = 1'b0;

  always @(posedge clk_a) begin
    #(STEP);
    if (judging)
      channel_step(0);
  end

  always @(posedge clk_b) begin
    #(STEP);
    if (judging)
      channel_step(1);
  end

  function automatic logic [32:0] idle_word_of(logic [13:0] idle);
    return {1'b0, 4'b0000, idle, idle};
  endfunction

  task automatic channel_step(int ch);
    int unsigned e;
    logic [32:0] seen;
    logic [32:0] due;
    logic        arm;
    logic        sampled;
    bit          taken;
    bit          word_due;
    int          b;
    int          k;

    e = edge_count[ch];
    seen = dac_port(ch);
    arm = arm_port(ch);
    sampled = tdc_valid[ch];
    taken = sampled === 1'b1 && arm_before[ch] === 1'b1;

    // Release seen inside the channel: the edge after the one that set rst_n
    if (release_watch[ch] && chan_rst_n[ch] === 1'b1) begin
      release_watch[ch] = 1'b0;
      release_seen[ch] = e + 1;
    end

    // Trigger taken at this edge
    if (pulse_on[ch] && e == pulse_edge[ch]) begin
      pulse_on[ch] = 1'b0;
      pulse_done[ch] = 1'b1;
      pulse_arm[ch] = arm_before[ch];
      if (taken)
        fail($sformatf("channel %s took the trigger at edge %0d, in the first cycles after its reset", name_of(ch), e));
    end else if (taken) begin
      if (!fired[ch] || mode[ch] != E_RUN)
        fail($sformatf("channel %s took a trigger that the bench did not drive at edge %0d", name_of(ch), e));
      else if (queue_count[ch] >= 4)
        fail("bench: burst queue full");
      else begin
        queue_first[ch][queue_count[ch]] = e + LATENCY - 1;
        queue_burst[ch][queue_count[ch]] = fired_burst[ch];
        queue_count[ch]++;
        trigger_at[ch] = e;
      end
    end else if (fired[ch] && mode[ch] == E_RUN)
      fail($sformatf("channel %s did not take the trigger at edge %0d, tdc_arm was %b", name_of(ch), e,
                     arm_before[ch]));
    fired[ch] = 1'b0;

    // Expected port word
    word_due = 1'b0;
    due = idle_word_of(idle_now[ch]);
    b = 0;
    k = 0;
    if (queue_count[ch] > 0 && e >= queue_first[ch][0]) begin
      b = queue_burst[ch][0];
      k = int'(e - queue_first[ch][0]);
      word_due = 1'b1;
      due = {1'b1, expect_rows[burst_offset(b) + k]};
    end

    case (mode[ch])
      E_RUN: begin
        if (!word_due && idle_change[ch] && seen === idle_word_of(idle_next[ch])) begin
          idle_now[ch] = idle_next[ch];
          idle_change[ch] = 1'b0;
          due = seen;
        end
        if (seen !== due)
          fail($sformatf("dac_%s at edge %0d: expected %h (%s), got %h", name_of(ch), e, due,
                         word_due ? $sformatf("burst %0d word %0d", b, k) : "idle", seen));
        if (word_due && k == 0) begin
          if (int'(e - trigger_at[ch]) + 1 < latency_min)
            latency_min = int'(e - trigger_at[ch]) + 1;
          if (int'(e - trigger_at[ch]) + 1 > latency_max)
            latency_max = int'(e - trigger_at[ch]) + 1;
        end
      end
      E_STOPPING: begin
        if (seen !== idle_word_of(idle_now[ch]) && seen !== '0)
          fail($sformatf("dac_%s at edge %0d while stopping: %h, neither idle nor zero", name_of(ch), e, seen));
        queue_count[ch] = 0;
      end
      default: begin
        if (seen !== '0)
          fail($sformatf("dac_%s at edge %0d after the channel reset: expected 0, got %h", name_of(ch), e, seen));
        if (arm !== 1'b0)
          fail($sformatf("tdc_%s_arm is %b at edge %0d after the channel reset", name_of(ch), arm, e));
        queue_count[ch] = 0;
      end
    endcase

    // Retire a burst after its last word
    if (word_due && k == int'(seg_length[ch]) - 1) begin
      for (int i = 1; i < 4; i++) begin
        queue_first[ch][i - 1] = queue_first[ch][i];
        queue_burst[ch][i - 1] = queue_burst[ch][i];
      end
      queue_count[ch]--;
      bursts_checked[ch]++;
    end

    // Drive tdc_valid and tdc_code for the next edge
    tdc_code[ch] = 9'(random32());
    tdc_valid[ch] = 1'b0;
    if (pulse_on[ch] && e + 1 == pulse_edge[ch]) begin
      tdc_valid[ch] = 1'b1;
    end else if (arm === 1'b1 && mode[ch] == E_RUN && (driver_on[ch] || shot_on[ch])) begin
      fired[ch] = 1'b1;
      if (shot_on[ch]) begin
        shot_on[ch] = 1'b0;
        fired_burst[ch] = shot_burst[ch];
      end else begin
        fired_burst[ch] = seg_first[ch] + driver_next[ch];
        driver_next[ch] = (driver_next[ch] + 1) % seg_bursts[ch];
      end
      tdc_valid[ch] = 1'b1;
      tdc_code[ch] = burst_code(fired_burst[ch]);
    end
    arm_before[ch] = arm;
  endtask

  // ==========================================================================
  // Status
  // ==========================================================================

  // STATUS bits of a channel: READY, STOP_ACK, ARMED, PLAYING, TRIG_LOST
  function automatic logic [4:0] status_of(logic [31:0] status, int ch);
    return ch == 0 ? status[4:0] : status[12:8];
  endfunction

  task automatic wait_ready(int ch);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_okay(A_STATUS, status);
      polls++;
    end while (status_of(status, ch)[0] !== 1'b1 && polls < POLL_MAX);
    if (status_of(status, ch)[0] !== 1'b1)
      fail($sformatf("channel %s not ready after %0d status reads, STATUS %h", name_of(ch), polls, status));
  endtask

  task automatic wait_edges(int ch, int count);
    if (ch == 0)
      repeat (count) @(posedge clk_a);
    else
      repeat (count) @(posedge clk_b);
    #(STEP + 0.5);
  endtask

  // ==========================================================================
  // Channel commands
  // ==========================================================================

  task automatic configure(int ch, bit auto_rearm);
    write_okay(register_address(ch, R_START), 32'(seg_start[ch]));
    write_okay(register_address(ch, R_LENGTH), 32'(seg_length[ch]));
    write_okay(register_address(ch, R_IDLE), 32'(seg_idle[ch]));
    idle_next[ch] = seg_idle[ch];
    idle_change[ch] = idle_now[ch] != seg_idle[ch];
    mode[ch] = E_RUN;
    write_okay(register_address(ch, R_CTRL), CTRL_ARM | (auto_rearm ? CTRL_AUTO : 32'h0));
  endtask

  task automatic wait_armed(int ch);
    int waited;
    waited = 0;
    while (arm_port(ch) !== 1'b1 && waited < 64) begin
      wait_edges(ch, 1);
      waited++;
    end
    if (arm_port(ch) !== 1'b1)
      fail($sformatf("tdc_%s_arm not high %0d edges after ARM", name_of(ch), waited));
  endtask

  task automatic wait_quiet(int ch);
    int waited;
    waited = 0;
    while ((queue_count[ch] > 0 || shot_on[ch] || fired[ch]) && waited < 400) begin
      wait_edges(ch, 1);
      waited++;
    end
    if (queue_count[ch] > 0)
      fail($sformatf("channel %s: burst not finished after %0d edges", name_of(ch), waited));
    wait_edges(ch, 3);
  endtask

  // ==========================================================================
  // Stop, restart and the trigger in the first cycles after the reset
  // ==========================================================================

  function automatic real period_of(int round);
    case (round % ROUNDS)
      0: return 8.0;
      1: return 12.0;
      default: return 40.0;
    endcase
  endfunction

  function automatic int settle_of(int round);
    case (round % ROUNDS)
      0: return SETTLE_RESET;
      1: return 1;
      default: return 37;
    endcase
  endfunction

  int cases_run = 0;
  int lost_set = 0;
  int lost_clear = 0;

  task automatic first_cycle_case(int ch, int round, int offset);
    logic [31:0] status;
    logic [4:0]  bits;
    logic [4:0]  expected;
    int          settle;
    int          waited;
    int          edges_after;
    int unsigned base_edge;
    int unsigned first_edge;
    realtime     release_time;
    bit          armed_at_stop;

    settle = settle_of(round);
    armed_at_stop = (round + offset) % 2 == 0;
    if (armed_at_stop) begin
      configure(ch, 1'b0);
      wait_armed(ch);
    end

    // Stop: stop_ack rises with the channel held in reset, and the clock stops
    mode[ch] = E_STOPPING;
    @(negedge clk_fab);
    #3;
    stop_req[ch] = 1'b1;
    waited = 0;
    while (ack_port(ch) !== 1'b1 && waited < ACK_MAX) begin
      @(negedge clk_fab);
      waited++;
    end
    if (ack_port(ch) !== 1'b1) begin
      fail($sformatf("clkctl_%s_stop_ack not high %0d cycles after stop_req", name_of(ch), waited));
      return;
    end
    mode[ch] = E_ZERO;
    idle_now[ch] = '0;
    idle_change[ch] = 1'b0;
    repeat (2) @(posedge clk_fab);
    chan_on[ch] = 1'b0;
    stop_req[ch] = 1'b0;
    write_okay(ch == 0 ? A_SETTLE_A : A_SETTLE_B, 32'(settle));

    // Relock at the round's rate. The clock starts 1.3 ns after a clk_fab
    // fall, so that no channel edge comes within 0.5 ns of a clk_fab edge.
    @(posedge clk_fab);
    #5;
    clock_good[ch] = 1'b0;
    repeat (3) @(negedge clk_fab);
    #1.3;
    chan_period[ch] = period_of(round);
    chan_on[ch] = 1'b1;
    repeat (3) @(posedge clk_fab);

    // clock_good rises after a clk_fab edge. The sequencer sees it two edges
    // later, enters the settle count at the next edge and clears the reset
    // register SETTLE edges after that, a SETTLE of 0 counting as 1. The
    // channel leaves reset two of its own edges later, so the first edge out
    // of reset is the third channel edge after that clk_fab edge.
    #3;
    clock_good[ch] = 1'b1;
    repeat (GOOD_SYNC + SETTLE_ENTRY + (settle < 1 ? 1 : settle)) @(posedge clk_fab);
    release_time = $realtime;
    base_edge = edge_count[ch];
    first_edge = base_edge + RESET_SYNC + 1;
    pulse_edge[ch] = first_edge + offset;
    pulse_done[ch] = 1'b0;
    pulse_on[ch] = 1'b1;
    release_watch[ch] = 1'b1;
    if (release_time - edge_time[ch] < EDGE_SPACE)
      fail($sformatf("bench: channel %s edge %0.3f ns before the release edge", name_of(ch),
                     release_time - edge_time[ch]));
    if (ch == 0)
      @(posedge clk_a);
    else
      @(posedge clk_b);
    if ($realtime - release_time < EDGE_SPACE)
      fail($sformatf("bench: channel %s edge %0.3f ns after the release edge", name_of(ch),
                     $realtime - release_time));

    // Ready again: stop_ack falls after status_ready crosses back
    waited = 0;
    while (ack_port(ch) !== 1'b0 && waited < RELEASE_MAX) begin
      @(negedge clk_fab);
      waited++;
    end
    if (ack_port(ch) !== 1'b0)
      fail($sformatf("clkctl_%s_stop_ack still high %0d cycles after the release", name_of(ch), waited));
    while (!pulse_done[ch] || edge_count[ch] < pulse_edge[ch] + 2)
      wait_edges(ch, 1);
    if (release_seen[ch] != first_edge)
      fail($sformatf("channel %s: first edge out of reset %0d inside the channel, %0d from the ports",
                     name_of(ch), int'(release_seen[ch] - base_edge), int'(first_edge - base_edge)));

    // STATUS: only the lost-trigger flag may be set, and only when the pulse
    // came at or after the first edge out of reset
    repeat (3) @(posedge clk_fab);
    read_okay(A_STATUS, status);
    bits = status_of(status, ch);
    expected = {offset >= 0, 4'b0001};
    edges_after = int'(pulse_edge[ch]) - int'(base_edge);
    if (bits !== expected)
      fail($sformatf("channel %s, tdc_%s_valid at edge %0d after the release (offset %0d): STATUS bits %b, expected %b (TRIG_LOST, PLAYING, ARMED, STOP_ACK, READY)",
                     name_of(ch), name_of(ch), edges_after, offset, bits, expected));
    if (status_of(status, 1 - ch)[1:0] !== 2'b01 || status_of(status, 1 - ch)[4] !== 1'b0)
      fail($sformatf("channel %s bits in STATUS %h while channel %s restarted", name_of(1 - ch), status, name_of(ch)));
    if (bits[4] === 1'b1)
      lost_set++;
    else
      lost_clear++;
    $display("FIRST CASE channel %s round %0d: %0.1f ns clock, SETTLE %0d, released %0s, pulse at edge %0d after the release edge (offset %0d), tdc_arm %b at it, STATUS bits %b",
             name_of(ch), round, period_of(round), settle, armed_at_stop ? "after a stop while armed" : "after a stop while idle",
             edges_after, offset, pulse_arm[ch], bits);

    // ARM clears the flag, and the next trigger plays a whole burst
    configure(ch, 1'b0);
    wait_armed(ch);
    repeat (4) @(posedge clk_fab);
    read_okay(A_STATUS, status);
    if (status_of(status, ch) !== 5'b00101)
      fail($sformatf("channel %s after ARM: STATUS bits %b, expected 00101", name_of(ch), status_of(status, ch)));
    shot_burst[ch] = seg_first[ch] + cases_run % seg_bursts[ch];
    shot_on[ch] = 1'b1;
    wait_quiet(ch);
    cases_run++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] rdata;

  initial begin
    void'($value$plusargs("cases=%s", cases_dir));
    read_cases();

    // Power-on with both channel clocks running
    #1.1;
    chan_on[0] = 1'b1;
    #2.2;
    chan_on[1] = 1'b1;
    repeat (4) @(posedge clk_fab);
    #7;
    por_n = 1'b1;
    judging = 1'b1;
    repeat (3) @(posedge clk_fab);
    read_okay(A_ID, rdata);
    if (rdata !== ID_VALUE)
      fail($sformatf("ID %h", rdata));
    read_okay(A_BUILD, rdata);
    if (rdata[2:0] !== build_rows[0][2:0])
      fail($sformatf("BUILD %h, but the cases in %s are for %0d taps", rdata, cases_dir, build_rows[0]));
    else if (rdata !== build_value(int'(rdata[2:0])))
      fail($sformatf("BUILD %h, expected %h", rdata, build_value(int'(rdata[2:0]))));
`ifdef WRE_DEEP
    if (build_rows[1] !== 4'(DEPTH))
      fail($sformatf("the cases in %s are not for the deep memory", cases_dir));
`endif
    clock_good[0] = 1'b1;
    clock_good[1] = 1'b1;
    wait_ready(0);
    wait_ready(1);
    load_channel(0);
    load_channel(1);

    // Each channel restarts while the other plays bursts back to back
    for (int ch = 0; ch < 2 && failures == 0; ch++) begin
      configure(1 - ch, 1'b1);
      driver_on[1 - ch] = 1'b1;
      wait_armed(1 - ch);
      for (int round = 0; round < ROUNDS; round++)
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
          first_cycle_case(ch, round, offset);
      driver_on[1 - ch] = 1'b0;
      write_okay(register_address(1 - ch, R_CTRL), CTRL_DISARM);
      wait_quiet(1 - ch);
    end

    if (cases_run != 2 * ROUNDS * (OFFSET_LAST - OFFSET_FIRST + 1))
      fail($sformatf("%0d cases run", cases_run));
    if (lost_clear != 2 * ROUNDS || lost_set != 2 * ROUNDS * (OFFSET_LAST + 1))
      fail($sformatf("%0d pulses set TRIG_LOST and %0d did not", lost_set, lost_clear));
    $display("FIRST FIGURE trigger_latency_cycles min %0d max %0d", latency_min, latency_max);
    $display("FIRST FIGURE bursts_bit_exact a %0d b %0d", bursts_checked[0], bursts_checked[1]);
    $display("FIRST FIGURE ahb_wait_max_cycles %0d", ahb_wait_max);
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("trigger latency %0d to %0d cycles, expected %0d", latency_min, latency_max, LATENCY));
    if (wre_macro_check_pkg::summary("FIRST MACRO", 1'b1) != 0)
      fail("macro enable check failed");
    if (failures == 0)
      $display("FIRST PASS %0d cases", cases_run);
    else
      $display("FIRST FAIL %0d failures", failures);
    $display("FIRST END");
    $finish;
  end

  initial begin
    #2ms;
    fail("time-out");
    $display("FIRST FAIL time-out");
    $display("FIRST END");
    $finish;
  end

endmodule
