// ============================================================================
// wre_capture_tb.sv  Scan capture edge with clock gates closed, RTL
// ============================================================================

`timescale 1ns/1ps

module wre_capture_tb;

  import wre_tb_pkg::*;

  localparam int          GATES        = 18;
  localparam int          SHIFT_EDGES  = 4;
  localparam int          WAIT_MAX     = 32;
  localparam int          POLL_MAX     = 60;
  localparam logic [13:0] IDLE_LEVEL   = 14'h1234;
  localparam logic [8:0]  CODE_SHIFT_A = 9'h0A5;
  localparam logic [8:0]  CODE_SHIFT_B = 9'h13C;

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
  logic        clock_good = 1'b0;
  wire         stop_ack_a;
  wire         stop_ack_b;
  logic [8:0]  tdc_a_code = '0;
  logic [8:0]  tdc_b_code = '0;
  wire         tdc_a_arm;
  wire         tdc_b_arm;
  wire  [32:0] dac_a;
  wire  [32:0] dac_b;
  logic        scan_en = 1'b0;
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
    .clkctl_a_stop_req   (1'b0),
    .clkctl_a_clock_good (clock_good),
    .clkctl_a_stop_ack   (stop_ack_a),
    .clkctl_b_stop_req   (1'b0),
    .clkctl_b_clock_good (clock_good),
    .clkctl_b_stop_ack   (stop_ack_b),
    .tdc_a_code          (tdc_a_code),
    .tdc_a_valid         (1'b0),
    .tdc_a_arm           (tdc_a_arm),
    .dac_a_sample0       (dac_a[13:0]),
    .dac_a_sample1       (dac_a[27:14]),
    .dac_a_marker        (dac_a[31:28]),
    .dac_a_valid         (dac_a[32]),
    .tdc_b_code          (tdc_b_code),
    .tdc_b_valid         (1'b0),
    .tdc_b_arm           (tdc_b_arm),
    .dac_b_sample0       (dac_b[13:0]),
    .dac_b_sample1       (dac_b[27:14]),
    .dac_b_marker        (dac_b[31:28]),
    .dac_b_valid         (dac_b[32]),
    .scan_en             (scan_en),
    .scan_mode           (1'b1),
    .scan_in             (10'b0),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // All three at 25 MHz as in shift, rising at 20, 27 and 34 ns modulo 40,
  // so that every clock is low from 14 to 20 ns modulo 40
  always #20 clk_a = ~clk_a;

  initial begin
    #7;
    forever #20 clk_b = ~clk_b;
  end

  initial begin
    #14;
    forever #20 clk_fab = ~clk_fab;
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Each gate's enable as its wrapper receives it, with the reset term, and
  // the rising edges of its gated clock
  string name_of [GATES];
  logic  enable_of [GATES];
  int    edges_of [GATES];

  `define CAPTURE_GATE(index, path) \
    initial name_of[index] = `"path`"; \
    assign enable_of[index] = dut.path.enable | ~dut.path.rst_n; \
    initial edges_of[index] = 0; \
    always @(posedge dut.path.gated_clk) edges_of[index]++;

  `CAPTURE_GATE(0,  u_chan_a.u_trigger.u_lookup_gate)
  `CAPTURE_GATE(1,  u_chan_a.u_trigger.u_held_gate)
  `CAPTURE_GATE(2,  u_chan_a.u_regs.u_shadow_gate)
  `CAPTURE_GATE(3,  u_chan_a.u_burst.u_count_gate)
  `CAPTURE_GATE(4,  u_chan_a.u_dac_out.u_dac_gate)
  `CAPTURE_GATE(5,  u_chan_a.u_read_gate)
  `CAPTURE_GATE(6,  u_chan_a.u_filter_gate)
  `CAPTURE_GATE(7,  u_chan_b.u_trigger.u_lookup_gate)
  `CAPTURE_GATE(8,  u_chan_b.u_trigger.u_held_gate)
  `CAPTURE_GATE(9,  u_chan_b.u_regs.u_shadow_gate)
  `CAPTURE_GATE(10, u_chan_b.u_burst.u_count_gate)
  `CAPTURE_GATE(11, u_chan_b.u_dac_out.u_dac_gate)
  `CAPTURE_GATE(12, u_chan_b.u_read_gate)
  `CAPTURE_GATE(13, u_chan_b.u_filter_gate)
  `CAPTURE_GATE(14, u_regs.u_config_gate)
  `CAPTURE_GATE(15, u_bridge_a.u_request_gate)
  `CAPTURE_GATE(16, u_bridge_b.u_request_gate)
  `CAPTURE_GATE(17, u_ahb.u_transfer_gate)

  `undef CAPTURE_GATE

  function automatic int domain_of(int index);
    return index < 7 ? 0 : (index < 14 ? 1 : 2);
  endfunction

  function automatic string clock_name(int domain);
    return domain == 0 ? "clk_a" : (domain == 1 ? "clk_b" : "clk_fab");
  endfunction

  // Fault run: the lookup gate of channel A with its cell enable tied high
  initial
    if ($test$plusargs("lookup_gate_open")) begin
      $display("CAPTURE FAULT u_chan_a.u_trigger.u_lookup_gate.u_icg.GATE tied to 1");
      force dut.u_chan_a.u_trigger.u_lookup_gate.u_icg.GATE = 1'b1;
    end

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("CAPTURE ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic ahb_transfer(logic [15:0] address, bit write, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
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
    if (waits >= WAIT_MAX || ahb_hresp !== 1'b0)
      fail($sformatf("transfer at %h: %0d wait states, response %b", address, waits, ahb_hresp));
    @(posedge clk_fab);
    #1;
    ahb_hwdata = '0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    ahb_transfer(address, 1'b1, data, rdata);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] status;
  int          polls;
  int          shift_edges [GATES];
  logic        enable_at [GATES];
  int          closed [3];
  int          open_gates;

  // Registers read before and after the capture edges
  logic [8:0]  code_a;
  logic [8:0]  code_b;
`ifdef WRE_GRADE_300
  logic [9:0]  word_a;
  logic [9:0]  word_b;
  logic [2:0]  select_a;
  logic [2:0]  select_b;
`else
  logic        bank_a;
  logic        bank_b;
  logic [1:0]  select_a;
  logic [1:0]  select_b;
`endif
  logic [32:0] port_a;

  task automatic at_all_low();
    @(posedge clk_fab);
    #22;
  endtask

  initial begin
    // Test mode from the start: por_n alone resets every domain
    repeat (3) @(posedge clk_fab);
    #5;
    por_n = 1'b1;
    clock_good = 1'b1;
    polls = 0;
    do begin
      ahb_transfer(A_STATUS, 1'b0, '0, status);
      polls++;
    end while ((status & 32'h0101) !== 32'h0101 && polls < POLL_MAX);
    if ((status & 32'h0101) !== 32'h0101)
      fail($sformatf("channels not ready, STATUS %h", status));

    // Channel A loaded and disarmed, so its lookup gate is closed. Channel B
    // armed, so its lookup gate is open through tdc_arm.
    write_register(register_address(0, R_IDLE), 32'(IDLE_LEVEL));
    write_register(register_address(0, R_CTRL), CTRL_ARM);
    write_register(register_address(0, R_CTRL), CTRL_DISARM);
    write_register(register_address(1, R_CTRL), CTRL_ARM);
    repeat (8) @(posedge clk_fab);
    if (tdc_a_arm !== 1'b0 || tdc_b_arm !== 1'b1 || dac_a !== {5'd0, IDLE_LEVEL, IDLE_LEVEL})
      fail($sformatf("before shift: tdc_a_arm %b, tdc_b_arm %b, dac_a %h", tdc_a_arm, tdc_b_arm, dac_a));

    // Shift: the test enable opens every gate
    at_all_low();
    scan_en = 1'b1;
    tdc_a_code = CODE_SHIFT_A;
    tdc_b_code = CODE_SHIFT_B;
    for (int i = 0; i < GATES; i++)
      shift_edges[i] = edges_of[i];
    repeat (SHIFT_EDGES) at_all_low();
    for (int i = 0; i < GATES; i++) begin
      shift_edges[i] = edges_of[i] - shift_edges[i];
      if (shift_edges[i] != SHIFT_EDGES)
        fail($sformatf("%s: %0d gated edges in %0d shift cycles", name_of[i], shift_edges[i], SHIFT_EDGES));
    end
    if (dut.u_chan_a.u_trigger.code !== CODE_SHIFT_A || dut.u_chan_b.u_trigger.code !== CODE_SHIFT_B)
      fail("the lookup gates did not pass the shift edges to the TDC code registers");

    // Capture: scan_en falls while every clock is low, the TDC codes change,
    // and each clock rises once
    scan_en = 1'b0;
    tdc_a_code = ~CODE_SHIFT_A;
    tdc_b_code = ~CODE_SHIFT_B;
    code_a = dut.u_chan_a.u_trigger.code;
    code_b = dut.u_chan_b.u_trigger.code;
`ifdef WRE_GRADE_300
    word_a = dut.u_chan_a.u_burst.next_word;
    word_b = dut.u_chan_b.u_burst.next_word;
`else
    bank_a = dut.u_chan_a.u_burst.next_bank;
    bank_b = dut.u_chan_b.u_burst.next_bank;
`endif
    select_a = dut.u_chan_a.u_burst.read_select;
    select_b = dut.u_chan_b.u_burst.read_select;
    port_a = dac_a;
    #1;
    for (int i = 0; i < GATES; i++) begin
      enable_at[i] = enable_of[i];
      shift_edges[i] = edges_of[i];
    end
    at_all_low();

    // Each gated clock rose once if its enable was high, never if it was low
    closed = '{0, 0, 0};
    open_gates = 0;
    for (int i = 0; i < GATES; i++) begin
      int edges;
      edges = edges_of[i] - shift_edges[i];
      $display("CAPTURE GATE %-34s %-7s enable %b  capture edges %0d", name_of[i], clock_name(domain_of(i)),
               enable_at[i], edges);
      if (enable_at[i] === 1'b0)
        closed[domain_of(i)]++;
      else
        open_gates++;
      if (enable_at[i] !== 1'b0 && enable_at[i] !== 1'b1)
        fail($sformatf("%s: enable %b", name_of[i], enable_at[i]));
      else if (edges != int'(enable_at[i]))
        fail($sformatf("%s: %0d gated edges at the capture edge with enable %b", name_of[i], edges, enable_at[i]));
    end
    if (closed[0] == 0 || closed[1] == 0 || closed[2] == 0 || open_gates == 0)
      fail($sformatf("bench: closed gates %0d %0d %0d and %0d open, each domain needs a closed one", closed[0],
                     closed[1], closed[2], open_gates));
    if (enable_at[0] !== 1'b0 || enable_at[3] !== 1'b0 || enable_at[7] !== 1'b1 || enable_at[10] !== 1'b0)
      fail("bench: the lookup and count gates of the channels are not in the intended state");

    // Registers behind the closed gates keep their values, those behind the
    // open lookup gate and on the free clock take their next state
    $display("CAPTURE REGISTER u_chan_a.u_trigger.code  %h -> %h (D %h, gate closed)", code_a,
             dut.u_chan_a.u_trigger.code, tdc_a_code);
`ifdef WRE_GRADE_300
    $display("CAPTURE REGISTER u_chan_a.u_burst.next_word  %h -> %h (gate closed)", word_a,
             dut.u_chan_a.u_burst.next_word);
    $display("CAPTURE REGISTER u_chan_b.u_trigger.code  %h -> %h (D %h, gate open)", code_b,
             dut.u_chan_b.u_trigger.code, tdc_b_code);
    $display("CAPTURE REGISTER u_chan_b.u_burst.next_word  %h -> %h (gate closed)", word_b,
             dut.u_chan_b.u_burst.next_word);
`else
    $display("CAPTURE REGISTER u_chan_a.u_burst.next_bank  %b -> %b (D %b, gate closed)", bank_a,
             dut.u_chan_a.u_burst.next_bank, ~bank_a);
    $display("CAPTURE REGISTER u_chan_b.u_trigger.code  %h -> %h (D %h, gate open)", code_b,
             dut.u_chan_b.u_trigger.code, tdc_b_code);
    $display("CAPTURE REGISTER u_chan_b.u_burst.next_bank  %b -> %b (D %b, gate closed)", bank_b,
             dut.u_chan_b.u_burst.next_bank, ~bank_b);
`endif
    $display("CAPTURE REGISTER u_chan_a.u_burst.read_select  %b -> %b (free clock)", select_a,
             dut.u_chan_a.u_burst.read_select);
    $display("CAPTURE REGISTER u_chan_b.u_burst.read_select  %b -> %b (free clock)", select_b,
             dut.u_chan_b.u_burst.read_select);
    if (dut.u_chan_a.u_trigger.code !== code_a)
      fail($sformatf("u_chan_a.u_trigger.code changed behind the closed lookup gate: %h, kept %h",
                     dut.u_chan_a.u_trigger.code, code_a));
`ifdef WRE_GRADE_300
    if (dut.u_chan_a.u_burst.next_word !== word_a)
      fail($sformatf("u_chan_a.u_burst.next_word changed behind the closed count gate: %h, kept %h",
                     dut.u_chan_a.u_burst.next_word, word_a));
    if (dut.u_chan_b.u_burst.next_word !== word_b)
      fail($sformatf("u_chan_b.u_burst.next_word changed behind the closed count gate: %h, kept %h",
                     dut.u_chan_b.u_burst.next_word, word_b));
`else
    if (dut.u_chan_a.u_burst.next_bank !== bank_a)
      fail("u_chan_a.u_burst.next_bank changed behind the closed count gate");
    if (dut.u_chan_b.u_burst.next_bank !== bank_b)
      fail("u_chan_b.u_burst.next_bank changed behind the closed count gate");
`endif
    if (dac_a !== port_a)
      fail($sformatf("dac_a ports changed behind the closed DAC gate: %h, kept %h", dac_a, port_a));
    if (dut.u_chan_b.u_trigger.code !== tdc_b_code)
      fail($sformatf("u_chan_b.u_trigger.code %h behind the open lookup gate, D %h", dut.u_chan_b.u_trigger.code,
                     tdc_b_code));
`ifdef WRE_GRADE_300
    if (dut.u_chan_a.u_burst.read_select !== {select_a[2:1] + 2'd1, select_a[0]}
        || dut.u_chan_b.u_burst.read_select !== {select_b[2:1] + 2'd1, select_b[0]})
      fail("a read_select register on the free clock did not step at the capture edge");
`else
    if (dut.u_chan_a.u_burst.read_select !== {~select_a[1], select_a[0]}
        || dut.u_chan_b.u_burst.read_select !== {~select_b[1], select_b[0]})
      fail("a read_select register on the free clock did not toggle at the capture edge");
`endif

    if (failures == 0)
      $display("CAPTURE PASS %0d gates, %0d closed at the capture edge", GATES, closed[0] + closed[1] + closed[2]);
    else
      $display("CAPTURE FAIL %0d failures", failures);
    $display("CAPTURE END");
    $finish;
  end

  initial begin
    #200us;
    fail("time-out");
    $display("CAPTURE END");
    $finish;
  end

endmodule
