diff -ru a/tb/wre_tb.sv b/tb/wre_tb.sv
--- a/tb/wre_tb.sv
+++ b/tb/wre_tb.sv
@@ -269,9 +269,14 @@
     return int'(burst_rows[b + 1][31:0]);
   endfunction
 
-  // The trig_lost run plays the bursts of the trigger sweep
+  // The trig_lost run plays the bursts of the trigger sweep, and the
+  // stop_holdoff run, which plays none, reads the files of stop_restart
   function automatic string case_folder();
-    return test_name == "trig_lost" ? "trigger_sweep" : test_name;
+    if (test_name == "trig_lost")
+      return "trigger_sweep";
+    if (test_name == "stop_holdoff")
+      return "stop_restart";
+    return test_name;
   endfunction
 
   task automatic read_cases();
diff -ru a/tb/wre_tb_bus.svh b/tb/wre_tb_bus.svh
--- a/tb/wre_tb_bus.svh
+++ b/tb/wre_tb_bus.svh
@@ -555,7 +555,7 @@
         case (target.index)
           int'(A_ID): value = ID_VALUE;
           int'(A_BUILD): begin
-            value = 32'(taps);
+            value = build_value(taps);
             if (taps < 0)
               mask = '0;
           end
diff -ru a/tb/wre_tb_pkg.sv b/tb/wre_tb_pkg.sv
--- a/tb/wre_tb_pkg.sv
+++ b/tb/wre_tb_pkg.sv
@@ -27,7 +27,13 @@
   // Address map
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h5752_4501;
+  localparam logic [31:0] ID_VALUE  = 32'h5752_4501;
+  localparam int          METAL_REV = 1;
+
+  // BUILD holds TAPS in bits 2:0 and METAL_REV in bits 7:4
+  function automatic logic [31:0] build_value(int taps);
+    return {24'h0, 4'(METAL_REV), 1'b0, 3'(taps)};
+  endfunction
 
   localparam int T_ERROR     = 0;
   localparam int T_GLOBAL    = 1;
diff -ru a/tb/wre_tb_runs.svh b/tb/wre_tb_runs.svh
--- a/tb/wre_tb_runs.svh
+++ b/tb/wre_tb_runs.svh
@@ -273,10 +273,13 @@
     logic [31:0] data;
     ahb_read(A_ID, data);
     ahb_read(A_BUILD, data);
-    if (int'(data) != int'(build_rows[0]))
+    if (data[2:0] != 3'(build_rows[0]))
       fail($sformatf("the design has TAPS %0d but tests/cases were generated for TAPS %0d; run the case generator with --taps %0d",
-                     data, build_rows[0], data));
-    taps = int'(data);
+                     data[2:0], build_rows[0], data[2:0]));
+    if (data !== build_value(int'(data[2:0])))
+      fail($sformatf("BUILD check: BUILD reads %h, expected %h (TAPS in bits 2:0, METAL_REV %0d in bits 7:4, other bits 0)",
+                     data, build_value(int'(data[2:0])), METAL_REV));
+    taps = int'(data[2:0]);
   endtask
 
   task automatic configure(int s);
@@ -465,11 +468,14 @@
     end
   endtask
 
-  // Raise stop_req and wait for stop_ack with the channel clock running
-  task automatic stop_channel(int ch);
+  // Raise stop_req and wait for stop_ack with the channel clock running. With
+  // on_edge set the request rises 2 ns after this fabric step, so the caller
+  // chooses the clk_fab edge that first samples it.
+  task automatic stop_channel(int ch, bit on_edge = 1'b0);
     int unsigned from;
     driver_on[ch] = 1'b0;
-    wait_chan(ch, 1);
+    if (!on_edge)
+      wait_chan(ch, 1);
     mode[ch] = M_STOPPING;
     stop_phase[ch] = 0;
     quiesced[ch] = arm_seen[ch] === 1'b0 && !rearm_pending[ch];
@@ -479,7 +485,11 @@
       $display("%0.3f ns: channel %s stop request at channel cycle %0d, %0d bursts queued, output %0d",
                $realtime, chan_name(ch), cyc[ch], queue_count[ch], output_index[ch]);
     wre_macro_check_pkg::stop_requested(ch);
-    set_stop_req(ch, 1'b1);
+    if (on_edge) begin
+      #2.0;
+      stop_req[ch] = 1'b1;
+    end else
+      set_stop_req(ch, 1'b1);
     from = fab_cycle;
     log_avail(ch, from + 1, AV_UNSURE);
     log_avail(ch, from + 6, AV_NOT_READY);
@@ -1490,6 +1500,349 @@
   endtask
 
   // ==========================================================================
+  // Run: stop_holdoff
+  // ==========================================================================
+
+  // Traffic beside a timed stop request
+  localparam int H_NONE       = 0;
+  localparam int H_STATUS     = 1;
+  localparam int H_GLOBAL     = 2;
+  localparam int H_REG_READ   = 3;
+  localparam int H_REG_WRITE  = 4;
+  localparam int H_WAVE_READ  = 5;
+  localparam int H_WAVE_WRITE = 6;
+  localparam int H_CAL_READ   = 7;
+  localparam int H_CAL_WRITE  = 8;
+
+  localparam int HOLD_LEAD    = 120;   // clk_fab cycles from the clock restart to the request
+  localparam int HOLD_FIRST   = -2;    // access edges, from the edge that first samples stop_req
+  localparam int HOLD_LAST    = 3;
+  localparam int HOLD_WORD    = 17;
+  localparam int HOLD_ENTRY   = 490;   // calibration entry that no burst uses
+
+  real         hold_period;
+  real         hold_offset;
+  int unsigned anchor_cycle [2];
+  real         anchor_time [2];
+  int          hold_ack_ref [2];
+  int          hold_quiesce_ref [2];
+  int          hold_visible [H_CAL_WRITE + 1];
+
+  function automatic string hold_name(int kind);
+    case (kind)
+      H_NONE: return "no traffic";
+      H_STATUS: return "STATUS reads";
+      H_GLOBAL: return "global page reads and writes with ERROR reads of 0x8008";
+      H_REG_READ: return "START read";
+      H_REG_WRITE: return "START write";
+      H_WAVE_READ: return "waveform read";
+      H_WAVE_WRITE: return "waveform write";
+      H_CAL_READ: return "calibration read";
+      default: return "calibration write";
+    endcase
+  endfunction
+
+  task automatic hold_until(int unsigned cycle);
+    if (fab_cycle > cycle)
+      fail($sformatf("bench: clk_fab cycle %0d already passed at %0d", cycle, fab_cycle));
+    while (fab_cycle < cycle && !failed)
+      fab_tick();
+  endtask
+
+  // Restart of a stopped channel whose clock starts hold_offset after a
+  // fabric step. Every later stop whose request comes the same number of
+  // clk_fab cycles after this restart meets both clocks at the same phase.
+  task automatic hold_restart(int ch);
+    clock_stop(ch);
+    set_stop_req(ch, 1'b0);
+    fab_tick();
+    set_clock_good(ch, 1'b0);
+    fab_tick(3);
+    #(hold_offset);
+    chan_period[ch] = hold_period;
+    chan_clock_on[ch] = 1'b1;
+    anchor_cycle[ch] = fab_cycle;
+    anchor_time[ch] = $realtime;
+    fab_tick(2);
+    set_clock_good(ch, 1'b1);
+    expect_release(ch, fab_cycle, int'(settle_reg[ch]), 1'b0);
+  endtask
+
+  // The write of a SETTLE register gives the other channel's its own value
+  function automatic int push_global(int ch, int kind, int i);
+    if (kind == H_STATUS)
+      return ahb_push(A_STATUS, 1'b0, '0);
+    case (i % 5)
+      0: return ahb_push(A_STATUS, 1'b0, '0);
+      1: return ahb_push(A_ID, 1'b0, '0);
+      2: return ahb_push(16'h8008, 1'b0, '0);
+      3: return ahb_push(A_BUILD, 1'b0, '0);
+      default: return ahb_push(ch == 0 ? A_SETTLE_B : A_SETTLE_A, 1'b1, {16'h0, settle_reg[1 - ch]});
+    endcase
+  endfunction
+
+  // The response is judged by hold_access
+  function automatic int push_access(int ch, int kind);
+    case (kind)
+      H_REG_READ: return ahb_push(register_address(ch, R_START), 1'b0, '0, RESP_EITHER);
+      H_REG_WRITE: return ahb_push(register_address(ch, R_START), 1'b1, random32(), RESP_EITHER);
+      H_WAVE_READ: return ahb_push(wave_address(ch, HOLD_WORD), 1'b0, '0, RESP_EITHER);
+      H_WAVE_WRITE: return ahb_push(wave_address(ch, HOLD_WORD), 1'b1, random32(), RESP_EITHER);
+      H_CAL_READ: return ahb_push(cal_address(ch, HOLD_ENTRY), 1'b0, '0, RESP_EITHER);
+      default: return ahb_push(cal_address(ch, HOLD_ENTRY), 1'b1, random32(), RESP_EITHER);
+    endcase
+  endfunction
+
+  task automatic hold_push(int ch, int kind);
+    int id;
+    if (kind == H_STATUS || kind == H_GLOBAL) begin
+      for (int i = 0; i < (12 + STOP_ACK_MAX) / 2 + 2; i++)
+        id = push_global(ch, kind, i);
+    end else
+      id = push_access(ch, kind);
+  endtask
+
+  // One stop of the armed channel ch, requested HOLD_LEAD clk_fab cycles
+  // after its clock restarted. A single access is taken `shift` edges after
+  // the edge that first samples stop_req, and back-to-back global traffic
+  // starts `shift` cycles late. Returns stop_ack in clk_fab cycles and the
+  // fall of tdc_arm, which marks the quiesce, in channel cycles, both
+  // counted from the restart.
+  task automatic hold_trial(int ch, int kind, int shift, output int ack_after, output int quiesce_after,
+                            output int first, output int last);
+    int unsigned request;
+    int unsigned push_at;
+    real         requested;
+
+    request = anchor_cycle[ch] + HOLD_LEAD;
+    traffic_hold = 1'b1;
+    hold_until(request - 40);
+    command(ch, CTRL_ARM);
+    wait_armed(ch);
+
+    // A transfer pushed now is taken at the second edge from here
+    push_at = kind == H_STATUS || kind == H_GLOBAL ? request - 12 + 32'(shift) : request - 1 + 32'(shift);
+    first = tx_tail;
+    if (kind != H_NONE && push_at <= request) begin
+      hold_until(push_at);
+      hold_push(ch, kind);
+    end
+    hold_until(request);
+    requested = $realtime;
+    fork
+      stop_channel(ch, 1'b1);
+      if (kind != H_NONE && push_at > request) begin
+        hold_until(push_at);
+        hold_push(ch, kind);
+      end
+    join
+    last = tx_tail;
+
+    ack_after = int'(ack_rise_cycle[ch] - anchor_cycle[ch]);
+    quiesce_after = $rtoi((arm_changed[ch] - anchor_time[ch] - chan_period[ch] / 2.0 - CHANNEL_STEP)
+                          / chan_period[ch] + 0.5);
+    if (arm_seen[ch] !== 1'b0 || arm_changed[ch] < requested)
+      fail($sformatf("bench: tdc_%s_arm did not fall after the stop request", chan_name(ch)));
+    ahb_drain();
+  endtask
+
+  // Two stops without traffic must agree, or the run cannot compare stops
+  task automatic hold_reference(int ch);
+    int ack;
+    int quiesce;
+    int first;
+    int last;
+    hold_trial(ch, H_NONE, 0, hold_ack_ref[ch], hold_quiesce_ref[ch], first, last);
+    hold_restart(ch);
+    hold_trial(ch, H_NONE, 0, ack, quiesce, first, last);
+    hold_restart(ch);
+    $display("channel %s at %0.2f ns, clock started %0.2f ns into a fabric cycle: stop_ack %0d clk_fab cycles after the request, tdc_%s_arm fell at channel edge %0d, without traffic",
+             chan_name(ch), hold_period, hold_offset, hold_ack_ref[ch] - HOLD_LEAD, chan_name(ch),
+             hold_quiesce_ref[ch]);
+    if (ack != hold_ack_ref[ch] || quiesce != hold_quiesce_ref[ch])
+      fail($sformatf("bench: two stops of channel %s without traffic differ, stop_ack at %0d and %0d, tdc_arm at %0d and %0d",
+                     chan_name(ch), hold_ack_ref[ch], ack, hold_quiesce_ref[ch], quiesce));
+  endtask
+
+  // Global page traffic holds off neither channel's stop, so stop_ack and
+  // the quiesce come exactly as without traffic, at either phase of the
+  // two-cycle transfers
+  task automatic hold_global(int ch);
+    int          ack;
+    int          quiesce;
+    int          first;
+    int          last;
+    int          k;
+    int unsigned sampled;
+    bit          steady;
+    bit          taken;
+    string       phase;
+    for (int kind = H_STATUS; kind <= H_GLOBAL && !failed; kind++) begin
+      for (int shift = 0; shift < 2 && !failed; shift++) begin
+        hold_trial(ch, kind, shift, ack, quiesce, first, last);
+        sampled = anchor_cycle[ch] + HOLD_LEAD + 1;
+        hold_restart(ch);
+
+        // Back to back from before the request until stop_ack
+        steady = tx_accept[first % TXN] < sampled && tx_accept[(last - 1) % TXN] >= ack_rise_cycle[ch];
+        taken = 1'b0;
+        for (int i = first; i < last; i++) begin
+          k = i % TXN;
+          if (i > first && tx_accept[k] != tx_accept[(i - 1) % TXN] + 2)
+            steady = 1'b0;
+          if (tx_accept[k] == sampled)
+            taken = 1'b1;
+        end
+        if (!steady)
+          fail($sformatf("bench: the global page traffic beside the stop of channel %s was not back to back",
+                         chan_name(ch)));
+        if (taken)
+          phase = "one taken at the edge that first samples stop_req";
+        else
+          phase = "that edge in a wait state";
+
+        verdict("global_holdoff", $sformatf("channel %s at %0.2f ns, %s, %s: stop_ack %0d clk_fab cycles after the request (%0d without traffic), tdc_%s_arm fell at channel edge %0d (%0d)",
+                                            chan_name(ch), hold_period, hold_name(kind), phase,
+                                            ack - HOLD_LEAD, hold_ack_ref[ch] - HOLD_LEAD, chan_name(ch), quiesce,
+                                            hold_quiesce_ref[ch]),
+                ack == hold_ack_ref[ch] && quiesce == hold_quiesce_ref[ch]);
+      end
+    end
+  endtask
+
+  // An access to the channel's own pages holds off the stop until it
+  // completes. The sweep finds the edge L at which the sequencer leaves the
+  // ready state as the last edge whose access gets OKAY. Without traffic
+  // quiesce_req rises at L + 1 at the latest, and an access taken at edge A
+  // with W wait states completes at A + W + 1, so it delays quiesce_req by
+  // at least A + W - L fabric cycles. The channel samples quiesce_req with
+  // its own clock, so tdc_arm falls at least that delay, rounded down to
+  // channel cycles, later. stop_ack follows the quiesce by a fixed path and
+  // one clk_fab sampling, so it moves by the same time within one cycle.
+  task automatic hold_access(int ch);
+    localparam int TRIALS = HOLD_LAST - HOLD_FIRST + 1;
+    int          ack [TRIALS];
+    int          quiesce [TRIALS];
+    int          taken [TRIALS];
+    int          waits [TRIALS];
+    bit          okay [TRIALS];
+    int          first;
+    int          last;
+    int          k;
+    int          id;
+    int          leave;
+    int          hold;
+    int          quiesce_min;
+    int          ack_delay;
+    int          quiesce_delay;
+    real         moved;
+    bit          ordered;
+    bit          ok;
+
+    for (int kind = H_REG_READ; kind <= H_CAL_WRITE && !failed; kind++) begin
+      for (int t = 0; t < TRIALS && !failed; t++) begin
+        hold_trial(ch, kind, HOLD_FIRST + t, ack[t], quiesce[t], first, last);
+        k = first % TXN;
+        taken[t] = int'(tx_accept[k]) - int'(anchor_cycle[ch] + HOLD_LEAD + 1);
+        waits[t] = tx_waits[k];
+        okay[t] = tx_resp[k] === 1'b0;
+        if (taken[t] != HOLD_FIRST + t)
+          fail($sformatf("bench: %s taken at edge %0d of the stop, not %0d", hold_name(kind), taken[t],
+                         HOLD_FIRST + t));
+        hold_restart(ch);
+
+        // A write shows in a read after the restart, and a write answered
+        // ERROR must have changed nothing
+        if (tx_write[k]) begin
+          id = ahb_push(tx_addr[k], 1'b0, '0, RESP_OKAY);
+          ahb_wait(id);
+        end
+      end
+      if (failed)
+        return;
+
+      // Responses: behind the two-flop stop_req synchronizer the sequencer
+      // can leave the ready state at edge 2 at the earliest, and an access
+      // taken at that edge still counts as in flight. Every access after L
+      // gets ERROR.
+      leave = HOLD_FIRST - 1;
+      ordered = 1'b1;
+      for (int t = 0; t < TRIALS; t++) begin
+        if (okay[t] && leave != taken[t] - 1 && t > 0)
+          ordered = 1'b0;
+        if (okay[t])
+          leave = taken[t];
+      end
+      verdict("channel_holdoff", $sformatf("channel %s at %0.2f ns, %s: OKAY when taken at edges %0d to %0d of the stop, ERROR after, ready left at edge %0d",
+                                           chan_name(ch), hold_period, hold_name(kind), HOLD_FIRST, leave, leave),
+              ordered && okay[0] && leave >= 2 && leave < HOLD_LAST);
+
+      for (int t = 0; t < TRIALS && !failed; t++) begin
+        if (!okay[t])
+          continue;
+        hold = taken[t] + waits[t] - leave;
+        quiesce_min = hold > 0 ? $rtoi(real'(hold) * fab_period / chan_period[ch]) : 0;
+        if (quiesce_min > 0)
+          hold_visible[kind]++;
+        ack_delay = ack[t] - hold_ack_ref[ch];
+        quiesce_delay = quiesce[t] - hold_quiesce_ref[ch];
+        moved = real'(quiesce_delay) * chan_period[ch] / fab_period;
+        ok = quiesce_delay >= quiesce_min && ack_delay >= 0 && real'(ack_delay) > moved - 1.005
+             && real'(ack_delay) < moved + 1.005;
+        verdict("channel_holdoff", $sformatf("channel %s at %0.2f ns, %s taken at edge %0d, wait states %0d: tdc_%s_arm fell %0d channel cycles later than without traffic (at least %0d), stop_ack %0d clk_fab cycles later (within one of %0.2f)",
+                                             chan_name(ch), hold_period, hold_name(kind), taken[t], waits[t],
+                                             chan_name(ch), quiesce_delay, quiesce_min, ack_delay, moved), ok);
+      end
+    end
+  endtask
+
+  bit stop_holdoff_go;
+  bit stop_holdoff_done;
+
+  initial begin : stop_holdoff_process
+    wait (stop_holdoff_go);
+    run_stop_holdoff();
+    stop_holdoff_done = 1'b1;
+  end
+
+  // The first setting runs at the run's channel clock, the second at a
+  // slower one that the seed picks
+  task automatic run_stop_holdoff();
+    real periods [2];
+    power_on(1'b0);
+
+    // Back-to-back transfers, with none cancelled
+    traffic_hold = 1'b1;
+    noise_early = 1000;
+    noise_cancel = 0;
+    ahb_write(wave_address(0, HOLD_WORD), wave_src[0][HOLD_WORD]);
+    ahb_write(cal_address(0, HOLD_ENTRY), cal_src[0][HOLD_ENTRY]);
+    for (int kind = 0; kind <= H_CAL_WRITE; kind++)
+      hold_visible[kind] = 0;
+
+    periods = '{period_ns, seed % 2 == 1 ? 39.83 : 16.1};
+    for (int setting = 0; setting < 2 && !failed; setting++) begin
+      hold_period = periods[setting];
+      hold_offset = real'(random32() % 1400) / 100.0;
+      for (int ch = 0; ch < 2 && !failed; ch++) begin
+        stop_channel(ch);
+        hold_restart(ch);
+        hold_reference(ch);
+        hold_global(ch);
+        if (ch == 0)
+          hold_access(ch);
+      end
+    end
+
+    // Each kind of access must have met a stop that it delays by at least
+    // one channel cycle
+    for (int kind = H_REG_READ; kind <= H_CAL_WRITE && !failed; kind++)
+      verdict("channel_holdoff", $sformatf("%s: %0d stops with a hold-off of at least one channel cycle", hold_name(kind),
+                                           hold_visible[kind]), hold_visible[kind] > 0);
+    traffic_hold = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Run: trig_lost
   // ==========================================================================
 
@@ -2122,6 +2475,10 @@
         trig_lost_go = 1'b1;
         wait (trig_lost_done);
       end
+      "stop_holdoff": begin
+        stop_holdoff_go = 1'b1;
+        wait (stop_holdoff_done);
+      end
       default: fail($sformatf("unknown run %s", test_name));
     endcase
   endtask
