// ============================================================================
// wre_play_probe.sv  Stretches in which each channel plays
// ============================================================================

// Runs the testbench unchanged beneath it and prints every stretch in which a
// channel's DAC valid is high at each of its own clock's rising edges, as
// "PLAY channel first_ns last_ns": the first and the last edge that sampled
// valid high.

module wre_play_probe;

  wre_tb bench ();

  real first_ns [2];
  real last_ns [2];
  bit  playing [2];

  initial
    playing = '{1'b0, 1'b0};

  task automatic sample(int ch, logic valid);
    if (valid === 1'b1) begin
      if (!playing[ch])
        first_ns[ch] = $realtime;
      last_ns[ch] = $realtime;
      playing[ch] = 1'b1;
    end else if (playing[ch]) begin
      playing[ch] = 1'b0;
      $display("PLAY %s %0.3f %0.3f", ch == 0 ? "A" : "B", first_ns[ch], last_ns[ch]);
    end
  endtask

  always @(posedge bench.clk_a)
    sample(0, bench.dac_a_valid);

  always @(posedge bench.clk_b)
    sample(1, bench.dac_b_valid);

endmodule
