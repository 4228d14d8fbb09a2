// ============================================================================
// wre_tb_deep.svh    Checks of the deep-memory derivative
// ============================================================================

  // ==========================================================================
  // START width
  // ==========================================================================

  task automatic deep_start_width(int ch);
    logic [31:0] data;
    ahb_write(register_address(ch, R_START), 32'hFFFF_FFFF);
    ahb_read(register_address(ch, R_START), data);
    verdict("deep_start", $sformatf("channel %s: START written with ffffffff reads %h", chan_name(ch), data),
            data === 32'h0000_0FFF);
    ahb_write(register_address(ch, R_START), 32'h5A5A_F800);
    ahb_read(register_address(ch, R_START), data);
    verdict("deep_start", $sformatf("channel %s: START written with 5a5af800 reads %h", chan_name(ch), data),
            data === 32'h0000_0800);
    ahb_write(register_address(ch, R_START), 32'h0);
  endtask

  // ==========================================================================
  // Both windows
  // ==========================================================================

  // Words 0 to 1023 of both channels through the five-tap window, which must
  // show what the new window loaded
  task automatic deep_kept_window();
    int id;
    for (int ch = 0; ch < 2; ch++)
      for (int w = 0; w < 1024 && !failed; w++) begin
        if (!wave_known[ch][w])
          fail($sformatf("bench: word %0d of channel %s not loaded before the window check", w, chan_name(ch)));
        id = ahb_push(kept_wave_address(ch, w), 1'b0, '0);
        if (tx_tail - tx_head > 64)
          ahb_drain();
      end
    ahb_drain();
  endtask

  // A word written through one window reads back through the other, in both
  // banks, and a word above 1023 does not alias onto the five-tap window.
  // Every word gets its image back at the end.
  task automatic deep_cross_windows();
    int          id;
    int          words [8];
    logic [31:0] data;
    words = '{0, 1, 510, 511, 512, 513, 1022, 1023};
    for (int ch = 0; ch < 2; ch++) begin
      foreach (words[i]) begin
        id = ahb_push(kept_wave_address(ch, words[i]), 1'b1, random32());
        id = ahb_push(wave_address(ch, words[i]), 1'b0, '0);
        id = ahb_push(wave_address(ch, words[i]), 1'b1, random32());
        id = ahb_push(kept_wave_address(ch, words[i]), 1'b0, '0);
        id = ahb_push(wave_address(ch, words[i] + 1024), 1'b1, random32());
        id = ahb_push(kept_wave_address(ch, words[i]), 1'b0, '0);
        id = ahb_push(wave_address(ch, words[i] + 1024), 1'b0, '0);
      end
      ahb_drain();
      foreach (words[i]) begin
        id = ahb_push(kept_wave_address(ch, words[i]), 1'b1, wave_src[ch][words[i]]);
        id = ahb_push(wave_address(ch, words[i] + 1024), 1'b1, wave_src[ch][words[i] + 1024]);
        id = ahb_push(wave_address(ch, words[i]), 1'b0, '0);
        id = ahb_push(wave_address(ch, words[i] + 1024), 1'b0, '0);
      end
      ahb_drain();
    end

    // Word 5 lies at 0x1014 in the five-tap window, whose bit 12 is set,
    // and must not be taken for word 1029
    for (int ch = 0; ch < 2; ch++) begin
      ahb_write(kept_wave_address(ch, 5), 32'h0BAD_C0DE ^ 32'(ch));
      ahb_read(wave_address(ch, 5), data);
      verdict("deep_window", $sformatf("channel %s: word 5 written at %h reads %h at %h", chan_name(ch),
                                       kept_wave_address(ch, 5), data, wave_address(ch, 5)),
              data === (32'h0BAD_C0DE ^ 32'(ch)));
      ahb_write(wave_address(ch, 1029), 32'h1029_0000 | 32'(ch));
      ahb_read(kept_wave_address(ch, 5), data);
      verdict("deep_window", $sformatf("channel %s: word 5 at %h after a write of word 1029 at %h reads %h",
                                       chan_name(ch), kept_wave_address(ch, 5), wave_address(ch, 1029), data),
              data === (32'h0BAD_C0DE ^ 32'(ch)));
      ahb_write(wave_address(ch, 5), wave_src[ch][5]);
      ahb_write(wave_address(ch, 1029), wave_src[ch][1029]);
    end
  endtask

  // ==========================================================================
  // Port A traffic while port B plays
  // ==========================================================================

  // Segment s plays one long burst. Meanwhile words `first` + step * k, which
  // the burst does not read, are written with new values in both banks, read
  // back through each window that reaches them, and restored. The last
  // transfer must complete before the burst ends.
  task automatic deep_access_during_burst(int s, int first, int step, int count);
    int          ch;
    int          started;
    int          w;
    int          id;
    int          accesses;
    int          bank_words [2];
    bit          playing_at_end;
    ch = seg_channel(s);
    started = bursts_started[ch];
    accesses = 0;
    bank_words = '{0, 0};
    playing_at_end = 1'b0;
    fork
      play_segment(s);
      begin
        wait_started(ch, started + 1);
        wait_output(ch, 8);
        for (int k = 0; k < count && !failed; k++) begin
          w = (first + step * k) % WAVE_WORDS;
          bank_words[w % 2]++;
          id = ahb_push(wave_address(ch, w), 1'b1, random32());
          id = ahb_push(wave_address(ch, w), 1'b0, '0);
          accesses += 2;
          if (w < 1024) begin
            id = ahb_push(kept_wave_address(ch, w), 1'b0, '0);
            accesses++;
          end
          id = ahb_push(wave_address(ch, w), 1'b1, wave_src[ch][w]);
          id = ahb_push(wave_address(ch, w), 1'b0, '0);
          accesses += 2;
          if (tx_tail - tx_head > 16)
            ahb_drain();
        end
        ahb_drain();
        playing_at_end = queue_count[ch] > 0;
        verdict("deep_burst_access", $sformatf("channel %s: %0d port A accesses to %0d words of bank 0 and %0d of bank 1, last one done at burst output %0d of %0d",
                                               chan_name(ch), accesses, bank_words[0], bank_words[1],
                                               output_index[ch], int'(length_stored(seg_length(s)))),
                playing_at_end && bank_words[0] > 0 && bank_words[1] > 0);
      end
    join
  endtask

  // ==========================================================================
  // Five-tap program
  // ==========================================================================

  // Software written for the five-tap block loads the words of its burst
  // through the five-tap window and plays from START below 2048. A burst
  // that runs past sample 2047 goes on to sample 2048 here, where the
  // five-tap block wraps to sample 0, and the expected stream holds the
  // upper samples.
  task automatic deep_five_tap_program(int s);
    int ch;
    int first;
    int last;
    int done;
    int length;
    ch = seg_channel(s);
    length = int'(length_stored(seg_length(s)));
    first = int'(seg_start(s)) / 2 - 2;
    last = (int'(seg_start(s)) + 2 * length) / 2 + 2;
    if (last < 1024 || first >= 1024)
      fail($sformatf("bench: segment %0d does not run past sample 2047", s));
    for (int w = first; w < 1024; w++)
      ahb_write(kept_wave_address(ch, w), wave_src[ch][w]);
    done = bursts_done[ch];
    play_segment(s);
    verdict("deep_five_tap", $sformatf("channel %s: START %0d LENGTH %0d loaded at %h to %h, %0d bursts played on past sample 2047 to sample %0d",
                                       chan_name(ch), seg_start(s), length, kept_wave_address(ch, first),
                                       kept_wave_address(ch, 1023), bursts_done[ch] - done,
                                       int'(seg_start(s)) + 2 * length - 1),
            bursts_done[ch] - done == seg_bursts(s));
  endtask

  // ==========================================================================
  // Memory kept across a stop
  // ==========================================================================

  // Every word of the channel that the run loaded, through the new window.
  // With +corrupt_kept=W the bench expects word W with one bit flipped, a bad
  // input on which the read-back must fail.
  task automatic deep_read_all(int ch);
    int id;
    int words;
    int corrupt;
    if ($value$plusargs("corrupt_kept=%d", corrupt) && corrupt >= 0 && corrupt < WAVE_WORDS)
      wave_image[ch][corrupt][0] = ~wave_image[ch][corrupt][0];
    words = 0;
    for (int w = 0; w < WAVE_WORDS && !failed; w++)
      if (wave_known[ch][w]) begin
        id = ahb_push(wave_address(ch, w), 1'b0, '0);
        words++;
        if (tx_tail - tx_head > 64)
          ahb_drain();
      end
    ahb_drain();
    verdict("deep_kept", $sformatf("channel %s: %0d of %0d waveform words read back after a restart", chan_name(ch),
                                   words, WAVE_WORDS), words == WAVE_WORDS);
  endtask

  // Pages of a stopped channel through the new window and the five-tap
  // window, in both banks and above word 1023
  task automatic deep_probe_stopped(int ch);
    int id;
    id = ahb_push(wave_address(ch, 1500), 1'b0, '0, RESP_ERROR);
    id = ahb_push(wave_address(ch, 1500), 1'b1, 32'hDEAD_05DC, RESP_ERROR);
    id = ahb_push(wave_address(ch, 2047), 1'b0, '0, RESP_ERROR);
    id = ahb_push(wave_address(ch, 2047), 1'b1, 32'hDEAD_07FF, RESP_ERROR);
    id = ahb_push(wave_address(ch, 0), 1'b1, 32'hDEAD_0000, RESP_ERROR);
    id = ahb_push(kept_wave_address(ch, 7), 1'b0, '0, RESP_ERROR);
    id = ahb_push(kept_wave_address(ch, 8), 1'b1, 32'hDEAD_0008, RESP_ERROR);
  endtask

  // The words that deep_probe_stopped tried to write, read after the restart
  task automatic deep_probe_words(int ch);
    int id;
    int words [4];
    words = '{0, 8, 1500, 2047};
    foreach (words[i])
      if (wave_known[ch][words[i]])
        id = ahb_push(wave_address(ch, words[i]), 1'b0, '0);
    ahb_drain();
  endtask
