diff -ru a/tb/wre_tb.sv b/tb/wre_tb.sv
--- a/tb/wre_tb.sv
+++ b/tb/wre_tb.sv
@@ -269,9 +269,14 @@
     return int'(burst_rows[b + 1][31:0]);
   endfunction
 
+  // The trig_lost run plays the bursts of the trigger sweep
+  function automatic string case_folder();
+    return test_name == "trig_lost" ? "trigger_sweep" : test_name;
+  endfunction
+
   task automatic read_cases();
     string dir;
-    dir = {cases_dir, "/", test_name};
+    dir = {cases_dir, "/", case_folder()};
     segment_rows[0] = '0;
     burst_rows[0] = '0;
     load_rows[0] = '0;
@@ -406,6 +411,7 @@
   int unsigned stop_latency_max;
   int unsigned por_rise_cycle;
   int          por_reads [4];
+  int          release_read [2];
 
   // Fabric side
   int unsigned fab_cycle;
@@ -429,6 +435,28 @@
   int          avail_state [2][AVAIL_LOG];
   int          avail_count [2];
 
+  // Trigger-lost flag of each channel as the ports show it. An unknown flag
+  // is not checked until a lost trigger or an accepted ARM makes it known.
+  bit          lost_flag [2];
+  bit          lost_known [2];
+  real         lost_changed [2];
+  int unsigned lost_edge_first [2];
+  int unsigned lost_edge_last [2];
+  bit          reset_sure [2];
+  int          reset_valid_edges [2];
+  int unsigned arm_rise_edge [2];
+  int          arm_rises [2];
+
+  // Single trigger pulses and held tdc_valid of the directed run
+  bit          pulse_on [2];
+  int unsigned pulse_edge [2];
+  bit          pulse_lost_only [2];
+  bit          pulse_pending [2];
+  bit          pulse_sampled [2];
+  int unsigned pulse_at [2];
+  bit          pulse_was_lost [2];
+  bit          valid_hold [2];
+
   // ==========================================================================
   // Initial state
   // ==========================================================================
@@ -488,6 +516,18 @@
       ack_changed[ch] = 0.0;
       hold_gate[ch] = 1'b0;
       avail_count[ch] = 0;
+      reset_sure[ch] = 1'b0;
+      reset_valid_edges[ch] = 0;
+      arm_rise_edge[ch] = 0;
+      arm_rises[ch] = 0;
+      pulse_on[ch] = 1'b0;
+      pulse_edge[ch] = 0;
+      pulse_lost_only[ch] = 1'b0;
+      pulse_pending[ch] = 1'b0;
+      pulse_sampled[ch] = 1'b0;
+      pulse_at[ch] = 0;
+      pulse_was_lost[ch] = 1'b0;
+      valid_hold[ch] = 1'b0;
       valid_cycles[ch] = 0;
       valid_seen[ch] = 1'b0;
       first_valid_time[ch] = 0.0;
@@ -563,6 +603,10 @@
     latency_on[ch] = 1'b0;
     driver_on[ch] = 1'b0;
     trigger_driven[ch] = 1'b0;
+    if (lost_flag[ch] || !lost_known[ch])
+      lost_changed[ch] = $realtime;
+    lost_flag[ch] = 1'b0;
+    lost_known[ch] = 1'b1;
   endtask
 
   // ==========================================================================
@@ -623,9 +667,15 @@
     bit          word_due;
     logic [32:0] due;
     int          b;
+    logic        valid;
+    logic        arm_before;
+    bit          arm_command;
 
     seen = dac_port(ch);
     arm = arm_port(ch);
+    valid = tdc_valid[ch];
+    arm_before = arm_seen[ch];
+    arm_command = arm_window[ch] && arm_target[ch];
     cyc[ch]++;
     c = cyc[ch];
 
@@ -719,9 +769,61 @@
       end
     end
 
+    lost_step(ch, c, valid, arm_before, arm, arm_command);
     drive_trigger(ch, arm);
   endtask
 
+  // A trigger is lost at an edge that samples tdc_valid high and tdc_arm
+  // low. The ARM that raises tdc_arm clears the flag, and a lost trigger at
+  // that same edge wins. In reset the bench cannot tell when the channel
+  // left it, so a trigger there makes the flag unknown unless the run holds
+  // the channel in reset for sure.
+  task automatic lost_step(int ch, int unsigned c, logic valid, logic arm_before, logic arm, bit arm_command);
+    bit lost;
+    bit cleared;
+    bit flag;
+    bit known;
+
+    lost = valid === 1'b1 && arm_before !== 1'b1;
+    cleared = arm_command && arm_before === 1'b0 && arm === 1'b1 && mode[ch] == M_RUN;
+    if (cleared) begin
+      arm_rise_edge[ch] = c;
+      arm_rises[ch]++;
+    end
+    if (pulse_pending[ch]) begin
+      pulse_pending[ch] = 1'b0;
+      pulse_sampled[ch] = 1'b1;
+      pulse_at[ch] = c;
+      pulse_was_lost[ch] = lost;
+    end
+
+    flag = lost_flag[ch];
+    known = lost_known[ch];
+    if (mode[ch] == M_RESET) begin
+      if (lost) begin
+        reset_valid_edges[ch]++;
+        if (!reset_sure[ch])
+          known = 1'b0;
+      end
+    end else if (lost) begin
+      flag = 1'b1;
+      known = 1'b1;
+    end else if (cleared) begin
+      flag = 1'b0;
+      known = 1'b1;
+    end
+
+    if (flag != lost_flag[ch] || known != lost_known[ch]) begin
+      lost_changed[ch] = $realtime;
+      fab_edges_after($realtime - CHANNEL_STEP, lost_edge_first[ch], lost_edge_last[ch]);
+      if (trace)
+        $display("%0.3f ns: channel %s trigger-lost flag %s at channel cycle %0d", $realtime, chan_name(ch),
+                 known ? (flag ? "set" : "cleared") : "unknown", c);
+    end
+    lost_flag[ch] = flag;
+    lost_known[ch] = known;
+  endtask
+
   task automatic record_latency(int cycles);
     latency_count++;
     if (cycles < latency_min)
@@ -863,6 +965,19 @@
       trigger_burst[ch] = driver_next[ch];
       tdc_valid[ch] = 1'b1;
       tdc_code[ch] = burst_code(driver_next[ch]);
+    end else if (pulse_on[ch] && cyc[ch] + 1 >= pulse_edge[ch] && (arm === 1'b0 || !pulse_lost_only[ch])) begin
+      // A pulse that meets tdc_arm high is a trigger of the next burst
+      pulse_on[ch] = 1'b0;
+      pulse_pending[ch] = 1'b1;
+      tdc_valid[ch] = 1'b1;
+      tdc_code[ch] = burst_code(driver_next[ch]);
+      if (arm === 1'b1) begin
+        trigger_driven[ch] = 1'b1;
+        trigger_burst[ch] = driver_next[ch];
+      end
+    end else if (valid_hold[ch] && arm === 1'b0) begin
+      tdc_code[ch] = 9'(random32());
+      tdc_valid[ch] = 1'b1;
     end else begin
       tdc_code[ch] = 9'(random32());
       tdc_valid[ch] = driver_noise[ch] && arm === 1'b0 && random32() % 3 == 0;
@@ -879,14 +994,32 @@
   end
 
   // Times of the last four clk_fab edges, latest first
-  realtime fab_edge_at [4] = '{0.0, 0.0, 0.0, 0.0};
+  realtime     fab_edge_at [4] = '{0.0, 0.0, 0.0, 0.0};
+  int unsigned fab_edge_count = 0;
 
   always @(posedge clk_fab) begin
     for (int i = 3; i > 0; i--)
       fab_edge_at[i] = fab_edge_at[i - 1];
     fab_edge_at[0] = $realtime;
+    fab_edge_count++;
   end
 
+  // Numbers, as fab_cycle counts them, of the first clk_fab edge after time
+  // `at` in the last few ns. An edge at that very time may come first or
+  // second, so both are given.
+  task automatic fab_edges_after(real at, output int unsigned first, output int unsigned last);
+    if (fab_edge_at[0] > at + 0.001) begin
+      first = fab_edge_count;
+      last = fab_edge_count;
+    end else if (fab_edge_at[0] > at - 0.001) begin
+      first = fab_edge_count;
+      last = fab_edge_count + 1;
+    end else begin
+      first = fab_edge_count + 1;
+      last = fab_edge_count + 1;
+    end
+  endtask
+
   // In test mode por_n resets the fabric directly, without the synchronizer
   function automatic bit fabric_in_reset();
     return !por_n || (!test_mode && fab_edges_since_por <= FABRIC_RESET_EDGES);
diff -ru a/tb/wre_tb_bus.svh b/tb/wre_tb_bus.svh
--- a/tb/wre_tb_bus.svh
+++ b/tb/wre_tb_bus.svh
@@ -476,6 +476,11 @@
       expected_read(id, value, mask);
       if ((rdata & mask) !== (value & mask))
         fail($sformatf("%s: hrdata %h, expected %h (mask %h)", what, rdata, value, mask));
+      if (target.target == T_GLOBAL && target.index == int'(A_STATUS))
+        for (int ch = 0; ch < 2; ch++)
+          if (rdata[8 * ch] === 1'b0 && rdata[8 * ch + 4] !== 1'b0)
+            fail($sformatf("%s: STATUS %h, %s_TRIG_LOST high while %s_READY is low", what, rdata,
+                           ch == 0 ? "A" : "B", ch == 0 ? "A" : "B"));
     end else if (rdata !== '0)
       fail($sformatf("%s: hrdata %h in a completing cycle that is not an OKAY read", what, rdata));
 
@@ -593,6 +598,11 @@
     endcase
   endtask
 
+  // Time for a channel level to cross its synchronizer into a STATUS read
+  function automatic real status_settle_time(int ch);
+    return 4.0 * fab_period + 4.0 * chan_period[ch];
+  endfunction
+
   // STATUS bits are checked only where their source has been stable long
   // enough to cross the synchronizers.
   task automatic expected_status(int id, output logic [31:0] value, output logic [31:0] mask);
@@ -600,12 +610,15 @@
     int unsigned at_edge;
     real         settle_time;
     int          available;
+    bit          clamp_sure;
+    bit          ready_sure;
+    bit          lost_sure;
     k = id % TXN;
     at_edge = tx_accept[k];
     value = '0;
     mask = '1;
     for (int ch = 0; ch < 2; ch++) begin
-      settle_time = 4.0 * fab_period + 4.0 * chan_period[ch];
+      settle_time = status_settle_time(ch);
       available = avail_at(ch, at_edge);
       if (available != avail_at(ch, at_edge + 32'(data_waits) + 1) || available == AV_UNSURE
           || avail_at(ch, at_edge - 1) != available)
@@ -627,6 +640,14 @@
           mask[8 * ch + 3] = 1'b0;
         value[8 * ch + 3] = playing[ch];
       end
+
+      // TRIG_LOST reads 0 while the sequencer is not ready, else the flag
+      clamp_sure = mask[8 * ch] && available == AV_NOT_READY;
+      ready_sure = mask[8 * ch] && available == AV_READY;
+      lost_sure = lost_known[ch] && $realtime - lost_changed[ch] >= settle_time;
+      value[8 * ch + 4] = ready_sure && lost_flag[ch];
+      if (!clamp_sure && !(lost_sure && (ready_sure || !lost_flag[ch])))
+        mask[8 * ch + 4] = 1'b0;
     end
   endtask
 
diff -ru a/tb/wre_tb_runs.svh b/tb/wre_tb_runs.svh
--- a/tb/wre_tb_runs.svh
+++ b/tb/wre_tb_runs.svh
@@ -179,7 +179,7 @@
   // ==========================================================================
 
   // With enter_test set, scan_mode rises while por_n is low
-  task automatic pulse_por(real low_ns, bit enter_test = 1'b0);
+  task automatic pulse_por(real low_ns, bit enter_test = 1'b0, logic [15:0] probe = A_ID);
     real delay;
     async_delay(delay);
     #(2.0 + delay);
@@ -207,7 +207,7 @@
 
     // Reads on every edge across the end of the fabric reset
     for (int i = 0; i < 4; i++)
-      por_reads[i] = ahb_push(A_ID, 1'b0, '0);
+      por_reads[i] = ahb_push(probe, 1'b0, '0);
 
     // With clock_good high and no stop request the channels restart by
     // themselves after the settle count
@@ -432,6 +432,10 @@
     wait_chan(ch, 2);
     end_stats(ch);
     segments_played[ch]++;
+
+    // Triggers while disarmed leave the trigger-lost flag set
+    if (flags & F_NOISE)
+      read_status();
   endtask
 
   // ==========================================================================
@@ -509,8 +513,10 @@
   // The restart condition became true just after fabric step `from`
   // (`latest` where a short clock_good glitch may or may not restart the
   // count). stop_ack must not fall before the settle count and the reset
-  // release have run.
-  task automatic expect_release(int ch, int unsigned from, int settle, bit first_access, int unsigned latest = 0);
+  // release have run. The first access reads LENGTH, or STATUS with
+  // status_first.
+  task automatic expect_release(int ch, int unsigned from, int settle, bit first_access, int unsigned latest = 0,
+                                bit status_first = 1'b0);
     int unsigned earliest;
     int          id;
     if (latest < from)
@@ -527,7 +533,9 @@
     ack_fell[ch] = 1'b0;
     if (first_access) begin
       hold_gate[ch] = 1'b1;
-      id = ahb_push(register_address(ch, R_LENGTH), 1'b0, '0, RESP_OKAY, 3'b010, K_NORMAL, ch + 1);
+      id = ahb_push(status_first ? A_STATUS : register_address(ch, R_LENGTH), 1'b0, '0, RESP_OKAY, 3'b010,
+                    K_NORMAL, ch + 1);
+      release_read[ch] = id;
     end
     while (!ack_fell[ch] && !failed) begin
       fab_tick();
@@ -892,6 +900,66 @@
   // Run: stop_restart
   // ==========================================================================
 
+  // A stop waits only for an access to its own channel. A bridge read of
+  // the other channel is taken just before the sequencer leaves the ready
+  // state, and the armed channel must quiesce as on an idle bus, which shows
+  // as the fall of tdc_arm. The limit counts the two clk_fab flops of the
+  // stop_req synchronizer, the edges that leave the ready state and raise
+  // quiesce_req, two channel flops and the channel edge that clears
+  // tdc_arm, plus one edge of each clock for the phase.
+  task automatic stop_beside_access(int ch);
+    int          other;
+    int          id;
+    int unsigned from;
+    real         requested;
+    real         deadline;
+    real         edge_at;
+
+    other = 1 - ch;
+    ahb_drain();
+    traffic_hold = 1'b1;
+    command(ch, CTRL_ARM);
+    wait_armed(ch);
+    wait_chan(ch, 2);
+    if (arm_seen[ch] !== 1'b1)
+      fail($sformatf("bench: channel %s not armed before its stop", chan_name(ch)));
+
+    id = -1;
+    fork
+      stop_channel(ch);
+      begin
+        wait (stop_req[ch] === 1'b1);
+        requested = $realtime;
+        from = fab_cycle;
+        deadline = requested + 5.0 * fab_period + 4.0 * chan_period[ch];
+        id = ahb_push(cal_address(other, known_cal(other, 0)), 1'b0, '0);
+        forever begin
+          chan_edges(ch, 1);
+          edge_at = $realtime;
+          #(CHANNEL_STEP + 0.5);
+          if (arm_seen[ch] !== 1'b1) begin
+            $display("stop of channel %s beside a read of channel %s: tdc_%s_arm fell %0.1f ns after stop_req, limit %0.1f ns",
+                     chan_name(ch), chan_name(other), chan_name(ch), edge_at - requested, deadline - requested);
+            break;
+          end
+          if (failed)
+            break;
+          if (edge_at > deadline) begin
+            fail($sformatf("tdc_%s_arm still high %0.1f ns after stop_req (limit %0.1f ns), with a read of channel %s in flight",
+                           chan_name(ch), edge_at - requested, deadline - requested, chan_name(other)));
+            break;
+          end
+        end
+      end
+    join
+    ahb_wait(id);
+    if (!tx_accepted[id % TXN] || tx_accept[id % TXN] > from + 3
+        || tx_accept[id % TXN] + 32'(tx_waits[id % TXN]) < from + 4)
+      fail($sformatf("bench: the read of channel %s was not in flight when channel %s left the ready state",
+                     chan_name(other), chan_name(ch)));
+    traffic_hold = 1'b0;
+  endtask
+
   task automatic run_stop_restart();
     int          segments_a [$];
     int          segment_b;
@@ -921,6 +989,11 @@
       play_segment(segment_b);
     join_none
 
+    // A stop beside a bridge read of channel B, at the first rate
+    wait_started(1, 2);
+    stop_beside_access(0);
+    restart(0, R_PLAIN, chan_period[0], 1'b1);
+
     for (int i = 0; i < 20 && !failed; i++) begin
       write_settle(0, random_range(4, 40));
       configure(segments_a[i]);
@@ -1023,6 +1096,31 @@
     check_registers(1);
   endtask
 
+  // Every channel register holds its own field, so AUTO_REARM keeps its
+  // value through writes of START, LENGTH and IDLE whose bit 4 is the
+  // opposite. The last writes restore the reset values.
+  task automatic auto_rearm_kept(int ch);
+    int          id;
+    logic [7:0]  others [3];
+    logic [31:0] control;
+    logic [31:0] data;
+    others = '{R_START, R_LENGTH, R_IDLE};
+    for (int value = 1; value >= 0; value--) begin
+      control = value == 1 ? 32'hFFFF_FFFC : 32'hFFFF_FFEC;
+      data = value == 1 ? 32'hFFFF_FFEF : 32'h0000_0010;
+      id = ahb_push(register_address(ch, R_CTRL), 1'b1, control);
+      foreach (others[r]) begin
+        id = ahb_push(register_address(ch, others[r]), 1'b1, data);
+        id = ahb_push(register_address(ch, R_CTRL), 1'b0, '0);
+      end
+    end
+    id = ahb_push(register_address(ch, R_START), 1'b1, 32'h0);
+    id = ahb_push(register_address(ch, R_LENGTH), 1'b1, 32'h2);
+    id = ahb_push(register_address(ch, R_IDLE), 1'b1, 32'h0);
+    ahb_drain();
+    check_registers(ch);
+  endtask
+
   task automatic run_probes();
     int          id;
     logic [63:0] row;
@@ -1118,6 +1216,8 @@
     id = ahb_push(register_address(0, R_START), 1'b1, 32'h0000_0555, RESP_AUTO, 3'b010, K_NOREADY);
     ahb_drain();
     check_all_registers();
+    auto_rearm_kept(0);
+    auto_rearm_kept(1);
     write_settle(0, 12);
     write_settle(1, 14);
 
@@ -1389,6 +1489,627 @@
     join
   endtask
 
+  // ==========================================================================
+  // Run: trig_lost
+  // ==========================================================================
+
+  // STATUS reads kept queued while status_watch is set
+  bit status_watch;
+
+  initial begin : status_watcher
+    int id;
+    forever begin
+      wait (status_watch);
+      while (status_watch && !failed) begin
+        if (tx_tail - tx_head < 2)
+          id = ahb_push(A_STATUS, 1'b0, '0);
+        fab_tick();
+      end
+    end
+  end
+
+  // A plain or AUTO_REARM segment of a channel, the shortest or the longest
+  function automatic int pick_segment(int ch, bit auto_rearm, bit longest, int skip = -1);
+    int best;
+    best = -1;
+    for (int s = 0; s < segment_count(); s++) begin
+      if (seg_channel(s) != ch || s == skip)
+        continue;
+      if (((seg_flags(s) & F_AUTO_REARM) != 0) != auto_rearm)
+        continue;
+      if ((seg_flags(s) & (F_NOISE | F_LOOP | F_DISARM_MID | F_ARM_MID)) != 0)
+        continue;
+      if (best < 0 || (longest ? seg_length(s) > seg_length(best) : seg_length(s) < seg_length(best)))
+        best = s;
+    end
+    return best;
+  endfunction
+
+  task automatic verdict(string label, string what, bit ok);
+    $display("case %s: %s: %s", label, what, ok ? "PASS" : "FAIL");
+    if (!ok)
+      fail($sformatf("case %s: %s", label, what));
+  endtask
+
+  // Settled STATUS read, checked against the case's expectation of each
+  // TRIG_LOST bit (-1 for either) and against the bench's flag model. The
+  // flags cross into clk_fab, so the read waits until the last change has
+  // passed the synchronizer.
+  task automatic expect_lost(string label, string what, int want_a, int want_b);
+    logic [31:0] status;
+    int          want [2];
+    bit          ok;
+    want = '{want_a, want_b};
+    for (int ch = 0; ch < 2; ch++)
+      while ($realtime - lost_changed[ch] < status_settle_time(ch) && !failed)
+        fab_tick();
+    ahb_read(A_STATUS, status);
+    ok = 1'b1;
+    for (int ch = 0; ch < 2; ch++)
+      if (want[ch] >= 0 && (status[8 * ch] !== 1'b1 || status[8 * ch + 4] !== 1'(want[ch])))
+        ok = 1'b0;
+    verdict(label, $sformatf("%s: STATUS %h, A_TRIG_LOST %b (expected %s), B_TRIG_LOST %b (expected %s)", what,
+                             status, status[4], want_a < 0 ? "either" : $sformatf("%0d", want_a), status[12],
+                             want_b < 0 ? "either" : $sformatf("%0d", want_b)), ok);
+    for (int ch = 0; ch < 2; ch++)
+      if (want[ch] >= 0 && (!lost_known[ch] || lost_flag[ch] != 1'(want[ch])))
+        fail($sformatf("bench: case %s expects flag %0d on channel %s, the model holds %b (known %b)", label,
+                       want[ch], chan_name(ch), lost_flag[ch], lost_known[ch]));
+  endtask
+
+  // ==========================================================================
+  // Trigger pulses
+  // ==========================================================================
+
+  // tdc_valid for one edge at or after channel edge `at_edge`. With
+  // lost_only the pulse waits for an edge that samples tdc_arm low, else it
+  // is a trigger of the driver's next burst if tdc_arm is high.
+  task automatic pulse_start(int ch, int unsigned at_edge, bit lost_only);
+    pulse_edge[ch] = at_edge;
+    pulse_lost_only[ch] = lost_only;
+    pulse_sampled[ch] = 1'b0;
+    pulse_on[ch] = 1'b1;
+  endtask
+
+  task automatic pulse_wait(int ch);
+    int spent;
+    spent = 0;
+    while (!pulse_sampled[ch] && !failed) begin
+      fab_tick();
+      spent++;
+      if (spent > 20000) begin
+        fail($sformatf("bench: trigger pulse on channel %s never driven", chan_name(ch)));
+        return;
+      end
+    end
+  endtask
+
+  task automatic lost_trigger(int ch);
+    pulse_start(ch, cyc[ch] + 2, 1'b1);
+    pulse_wait(ch);
+    if (!pulse_was_lost[ch])
+      fail($sformatf("bench: pulse on channel %s met tdc_arm high", chan_name(ch)));
+  endtask
+
+  // One trigger of segment s, taken at the next armed edge
+  task automatic fire_one(int ch, int s);
+    int started;
+    started = bursts_started[ch];
+    start_driver(s, 1);
+    driver_noise[ch] = 1'b0;
+    wait_started(ch, started + 1);
+    driver_on[ch] = 1'b0;
+  endtask
+
+  // Arms the idle channel with a trigger `offset` channel edges after the
+  // CTRL write is taken. `where` is the pulse edge less the edge at which
+  // tdc_arm rose, `delay` that edge less the one at which the write was seen.
+  task automatic arm_with_pulse(int ch, int s, int offset, output int where, output int delay);
+    int          id;
+    int          rises;
+    int          spent;
+    int unsigned base;
+    start_driver(s, 1);
+    driver_on[ch] = 1'b0;
+    driver_noise[ch] = 1'b0;
+    rises = arm_rises[ch];
+    id = ahb_push(register_address(ch, R_CTRL), 1'b1, CTRL_ARM | (reg_auto[ch] ? CTRL_AUTO : 32'h0));
+    while (!tx_accepted[id % TXN] && !failed)
+      fab_tick();
+    base = cyc[ch];
+    pulse_start(ch, base + 32'(offset), 1'b0);
+    ahb_wait(id);
+    pulse_wait(ch);
+    spent = 0;
+    while (arm_rises[ch] == rises && !failed) begin
+      fab_tick();
+      spent++;
+      if (spent > 200) begin
+        fail($sformatf("tdc_%s_arm did not rise after an ARM of the idle channel", chan_name(ch)));
+        return;
+      end
+    end
+    where = int'(pulse_at[ch]) - int'(arm_rise_edge[ch]);
+    delay = int'(arm_rise_edge[ch]) - int'(base);
+  endtask
+
+  // ==========================================================================
+  // Cases
+  // ==========================================================================
+
+  task automatic case_idle(int ch, int s_other);
+    int other;
+    int done;
+    other = 1 - ch;
+    expect_lost("a", "both channels after power-on, never armed", 0, 0);
+    lost_trigger(ch);
+    verdict("a", $sformatf("trigger on idle channel %s at edge %0d sampled tdc_arm low", chan_name(ch), pulse_at[ch]),
+            pulse_was_lost[ch]);
+    expect_lost("a", $sformatf("trigger lost on idle channel %s", chan_name(ch)), ch == 0 ? 1 : 0, ch == 1 ? 1 : 0);
+    expect_lost("k", $sformatf("lost trigger on channel %s only", chan_name(ch)), ch == 0 ? 1 : 0, ch == 1 ? 1 : 0);
+
+    configure(s_other);
+    command(other, CTRL_ARM);
+    wait_armed(other);
+    done = bursts_done[other];
+    fire_one(other, s_other);
+    wait_bursts_done(other);
+    verdict("a", $sformatf("trigger accepted by armed channel %s at edge %0d played its burst", chan_name(other),
+                           trigger_edge[other]),
+            bursts_done[other] == done + 1);
+    expect_lost("a", $sformatf("after the accepted trigger on channel %s", chan_name(other)), ch == 0 ? 1 : 0,
+                ch == 1 ? 1 : 0);
+  endtask
+
+  // The edge at which an ARM acts depends on the crossing, so trials move a
+  // single trigger around it until one falls one edge before, at and one
+  // edge after it. Trials alternate between two configurations so that each
+  // ARM loads another one.
+  task automatic case_arm_edge(int ch, int s_first, int s_second);
+    bit    seen_before;
+    bit    seen_at;
+    bit    seen_after;
+    bit    at_done;
+    int    offset;
+    int    where;
+    int    delay;
+    int    s;
+    int    other_s;
+    int    want;
+    int    done;
+    string label;
+    string place;
+    seen_before = 1'b0;
+    seen_at = 1'b0;
+    seen_after = 1'b0;
+    at_done = 1'b0;
+    offset = 6;
+    for (int trial = 0; trial < 40 && !(seen_before && seen_at && seen_after) && !failed; trial++) begin
+      s = trial % 2 == 0 ? s_first : s_second;
+      other_s = trial % 2 == 0 ? s_second : s_first;
+      configure(s);
+      arm_with_pulse(ch, s, offset, where, delay);
+      if (where < 0) begin
+        want = 0;
+        label = "e";
+        place = $sformatf("%0d edges before the ARM edge, then cleared by the ARM", -where);
+        if (where == -1)
+          seen_before = 1'b1;
+      end else if (where == 0) begin
+        want = 1;
+        label = "b";
+        place = "at the ARM edge, set wins over the clear";
+        seen_at = 1'b1;
+      end else begin
+        want = 0;
+        label = "a";
+        place = $sformatf("%0d edges after the ARM edge, accepted", where);
+        if (where == 1)
+          seen_after = 1'b1;
+      end
+      verdict(label, $sformatf("ARM trial %0d, channel %s rose at edge %0d, trigger at edge %0d %s", trial,
+                               chan_name(ch), arm_rise_edge[ch], pulse_at[ch], place),
+              pulse_was_lost[ch] == (where <= 0));
+      expect_lost(label, $sformatf("ARM trial %0d", trial), ch == 0 ? want : -1, ch == 1 ? want : -1);
+
+      if (where == 0 && !at_done) begin
+        // ARM while armed, with another configuration in the fabric
+        at_done = 1'b1;
+        verdict("b", $sformatf("the ARM with the lost trigger armed channel %s", chan_name(ch)),
+                arm_seen[ch] === 1'b1);
+        configure(other_s);
+        command(ch, CTRL_ARM);
+        verdict("d", $sformatf("ARM while channel %s armed left tdc_arm high", chan_name(ch)), arm_seen[ch] === 1'b1);
+        expect_lost("d", "after the ARM while armed", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+      end
+      done = bursts_done[ch];
+      if (arm_expect[ch])
+        fire_one(ch, s);
+      wait_bursts_done(ch);
+      wait_chan(ch, 3);
+      if (where == 0)
+        verdict("b", $sformatf("burst after the ARM of trial %0d played with the START, LENGTH and IDLE of segment %0d",
+                               trial, s),
+                bursts_done[ch] == done + 1 && shadow_start[ch] == seg_start(s) && shadow_idle[ch] == seg_idle(s));
+
+      if (!seen_at)
+        offset = delay;
+      else if (!seen_before)
+        offset = delay - 1;
+      else
+        offset = delay + 1;
+      offset = offset < 2 ? 2 : offset;
+      offset = offset > 20 ? 20 : offset;
+    end
+    if (!(seen_before && seen_at && seen_after))
+      fail($sformatf("bench: no trigger fell before, at and after the ARM edge of channel %s in 40 trials",
+                     chan_name(ch)));
+  endtask
+
+  // Lost trigger in a long burst without AUTO_REARM, then ARM while playing
+  // with another configuration in the fabric
+  task automatic case_burst_plain(int ch, int s_long, int s_other);
+    int r;
+    configure(s_long);
+    command(ch, CTRL_ARM);
+    wait_armed(ch);
+    expect_lost("e", "accepted ARM", ch == 0 ? 0 : -1, ch == 1 ? 0 : -1);
+    fire_one(ch, s_long);
+
+    // The run sees the trigger up to 2.5 channel edges late, so the pulse
+    // aims at least four edges after it
+    r = random_range(4, 12);
+    pulse_start(ch, trigger_edge[ch] + 32'(r), 1'b0);
+    pulse_wait(ch);
+    verdict("c", $sformatf("AUTO_REARM off, trigger %0d edges into the burst that started at edge %0d lost", r,
+                           trigger_edge[ch]),
+            pulse_was_lost[ch] && pulse_at[ch] == trigger_edge[ch] + 32'(r));
+    expect_lost("c", "trigger lost in a burst, AUTO_REARM off", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+
+    configure(s_other);
+    command(ch, CTRL_ARM);
+    verdict("d", $sformatf("ARM while channel %s played was answered before the burst ended", chan_name(ch)),
+            queue_count[ch] > 0);
+    expect_lost("d", "after the ARM while playing", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+    wait_bursts_done(ch);
+    wait_chan(ch, 20);
+    expect_lost("d", "burst ended, the ARM while playing armed nothing and kept the idle level",
+                ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+  endtask
+
+  // The idle channel holds the configuration of s_other in the fabric
+  task automatic case_clear_disarm(int ch);
+    int rises;
+    rises = arm_rises[ch];
+    command(ch, CTRL_ARM);
+    wait_armed(ch);
+    verdict("e", $sformatf("ARM of idle channel %s raised tdc_arm at edge %0d with tdc_valid low", chan_name(ch),
+                           arm_rise_edge[ch]),
+            arm_rises[ch] == rises + 1);
+    expect_lost("e", "a later accepted ARM cleared the flag", ch == 0 ? 0 : -1, ch == 1 ? 0 : -1);
+
+    command(ch, CTRL_DISARM);
+    wait_chan(ch, 4);
+    expect_lost("f", "DISARM of an armed channel, no trigger", ch == 0 ? 0 : -1, ch == 1 ? 0 : -1);
+    lost_trigger(ch);
+    verdict("f", $sformatf("trigger after DISARM at edge %0d sampled tdc_arm low", pulse_at[ch]), pulse_was_lost[ch]);
+    expect_lost("f", "trigger after DISARM set the flag", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+    command(ch, CTRL_DISARM);
+    wait_chan(ch, 4);
+    expect_lost("f", "DISARM of the idle channel left the flag set", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+    command(ch, CTRL_ARM | CTRL_DISARM);
+    wait_chan(ch, 4);
+    expect_lost("f", "ARM and DISARM in one write armed nothing and left the flag set", ch == 0 ? 1 : -1,
+                ch == 1 ? 1 : -1);
+  endtask
+
+  // tdc_arm rises again at edge E0 + N - 1, so E0 + N - 1 is the last edge
+  // that loses a trigger and E0 + N the first that takes one
+  task automatic case_burst_auto(int ch, int s);
+    int          n;
+    int unsigned start;
+    n = int'(length_stored(seg_length(s)));
+    configure(s);
+    command(ch, CTRL_ARM);
+    wait_armed(ch);
+    expect_lost("e", "accepted ARM with AUTO_REARM", ch == 0 ? 0 : -1, ch == 1 ? 0 : -1);
+    fire_one(ch, s);
+    start = trigger_edge[ch];
+    pulse_start(ch, start + 32'(n - 1), 1'b0);
+    pulse_wait(ch);
+    verdict("c", $sformatf("AUTO_REARM on, trigger at edge E0+N-1 (%0d, N %0d), the last before the re-arm, lost",
+                           start + 32'(n - 1), n),
+            pulse_was_lost[ch] && pulse_at[ch] == start + 32'(n - 1));
+    wait_armed(ch);
+    expect_lost("c", "re-arm at the edge of the lost trigger, the flag stays set", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+    command(ch, CTRL_DISARM);
+    wait_bursts_done(ch);
+    wait_chan(ch, 4);
+    expect_lost("f", "DISARM of the re-armed channel left the flag set", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+
+    command(ch, CTRL_ARM);
+    wait_armed(ch);
+    expect_lost("e", "accepted ARM with AUTO_REARM", ch == 0 ? 0 : -1, ch == 1 ? 0 : -1);
+    fire_one(ch, s);
+    start = trigger_edge[ch];
+    pulse_start(ch, start + 32'(n), 1'b0);
+    pulse_wait(ch);
+    verdict("c", $sformatf("AUTO_REARM on, trigger at edge E0+N (%0d), the first after the re-arm, accepted",
+                           start + 32'(n)),
+            !pulse_was_lost[ch] && pulse_at[ch] == start + 32'(n));
+    expect_lost("c", "accepted trigger at the re-armed edge", ch == 0 ? 0 : -1, ch == 1 ? 0 : -1);
+    start = trigger_edge[ch];
+    lost_trigger(ch);
+    verdict("c", $sformatf("AUTO_REARM on, trigger at edge E0+%0d of the next burst lost", pulse_at[ch] - start),
+            pulse_at[ch] > start && pulse_at[ch] < start + 32'(n));
+    expect_lost("c", "trigger lost in a burst, AUTO_REARM on", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+    wait_armed(ch);
+    expect_lost("c", "the automatic re-arm after the lost trigger left the flag set", ch == 0 ? 1 : -1,
+                ch == 1 ? 1 : -1);
+    command(ch, CTRL_DISARM);
+    wait_bursts_done(ch);
+    wait_chan(ch, 4);
+  endtask
+
+  // Channel `ch` enters with its flag set and the other channel's clear
+  task automatic case_independence(int ch);
+    int other;
+    other = 1 - ch;
+    command(ch, CTRL_ARM);
+    wait_armed(ch);
+    command(ch, CTRL_DISARM);
+    wait_chan(ch, 4);
+    expect_lost("k", $sformatf("both clear after an ARM of channel %s", chan_name(ch)), 0, 0);
+    lost_trigger(other);
+    expect_lost("k", $sformatf("lost trigger on channel %s only", chan_name(other)), ch == 0 ? 0 : 1,
+                ch == 1 ? 0 : 1);
+    lost_trigger(ch);
+    expect_lost("k", "lost triggers on both channels", 1, 1);
+    command(other, CTRL_ARM);
+    wait_armed(other);
+    command(other, CTRL_DISARM);
+    wait_chan(other, 4);
+    expect_lost("k", $sformatf("ARM of channel %s clears its own flag only", chan_name(other)), ch == 0 ? 1 : 0,
+                ch == 1 ? 1 : 0);
+  endtask
+
+  // STATUS reads first to last - 1 around one change of a channel's flag.
+  // The flag passes two clk_fab flops, which take it at edges m and m + 1
+  // after the channel edge, and a read may load its data at any edge from
+  // the one that takes it to its last wait state. A read that loads no later
+  // than m + 1 shows the old value, one taken from m + 2 on the new, and one
+  // between them either, with no return to the old value.
+  task automatic check_crossing(int ch, int first, int last, bit old_value, output int across);
+    int          k;
+    int          old_reads;
+    int          new_reads;
+    bit          value;
+    bit          turned;
+    bit          ok;
+    string       shown;
+    decode_t     target;
+    old_reads = 0;
+    across = 0;
+    new_reads = 0;
+    turned = 1'b0;
+    ok = 1'b1;
+    shown = "";
+    for (int id = first; id < last; id++) begin
+      k = id % TXN;
+      target = decode(tx_addr[k], tx_size[k]);
+      if (tx_write[k] || target.target != T_GLOBAL || target.index != int'(A_STATUS))
+        continue;
+      value = tx_rdata[k][8 * ch + 4];
+      if (tx_accept[k] + 32'(tx_waits[k]) <= lost_edge_first[ch] + 1) begin
+        old_reads++;
+        ok &= value == old_value;
+        shown = {shown, value ? " 1" : " 0"};
+      end else if (tx_accept[k] >= lost_edge_last[ch] + 2) begin
+        new_reads++;
+        ok &= value != old_value;
+        shown = {shown, value ? " 1" : " 0"};
+      end else begin
+        across++;
+        shown = {shown, value ? " (1)" : " (0)"};
+      end
+      if (value != old_value)
+        turned = 1'b1;
+      else if (turned)
+        ok = 1'b0;
+    end
+    verdict("i", $sformatf("%s_TRIG_LOST %0d to %0d, edge m %0d: reads%s, %0d old, %0d either (in brackets), %0d new",
+                           ch == 0 ? "A" : "B", old_value, !old_value, lost_edge_first[ch], shown, old_reads, across,
+                           new_reads),
+            ok && new_reads > 0);
+  endtask
+
+  // The flag rises at a lost trigger among back-to-back STATUS reads, and
+  // falls at an ARM that the reads follow. Rises are repeated until a read
+  // lands in the clk_fab cycle in which the synchronized flag changes.
+  task automatic case_crossing(int ch);
+    int first;
+    int id;
+    int across;
+    int hits;
+    hits = 0;
+    if (!lost_flag[ch])
+      lost_trigger(ch);
+    for (int trial = 0; trial < 8 && (hits == 0 || trial < 2) && !failed; trial++) begin
+      traffic_hold = 1'b1;
+      first = tx_tail;
+      id = ahb_push(register_address(ch, R_CTRL), 1'b1, CTRL_ARM | (reg_auto[ch] ? CTRL_AUTO : 32'h0));
+      for (int i = 0; i < 10; i++)
+        id = ahb_push(A_STATUS, 1'b0, '0);
+      ahb_drain();
+      check_crossing(ch, first, tx_tail, 1'b1, across);
+      command(ch, CTRL_DISARM);
+      wait_chan(ch, 4);
+
+      first = tx_tail;
+      for (int i = 0; i < 12; i++)
+        id = ahb_push(A_STATUS, 1'b0, '0);
+      fab_tick(2 + (trial + seed) % 3);
+      pulse_start(ch, cyc[ch] + 32'(1 + trial % 3), 1'b1);
+      pulse_wait(ch);
+      ahb_drain();
+      traffic_hold = 1'b0;
+      check_crossing(ch, first, tx_tail, 1'b0, across);
+      hits += across;
+    end
+    verdict("i", $sformatf("a STATUS read in the clk_fab cycle of a rise of %s_TRIG_LOST, %0d such reads",
+                           ch == 0 ? "A" : "B", hits), hits > 0);
+    expect_lost("i", "settled value after the reads", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+  endtask
+
+  // Restart after a stop, with tdc_valid high on edges at which the
+  // sequencer surely still holds the channel in reset, and a STATUS read in
+  // the first clk_fab cycle after stop_ack falls
+  task automatic restart_held(int ch);
+    int unsigned from;
+    int          settle;
+    settle = int'(settle_reg[ch]);
+    traffic_hold = 1'b1;
+    clock_stop(ch);
+    set_stop_req(ch, 1'b0);
+    fab_tick();
+    set_clock_good(ch, 1'b0);
+    fab_tick(3);
+    reset_sure[ch] = 1'b1;
+    reset_valid_edges[ch] = 0;
+    valid_hold[ch] = 1'b1;
+    clock_start(ch, chan_period[ch]);
+    fab_tick(2);
+    valid_hold[ch] = 1'b0;
+    wait_chan(ch, 2);
+    reset_sure[ch] = 1'b0;
+    fab_tick(2);
+    set_clock_good(ch, 1'b1);
+    from = fab_cycle;
+    expect_release(ch, from, settle, 1'b1, 0, 1'b1);
+  endtask
+
+  task automatic case_stop(int ch, int s_long);
+    int          first;
+    int          k;
+    int          not_ready;
+    int          stopping;
+    int          r;
+    logic [31:0] status;
+    configure(s_long);
+    command(ch, CTRL_ARM);
+    wait_armed(ch);
+    fire_one(ch, s_long);
+    r = random_range(4, 12);
+    pulse_start(ch, trigger_edge[ch] + 32'(r), 1'b0);
+    pulse_wait(ch);
+    expect_lost("g", $sformatf("trigger lost %0d edges into the burst of channel %s", r, chan_name(ch)),
+                ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+
+    // STATUS reads from before the stop request until the channel is stopped
+    verdict("g", $sformatf("stop request while channel %s plays, output %0d", chan_name(ch), output_index[ch]),
+            queue_count[ch] > 0);
+    first = tx_tail;
+    status_watch = 1'b1;
+    stop_channel(ch);
+    fab_tick(8);
+    status_watch = 1'b0;
+    ahb_drain();
+    not_ready = 0;
+    stopping = 0;
+    for (int i = first; i < tx_tail; i++) begin
+      k = i % TXN;
+      if (tx_addr[k] != A_STATUS || tx_write[k] || tx_rdata[k][8 * ch] !== 1'b0)
+        continue;
+      not_ready++;
+      if (tx_accept[k] < ack_rise_cycle[ch])
+        stopping++;
+    end
+    verdict("g", $sformatf("%0d STATUS reads with %s_READY low, %0d of them before stop_ack rose, each with %s_TRIG_LOST 0",
+                           not_ready, ch == 0 ? "A" : "B", stopping, ch == 0 ? "A" : "B"),
+            not_ready > 0 && stopping > 0);
+
+    restart_held(ch);
+    k = release_read[ch] % TXN;
+    status = tx_rdata[k];
+    verdict("g", $sformatf("%0d edges with tdc_%s_valid high while the channel was held in reset",
+                           reset_valid_edges[ch], chan_name(ch)), reset_valid_edges[ch] > 0);
+    verdict("j", $sformatf("STATUS read in the first clk_fab cycle after channel %s's reset (edge %0d): %h",
+                           chan_name(ch), tx_accept[k], status),
+            tx_accept[k] == ack_fall_cycle[ch] + 1 && status[8 * ch] === 1'b1 && status[8 * ch + 4] === 1'b0);
+    wait_chan(ch, 40);
+    expect_lost("g", "after the restart, no trigger since", ch == 0 ? 0 : -1, ch == 1 ? 0 : -1);
+    lost_trigger(ch);
+    expect_lost("g", "first lost trigger after the restart", ch == 0 ? 1 : -1, ch == 1 ? 1 : -1);
+  endtask
+
+  task automatic case_por();
+    int unsigned from;
+    int          k;
+    bit          served;
+    expect_lost("h", "both flags set before por_n", 1, 1);
+    pulse_por(45.0, 1'b0, A_STATUS);
+    from = por_rise_cycle;
+    ahb_drain();
+    served = 1'b0;
+    for (int i = por_reads[0]; i <= por_reads[3]; i++) begin
+      k = i % TXN;
+      if (tx_accepted[k] && !tx_ignored[k] && tx_accept[k] == por_rise_cycle + FABRIC_RESET_EDGES + 1) begin
+        served = 1'b1;
+        verdict("j", $sformatf("STATUS read in the first clk_fab cycle after the fabric reset (edge %0d): %h",
+                               tx_accept[k], tx_rdata[k]),
+                tx_rdata[k][4] === 1'b0 && tx_rdata[k][12] === 1'b0);
+      end
+    end
+    if (!served)
+      fail("no STATUS read taken in the first cycle after the fabric reset");
+    expect_power_on_release(0, from, SETTLE_RESET);
+    expect_power_on_release(1, from, SETTLE_RESET);
+    expect_lost("h", "both channels ready again after por_n", 0, 0);
+  endtask
+
+  // The run is a process of its own, because the simulator builds each
+  // process as one function and a single function holding every run
+  // compiles slowly
+  bit trig_lost_go;
+  bit trig_lost_done;
+
+  initial begin : trig_lost_process
+    wait (trig_lost_go);
+    run_trig_lost();
+    trig_lost_done = 1'b1;
+  end
+
+  // The seed picks the channel of the single-channel cases
+  task automatic run_trig_lost();
+    int short_seg [2][2];
+    int long_seg [2];
+    int auto_seg [2];
+    int ch;
+    power_on(1'b0);
+    load_memories();
+    for (int c = 0; c < 2; c++) begin
+      short_seg[c][0] = pick_segment(c, 1'b0, 1'b0);
+      short_seg[c][1] = pick_segment(c, 1'b0, 1'b0, short_seg[c][0]);
+      long_seg[c] = pick_segment(c, 1'b0, 1'b1);
+      auto_seg[c] = pick_segment(c, 1'b1, 1'b1);
+      if (short_seg[c][1] < 0 || long_seg[c] < 0 || auto_seg[c] < 0)
+        fail($sformatf("bench: no plain and AUTO_REARM segments for channel %s", chan_name(c)));
+    end
+    ch = seed % 2 == 1 ? 0 : 1;
+
+    case_idle(ch, short_seg[1 - ch][0]);
+    case_arm_edge(ch, short_seg[ch][0], short_seg[ch][1]);
+    case_burst_plain(ch, long_seg[ch], short_seg[ch][0]);
+    case_clear_disarm(ch);
+    case_burst_auto(ch, auto_seg[ch]);
+    case_independence(ch);
+    case_crossing(ch);
+    case_crossing(1 - ch);
+    case_stop(ch, long_seg[ch]);
+    case_stop(1 - ch, long_seg[1 - ch]);
+    case_por();
+  endtask
+
   task automatic main();
     watchdog_ns = 3.0e6;
     case (test_name)
@@ -1397,6 +2118,10 @@
       "stop_restart": run_stop_restart();
       "ahb": run_ahb();
       "resets": run_resets();
+      "trig_lost": begin
+        trig_lost_go = 1'b1;
+        wait (trig_lost_done);
+      end
       default: fail($sformatf("unknown run %s", test_name));
     endcase
   endtask
