// Demodulator testbench sequences

  // Track the pairing of the frozen-tap traffic
  bit     link_odd = 0;
  longint link_pair = 0;
  int     link_block = 0;

  function automatic real pass_ns();
    return 512.0 * 2.0 * core_period_ns();
  endfunction

  task automatic bring_up_frozen(input int profile, input real period, input real duty, input longint first_sample,
                                 input word_list stream);
    u_rx.set_free(period, duty);
    start_domains();
    step($sformatf("write the trained taps to profile %0d through TAP_DATA and load them", profile));
    write_profile(profile, u_cases.profile_trained);
    run_command(LOAD, profile, 0, "LOAD of the trained profile");
    clear_sticky();
    start_converter(stream, first_sample);
    link_odd = sample_parity(first_sample);
    link_pair = sample_pair(first_sample) + HEAD;
    step($sformatf("converter running, pairing from sample %0d", first_sample));
  endtask

  // Check consecutive frozen-tap blocks
  task automatic expect_blocks(input int first, input int count, input string what);
    for (int b = first; b < first + count; b++) begin
      bit good;
      wait_block(b, 150.0, what);
      expect_block_at(b, link_odd, link_pair, what, good);
      if (good) step($sformatf("block %0d equals expect_frozen_%s from pair %0d", b, link_odd ? "odd" : "even", link_pair));
      link_pair += BLOCK;
    end
    link_block = first + count;
  endtask

  // Walk the blocks on one pairing and count the symbols skipped
  task automatic walk_blocks(input int last, input string what, output longint skipped);
    skipped = 0;
    for (int b = link_block; b <= last; b++) begin
      bit odd;
      longint pair;
      wait_block(b, 150.0, what);
      if (block_matches(b, link_odd, link_pair)) begin
        link_pair += BLOCK;
        continue;
      end
      locate_block(b, what, odd, pair);
      if (pair < 0) return;
      if (odd != link_odd) fail($sformatf("%s: block %0d is on the %s pairing", what, b, odd ? "odd" : "even"));
      step($sformatf("%s: block %0d starts %0d symbols after the end of the block before it", what, b,
                     pair_distance(link_pair, pair)));
      skipped += pair_distance(link_pair, pair);
      link_pair = pair + BLOCK;
    end
    link_block = last + 1;
  endtask

  task automatic watch_replay(input int passes, input string what, output real peak);
    bit [31:0] status;
    realtime start;
    realtime limit;
    real power;
    real expected;
    bit seen;
    start = $realtime;
    limit = start + passes * pass_ns() + 5000.0;
    seen = 0;
    peak = 0.0;
    forever begin
      read_status(status);
      read_error_power(power);
      if (power > peak) peak = power;
      if (status[REPLAY_BUSY]) seen = 1;
      else if (seen) break;
      else if ($realtime - start > 2000.0) begin
        fail($sformatf("%s: REPLAY_BUSY never set", what));
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: replay still busy after %0.1f us", what, ($realtime - start) / 1000.0));
        return;
      end
    end
    expected = passes * pass_ns();
    step($sformatf("%s: replay of %0d passes busy for %0.2f us", what, passes, ($realtime - start) / 1000.0));
    if ($realtime - start < expected - 1000.0 || $realtime - start > expected + 1500.0)
      fail($sformatf("%s: replay of %0d passes busy for %0.2f us, expected %0.2f us", what, passes,
                     ($realtime - start) / 1000.0, expected / 1000.0));
  endtask

  task automatic expect_power_near(input real reference, input real low, input real high, input string what,
                                   output real power);
    read_error_power(power);
    step($sformatf("%s: ERROR_POWER %0d, %0.2f times the reference %0d", what, longint'(power), power / reference,
                   longint'(reference)));
    if (power < low * reference || power > high * reference)
      fail($sformatf("%s: ERROR_POWER %0d is outside %0.2f to %0.2f times %0d", what, longint'(power), low, high,
                     longint'(reference)));
  endtask

  // Replay with frozen taps and check the pairing afterwards
  task automatic replay_and_check(input int passes, input real reference, input string what);
    realtime done;
    real peak;
    real power;
    int block;
    int first;
    longint replay_pair;
    bit odd;
    longint pair;
    bit [31:0] status;
    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
    write_register(STATUS, 1 << REPLAY_LOST);
    first = u_sink.blocks();
    replay_pair = live_pair();
    run_command(REPLAY, 0, passes, $sformatf("%s: REPLAY %0d", what, passes));
    watch_replay(passes, what, peak);
    done = $realtime;
    read_status(status);
    if (status[RECORD_FULL]) fail($sformatf("%s: RECORD_FULL still set after the replay returned", what));

    // Replayed symbols write no metric, so a block that starts during the replay was filled before it
    for (int b = first; b < u_sink.blocks() && u_sink.block_time[b] < done; b++) begin
      wait_block(b, 150.0, what);
      locate_block(b, what, odd, pair);
      if (pair >= 0 && pair_distance(pair + BLOCK, replay_pair + 16) > PAIRS / 2)
        fail($sformatf("%s: block %0d from pair %0d started during the replay and ends after pair %0d, where the replay began",
                       what, b, pair, replay_pair));
    end
    #(700 * 32.0);
    expect_power_near(reference, 0.65, 1.5, $sformatf("%s: 700 symbols after the return", what), power);
    wait_block_after(done, 120.0, what, block);
    if (block < 0) return;
    locate_block(block, what, odd, pair);
    if (pair >= 0 && odd != link_odd)
      fail($sformatf("%s: pair parity lost after a replay of %0d passes", what, passes));
    if (pair >= 0) begin
      link_pair = pair + BLOCK;
      link_block = block + 1;
      step($sformatf("%s: block %0d after the return is on the %s pairing", what, block, odd ? "odd" : "even"));
    end
    read_status(status);
    if (status[FIFO_OVERFLOW]) fail($sformatf("%s: FIFO_OVERFLOW set by a replay", what));
    if (status[REPLAY_LOST]) fail($sformatf("%s: REPLAY_LOST set by a clean replay", what));
    expect_register(FIFO_OVERFLOWS, 0, what);
  endtask

  // Capture the alignment before an rx_fclk reset
  task automatic capture_alignment(input string what, output int first, output longint old_pair);
    longint skipped;
    first = u_sink.blocks();
    walk_blocks(first - 1, what, skipped);
    if (skipped != 0) fail($sformatf("%s: %0d symbols missing between blocks", what, skipped));
    old_pair = link_pair;
  endtask

  // Follow the blocks through a restart of the pairing: blocks written wholly before it, one
  // block with the jump inside, then the new pairing
  task automatic follow_restart(input int first, input longint old_pair, input bit odd, input longint new_pair,
                                input string what);
    int block;
    int length;
    bit old_odd;
    old_odd = link_odd;
    block = first;
    forever begin
      wait_block(block, 150.0, what);
      if (!u_sink.complete(block)) return;
      if (block_matches(block, old_odd, old_pair)) begin
        old_pair += BLOCK;
        block++;
        continue;
      end
      length = find_split(block, old_odd, old_pair, odd, new_pair);
      if (length < 0) begin
        bit found_odd;
        longint found_pair;
        fail($sformatf("%s: block %0d is neither the old pairing nor the new one from pair %0d", what, block, new_pair));
        wait_block(block + 1, 150.0, what);
        if (find_block(block + 1, found_odd, found_pair))
          step($sformatf("%s: block %0d is on the %s pairing from pair %0d", what, block + 1,
                         found_odd ? "odd" : "even", found_pair));
        link_odd = odd;
        return;
      end
      step($sformatf("%s: block %0d holds %0d words of the old pairing, then the %s pairing from pair %0d", what,
                     block, length, odd ? "odd" : "even", new_pair));
      link_odd = odd;
      link_pair = new_pair + BLOCK - length;
      break;
    end
    expect_blocks(block + 1, 1, what);
  endtask

  // Reset rx_fclk alone and follow the pairing through it
  task automatic rx_reset_to_phase(input bit odd, input string what);
    bit [31:0] status;
    bit [31:0] enable;
    int first;
    longint sample;
    longint old_pair;

    clear_sticky();
    read_register(IRQ_ENABLE, enable);
    capture_alignment(what, first, old_pair);

    u_rx.pulse_reset(RX_RESET_NS, odd, 0.0);
    read_status(status);
    sample = u_rx.first_paired_sample();
    if (sample_parity(sample) != odd) fail("bench: rx reset released on the wrong sample parity");
    step($sformatf("%s: rx_rst_n pulsed for %0.0f ns, pairing restarts at sample %0d", what, RX_RESET_NS, sample));

    #2000;
    read_status(status);
    if (!status[TIMING_LOST]) fail($sformatf("%s: TIMING_LOST not set after rx_rst_n", what));
    if (status[FIFO_OVERFLOW]) fail($sformatf("%s: FIFO_OVERFLOW set by rx_rst_n", what));
    repeat (2) @(posedge hclk);
    if (irq !== |(status[4:0] & enable[4:0]))
      fail($sformatf("%s: irq %0b with STATUS %05b and IRQ_ENABLE %05b", what, irq, status[4:0], enable[4:0]));

    follow_restart(first, old_pair, odd, sample_pair(sample) + HEAD, what);
  endtask

  task automatic slip_and_check(input string what);
    realtime start;
    int block;
    bit odd;
    longint pair;
    run_command(SLIP, 0, 0, {what, ": SLIP"});
    start = $realtime;
    wait_status_bit(RECORD_FULL, 0, 2.0, {what, ": record restart after SLIP"});
    link_odd = !link_odd;
    wait_block_after(start + 15000.0, 120.0, what, block);
    if (block < 0) return;
    locate_block(block, what, odd, pair);
    if (pair >= 0 && odd != link_odd)
      fail($sformatf("%s: SLIP left block %0d on the %s pairing", what, block, odd ? "odd" : "even"));
    if (pair >= 0) begin
      link_pair = pair + BLOCK;
      link_block = block + 1;
      step($sformatf("%s: block %0d after SLIP is on the %s pairing", what, block, odd ? "odd" : "even"));
    end
  endtask

  // Replay with LMS and loop on, watching the error power through every jump. With watch_return
  // set, the error power is also followed through the 10 us after the return. Only a 1-pass
  // replay is held to that, because after longer replays the model itself can lose lock.
  task automatic replay_under_adaptation(input int passes, input bit watch_return, input string what,
                                         output realtime done);
    bit [31:0] status;
    real previous;
    real peak;
    real returned;
    real power;
    real after;
    realtime limit;
    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
    read_error_power(previous);
    expect_converged(previous, {what, ": before the replay"});
    write_register(STATUS, 1 << REPLAY_LOST);
    run_command(REPLAY, 0, passes, $sformatf("%s: REPLAY %0d", what, passes));
    watch_replay(passes, what, peak);
    done = $realtime;
    step($sformatf("%s: highest ERROR_POWER during the replay %0.2f times the value before", what, peak / previous));
    if (peak > 2.5 * previous)
      fail($sformatf("%s: ERROR_POWER rose to %0.2f times its value before the replay", what, peak / previous));

    if (watch_return) begin
      returned = 0.0;
      limit = $realtime + 10000.0;
      while ($realtime < limit) begin
        read_error_power(power);
        if (power > returned) returned = power;
      end
      step($sformatf("%s: highest ERROR_POWER in the 10 us after the return %0.2f times the value before", what,
                     returned / previous));
      if (returned > 2.5 * previous)
        fail($sformatf("%s: ERROR_POWER rose to %0.2f times its value before the replay after the return", what,
                       returned / previous));
    end

    #(done + 700 * 32.0 - $realtime);
    read_error_power(after);
    step($sformatf("%s: ERROR_POWER 700 symbols after the return %0.2f times the value before", what, after / previous));
    if (after > 2.0 * previous)
      fail($sformatf("%s: ERROR_POWER after the return %0.2f times its value before the replay", what, after / previous));
    read_status(status);
    if (status[REPLAY_LOST]) fail($sformatf("%s: REPLAY_LOST set by a clean replay", what));
  endtask

  task automatic test_workload();
    watchdog_us = 400.0;
    u_sink.ready_percent = 90;
    step("nominal clocks, trained taps, LMS and loop off, dec_ready high 90% of cycles");
    bring_up_frozen(5, 16.0, 0.5, 0, u_cases.stream_static);
    expect_blocks(0, 5, "workload");
    expect_quiet("workload");
  endtask

  task automatic test_duty(input real duty, input bit odd);
    watchdog_us = 250.0;
    u_sink.ready_percent = 90;
    step($sformatf("rx_fclk at %0.0f%% duty, pairing from sample %0d", duty * 100.0, odd));
    bring_up_frozen(4, 16.0, duty, odd, u_cases.stream_static);
    expect_blocks(0, 2, test_name);
    expect_quiet(test_name);
  endtask

  task automatic test_throughput();
    longint cycles;
    real figure;
    real power;
    bit [31:0] status;
    word_list first_words;
    word_list changed;
    word_list repeated;
    watchdog_us = 700.0;
    for (int j = 0; j < BLOCK; j++) first_words.push_back(u_cases.adapt[j]);
    u_rx.set_locked(core_high_ps, core_low_ps, (core_high_ps + core_low_ps) / 4);
    u_sink.ready_percent = 100;
    step("rx_fclk from the half periods of core_clk, one sample a core cycle, dec_ready high");
    start_domains();
    write_register(CTRL, 3);
    wait_config();
    clear_sticky();
    u_rx.stop_after(CASE_SAMPLES + 1);
    start_converter(u_cases.stream_offset, 0);
    step("stream_offset running, LMS and loop on from the centre spike");

    for (int b = 0; b < 4; b++) begin
      int mismatches;
      wait_block(b, 150.0, "throughput");
      if (!u_sink.complete(b)) break;
      mismatches = 0;
      for (int j = 0; j < BLOCK && u_sink.complete(b); j++) begin
        if (u_sink.word(b, j) != u_cases.adapt[b * BLOCK + j]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("word %0d is %08h, expect_adapt has %08h", b * BLOCK + j, u_sink.word(b, j),
                           u_cases.adapt[b * BLOCK + j]));
        end
      end
      if (mismatches > 0) fail($sformatf("block %0d: %0d words differ from expect_adapt", b, mismatches));
      else step($sformatf("block %0d equals expect_adapt", b));
    end

    if (u_sink.blocks() >= 4) begin
      cycles = u_sink.block_cycle[3] - u_sink.block_cycle[0];
      figure = real'(cycles) / real'(3 * BLOCK);
      step($sformatf("%0d core cycles between the first and the fourth block start", cycles));
      $display("FIGURE cycles_per_symbol %0.4f", figure);
      if (figure > 2.0) fail($sformatf("cycles_per_symbol %0.4f above the limit of 2.0", figure));
    end

    wait (!u_rx.running);
    #3000;
    read_status(status);
    if (status[FIFO_OVERFLOW]) fail("FIFO_OVERFLOW set at 75 MS/s");
    expect_register(FIFO_OVERFLOWS, 0, "throughput");
    read_error_power(power);
    expect_converged(power, "end of stream_offset");
    step($sformatf("bit-exact model P at the last symbol %0.0f, RTL %0d", u_cases.model_error_power, longint'(power)));

    // The reference holds for the reset values of MU and LOOP_GAIN only, so each other value must change it
    step("MU_SHIFT 7: the first block must differ from expect_adapt");
    write_register(MU, 7);
    adapt_block("MU_SHIFT 7", first_words, -1, changed);
    if (changed == first_words) fail("MU_SHIFT 7 had no effect on the adaptation");

    step("KP_SHIFT 7: the first block must differ from expect_adapt");
    write_register(MU, 6);
    write_register(LOOP_GAIN, 32'h0C07);
    adapt_block("KP_SHIFT 7", first_words, -1, changed);
    if (changed == first_words) fail("KP_SHIFT 7 had no effect on the adaptation");

    step("KI_SHIFT 11: the first block must differ from expect_adapt");
    write_register(LOOP_GAIN, 32'h0B06);
    adapt_block("KI_SHIFT 11", first_words, -1, changed);
    if (changed == first_words) fail("KI_SHIFT 11 had no effect on the adaptation");

    step("core_rst_n again: the configuration sent again gives the same block");
    adapt_block("after core_rst_n", first_words, -1, repeated);
    if (repeated != changed) fail("the block after core_rst_n differs from the block before it with the same configuration");

    step("hresetn, then CTRL alone: reset values give expect_adapt again");
    pulse_hresetn();
    wait_config();
    write_register(CTRL, 3);
    wait_config();
    adapt_block("after hresetn", first_words, -1, repeated);
    if (repeated != first_words) fail("after hresetn the first block differs from expect_adapt");

    step($sformatf("MU_SHIFT %0d, KP_SHIFT %0d, KI_SHIFT %0d: the first block must equal expect_fast",
                   CASE_FAST_MU_SHIFT, CASE_FAST_KP_SHIFT, CASE_FAST_KI_SHIFT));
    write_register(MU, CASE_FAST_MU_SHIFT);
    write_register(LOOP_GAIN, (CASE_FAST_KI_SHIFT << 8) | CASE_FAST_KP_SHIFT);
    wait_config();
    expect_first_block("fast gains", u_cases.fast, -1);

    // Full-scale taps drive the accumulators and the rotation into saturation
    step("the same gains from profile_saturating: the first block must equal expect_saturating");
    write_profile(6, u_cases.profile_saturating);
    expect_first_block("saturating taps", u_cases.saturating, 6);

    rotating_stream();
  endtask

  // Rotating stream against the arithmetic of the specification
  // The stream turns by 2/3 of a table step a symbol and the comparison spans 4/3 of a turn,
  // so the predicted symbols meet every one of the 2,048 entries.
  localparam int ROTATION_SAMPLES = 6144;
  localparam int ROTATION_PAIRS_PER_TURN = 3072;
  localparam int ROTATION_BLOCKS = 4;
  localparam int ROTATION_KP = 4;
  localparam int ROTATION_KI = 9;
  localparam int TABLE_STEPS = 2048;
  localparam int TABLE_SHIFT = 13;

  int cosine_table [TABLE_STEPS];
  int sine_table [TABLE_STEPS];

  function automatic int floor_shift(longint value, int shift);
    return int'(value >>> shift);
  endfunction

  function automatic int signed_bits(longint value, int width);
    longint field;
    field = value & ((64'd1 << width) - 1);
    if (field[width - 1]) field -= 64'd1 << width;
    return int'(field);
  endfunction

  function automatic int saturate(longint value, int width);
    longint limit;
    limit = (64'd1 << (width - 1)) - 1;
    if (value > limit) return int'(limit);
    if (value < -limit - 1) return int'(-limit - 1);
    return int'(value);
  endfunction

  function automatic longint floor_divide(longint numerator, longint denominator);
    if (numerator >= 0) return numerator / denominator;
    return -((-numerator + denominator - 1) / denominator);
  endfunction

  // Gray label of a candidate point, with the images beyond +-15 labelled as the far edge
  function automatic int point_label(int point);
    int index;
    if (point == -17) point = 15;
    if (point == 17) point = -15;
    index = (point + 15) / 2;
    return index ^ (index >> 1);
  endfunction

  function automatic bit [15:0] dimension_metrics(int folded);
    bit [15:0] metrics;
    for (int b = 0; b < 4; b++) begin
      longint best [2];
      longint metric;
      best[0] = -1;
      best[1] = -1;
      for (int point = -17; point <= 17; point += 2) begin
        longint distance;
        int value;
        distance = (longint'(folded) - 256 * point) * (longint'(folded) - 256 * point);
        value = (point_label(point) >> b) & 1;
        if (best[value] < 0 || distance < best[value]) best[value] = distance;
      end
      metric = floor_divide(best[1] - best[0], 2 * 65536);
      if (metric > 7) metric = 7;
      if (metric < -8) metric = -8;
      metrics[4 * b +: 4] = 4'(metric);
    end
    return metrics;
  endfunction

  // Build the stream: random 16-PAM points in each dimension, turned by one turn every
  // ROTATION_PAIRS_PER_TURN pairs, 16 LSB a symbol unit
  function automatic word_list rotating_samples();
    word_list samples;
    int state;
    state = 12345;
    for (int k = 0; k < ROTATION_SAMPLES; k++) begin
      int point_i;
      int point_q;
      real angle;
      int sample_i;
      int sample_q;
      state = (state * 1103515245 + 12345) & 32'h7FFF_FFFF;
      point_i = 2 * ((state >> 8) % 16) - 15;
      state = (state * 1103515245 + 12345) & 32'h7FFF_FFFF;
      point_q = 2 * ((state >> 8) % 16) - 15;
      angle = 2.0 * 3.141592653589793 * real'(k) / real'(2 * ROTATION_PAIRS_PER_TURN);
      sample_i = $floor(16.0 * (point_i * $cos(angle) - point_q * $sin(angle)) + 0.5);
      sample_q = $floor(16.0 * (point_i * $sin(angle) + point_q * $cos(angle)) + 0.5);
      samples.push_back({12'b0, 10'(sample_q), 10'(sample_i)});
    end
    return samples;
  endfunction

  // Predict the metric words of the centre spike with LMS off and the loop on at full rate.
  // Symbol j holds pair j in x[0] and x[1], so the centre tap takes s0 of pair j - 2. A loop
  // update at the end of cycle 9 reaches the rotation in cycle 4 three symbols later.
  task automatic predict_rotation(input word_list samples, input int count, output word_list words,
                                  output int indices);
    int theta_after [$];
    bit used [TABLE_STEPS];
    int theta;
    int frequency;
    words = {};
    theta = 0;
    frequency = 0;
    foreach (used[t]) used[t] = 0;
    for (int j = 0; j < count + HEAD; j++) begin
      int sample_i;
      int sample_q;
      int rotation;
      int table_index;
      int z_i;
      int z_q;
      int folded_i;
      int folded_q;
      int decision_i;
      int decision_q;
      int error_i;
      int error_q;
      int phase_error;
      int gain;
      int phase_step;
      rotation = j - 3 >= HEAD ? theta_after[j - 3 - HEAD] : 0;
      sample_i = j >= 2 ? signed_bits(samples[(2 * (j - 2)) % samples.size()][9:0], 10) : 0;
      sample_q = j >= 2 ? signed_bits(samples[(2 * (j - 2)) % samples.size()][19:10], 10) : 0;
      table_index = (rotation >> TABLE_SHIFT) & (TABLE_STEPS - 1);
      z_i = saturate(floor_shift(longint'(16 * sample_i) * cosine_table[table_index]
                                 + longint'(16 * sample_q) * sine_table[table_index], 9), 16);
      z_q = saturate(floor_shift(longint'(16 * sample_q) * cosine_table[table_index]
                                 - longint'(16 * sample_i) * sine_table[table_index], 9), 16);
      folded_i = signed_bits(z_i, 13);
      folded_q = signed_bits(z_q, 13);
      decision_i = 2 * floor_shift(folded_i, 9) + 1;
      decision_q = 2 * floor_shift(folded_q, 9) + 1;
      error_i = folded_i - 256 * decision_i;
      error_q = folded_q - 256 * decision_q;
      if (j < HEAD) continue;

      used[table_index] = 1;
      words.push_back({dimension_metrics(folded_q), dimension_metrics(folded_i)});
      phase_error = error_q * decision_i - error_i * decision_q;
      gain = signed_bits(longint'(phase_error) << 6, 24);
      phase_step = signed_bits(longint'(frequency) + floor_shift(gain, ROTATION_KP), 24);
      theta = (theta + phase_step) & 32'hFF_FFFF;
      frequency = signed_bits(longint'(frequency) + floor_shift(gain, ROTATION_KI), 24);
      theta_after.push_back(theta);
    end
    indices = 0;
    foreach (used[t]) indices += used[t];
  endtask

  task automatic rotating_stream();
    word_list samples;
    word_list expected;
    word_list words;
    int block;
    int wrong;
    int indices;
    step($sformatf("rotating stream, one turn in %0d pairs, centre spike, LMS off, loop on at KP_SHIFT %0d and KI_SHIFT %0d",
                   ROTATION_PAIRS_PER_TURN, ROTATION_KP, ROTATION_KI));
    for (int t = 0; t < TABLE_STEPS; t++) begin
      cosine_table[t] = $floor(511.0 * $cos(2.0 * 3.141592653589793 * (t + 0.5) / TABLE_STEPS) + 0.5);
      sine_table[t] = $floor(511.0 * $sin(2.0 * 3.141592653589793 * (t + 0.5) / TABLE_STEPS) + 0.5);
    end
    samples = rotating_samples();
    predict_rotation(samples, ROTATION_BLOCKS * BLOCK, expected, indices);
    step($sformatf("rotating stream: the predicted symbols use %0d of the %0d table entries", indices, TABLE_STEPS));
    if (indices != TABLE_STEPS)
      fail($sformatf("rotating stream: the prediction reaches only %0d of %0d table entries", indices, TABLE_STEPS));

    u_rx.set_locked(core_high_ps, core_low_ps, (core_high_ps + core_low_ps) / 4);
    #100;
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    write_register(CTRL, 2);
    write_register(MU, 6);
    write_register(LOOP_GAIN, (ROTATION_KI << 8) | ROTATION_KP);
    wait_config();
    start_converter(samples, 0);
    wait_block_after($realtime, 150.0, "rotating stream", block);
    if (block < 0) return;
    wait_block(block + ROTATION_BLOCKS - 1, 300.0, "rotating stream");
    if (!u_sink.complete(block + ROTATION_BLOCKS - 1)) return;
    wrong = 0;
    for (int j = 0; j < ROTATION_BLOCKS * BLOCK; j++) begin
      bit [31:0] word;
      word = u_sink.word(block + j / BLOCK, j % BLOCK);
      if (word != expected[j]) begin
        wrong++;
        if (wrong <= 3) fail($sformatf("rotating stream: word %0d is %08h, predicted %08h", j, word, expected[j]));
      end
    end
    step($sformatf("rotating stream: %0d of %0d words differ from the prediction", wrong, ROTATION_BLOCKS * BLOCK));
    if (wrong > 0) fail($sformatf("rotating stream: %0d words differ from the prediction", wrong));
  endtask

  // Compare the first block after a restart word by word with a reference case
  task automatic expect_first_block(input string what, input word_list reference, input int profile);
    word_list words;
    int wrong;
    adapt_block(what, reference, profile, words);
    if (words.size() != BLOCK) return;
    wrong = 0;
    foreach (words[j]) begin
      if (words[j] != reference[j]) begin
        wrong++;
        if (wrong <= 3) fail($sformatf("%s: word %0d is %08h, the reference has %08h", what, j, words[j], reference[j]));
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d words of the first block differ from the reference", what, wrong));
    else step($sformatf("%s: the first block equals the reference", what));
  endtask

  // Restart the core and the converter on stream_offset and return the first block. A profile
  // of 0 or more is loaded while rx_rst_n is held, so the first pair meets the loaded taps.
  task automatic adapt_block(input string what, input word_list reference, input int profile, output word_list words);
    int block;
    words = {};
    u_rx.set_locked(core_high_ps, core_low_ps, (core_high_ps + core_low_ps) / 4);
    #100;
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    if (profile >= 0) run_command(LOAD, profile, 0, $sformatf("%s: LOAD %0d", what, profile));
    start_converter(u_cases.stream_offset, 0);
    wait_block_after($realtime, 150.0, what, block);
    if (block < 0 || !u_sink.complete(block)) return;
    for (int j = 0; j < BLOCK; j++) words.push_back(u_sink.word(block, j));
    step($sformatf("%s: block %0d, %0d of %0d words equal expect_adapt", what, block,
                   count_equal(words, reference), BLOCK));
  endtask

  function automatic int count_equal(word_list left, word_list right);
    int count;
    count = 0;
    foreach (left[j]) if (j < right.size() && left[j] == right[j]) count++;
    return count;
  endfunction

  task automatic test_throughput_slow();
    longint cycles;
    real figure;
    bit [31:0] status;
    watchdog_us = 400.0;

    // Start 2.5 ns ahead of a core edge so that the 1 ps drift crosses two core edges within the blocks
    u_rx.set_locked(core_high_ps, core_low_ps + 1, core_high_ps + core_low_ps - 2500);
    u_sink.ready_percent = 100;
    step("rx_fclk 1 ps longer than core_clk, dec_ready high");
    start_domains();
    clear_sticky();
    start_converter(u_cases.stream_static, 0);
    wait_block(8, 300.0, "throughput_slow");
    if (u_sink.blocks() < 9) return;
    cycles = u_sink.block_cycle[8] - u_sink.block_cycle[0];
    figure = real'(cycles) / real'(8 * BLOCK);
    step($sformatf("%0d core cycles between the first and the ninth block start", cycles));
    $display("cycles_per_symbol %0.4f with rx_fclk 1 ps longer than core_clk", figure);
    if (figure <= 2.0) fail($sformatf("cycles_per_symbol %0.4f does not exceed 2.0 with rx_fclk 1 ps longer", figure));
    read_status(status);
    if (status[FIFO_OVERFLOW]) fail("FIFO_OVERFLOW set with a slower rx_fclk");

    slow_converter();
  endtask

  // Run the converter well below the equalizer's rate, so that the FIFO runs dry between pairs
  task automatic slow_converter();
    int first;
    watchdog_us = $realtime / 1000.0 + 400.0;
    step("rx_fclk at 24 ns with the trained taps: the blocks must equal expect_frozen_even");
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    write_profile(0, u_cases.profile_trained);
    run_command(LOAD, 0, 0, "LOAD of the trained profile");
    u_rx.set_free(24.0, 0.5);
    clear_sticky();
    first = u_sink.blocks();
    start_converter(u_cases.stream_static, 0);
    link_odd = 0;
    link_pair = HEAD;
    expect_blocks(first, 2, "rx_fclk at 24 ns");

    // Pairs 80 ns apart leave at most two pairs in any four slots
    step("rx_fclk at 40 ns with LMS on: every window holds two bubbles or more, so every update is dropped");
    u_rx.set_free(40.0, 0.5);
    #3000;
    write_register(CTRL, 1);
    wait_config();
    #30000;
    write_register(CTRL, 0);
    wait_config();
    expect_taps(7, u_cases.profile_trained, "LMS on at rx_fclk 40 ns");

    // Send bursts of two pairs in neighbouring slots every four slots: rx_fclk locked to the core
    // clock for four samples, then stopped for three core cycles. Every window still holds
    // exactly two pairs, and in some the slot between them is empty.
    step("rx_fclk at the core period in bursts of two pairs every four slots: every window holds two pairs, so every update is dropped");
    u_rx.stop_after(u_rx.sample_index(u_rx.rising_edges) + 2);
    wait (!u_rx.running);
    u_rx.high_fs = longint'(core_high_ps) * 1000;
    u_rx.low_fs = longint'(core_low_ps) * 1000;
    u_rx.phase_ps = (core_high_ps + core_low_ps) / 4;
    u_rx.locked = 1;
    #1000;
    fork
      repeat (240) begin
        u_rx.stop_after(u_rx.sample_index(u_rx.rising_edges) + 4);
        u_rx.running = 1;
        wait (!u_rx.running);
        repeat (3) @(posedge core_clk);
      end
      begin
        #3000;
        write_register(CTRL, 1);
        wait_config();
        #12000;
        write_register(CTRL, 0);
        wait_config();
      end
    join
    expect_taps(7, u_cases.profile_trained, "LMS on with bursts of two pairs");
    expect_quiet("slow rx_fclk");
  endtask

  task automatic test_latency();
    real power;
    bit [31:0] status;
    int last;
    int wrong;
    realtime done;
    watchdog_us = 600.0;
    u_rx.set_free(16.0016, 0.5);
    u_sink.ready_percent = 100;
    step("rx_fclk 16.0016 ns (62.5 MS/s less 100 ppm), LMS and loop on from the centre spike");
    start_domains();
    write_register(CTRL, 3);
    wait_config();
    clear_sticky();
    u_rx.stop_after(CASE_SAMPLES + 1);
    start_converter(u_cases.stream_offset, 0);

    // Replay at symbol 2,500. At some earlier starts the frequency term still lags the carrier
    // offset, and the loop can lose lock at the return of a long replay.
    #(2500 * 32.0032);
    replay_under_adaptation(3, 0, "latency", done);
    wait_block_after(done, 120.0, "latency", last);
    if (last >= 0) begin
      wrong = label_errors(last, u_cases.labels_offset);
      step($sformatf("block %0d after the return: %0d of %0d decisions differ from the transmitted labels", last, wrong, BLOCK));
      if (wrong > BLOCK / 100) fail($sformatf("block %0d: %0d decision errors, more than 1%%", last, wrong));
    end

    wait (!u_rx.running);
    #3000;
    read_error_power(power);
    expect_converged(power, "end of stream_offset at 62.5 MS/s");
    read_status(status);
    if (status[FIFO_OVERFLOW]) fail("FIFO_OVERFLOW set at 62.5 MS/s");

    // Just under the equalizer's rate, so that bubbles are rare but possible
    step("rx_fclk 13.340 ns, free of core_clk, LMS and loop on from the centre spike");
    u_rx.set_free(13.340, 0.5);
    #100;
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    clear_sticky();
    u_rx.stop_after(CASE_SAMPLES + 1);
    start_converter(u_cases.stream_offset, 0);
    #(2500 * 26.68);
    replay_under_adaptation(2, 0, "75 MS/s", done);
    wait_block_after(done, 120.0, "75 MS/s", last);
    if (last >= 0) begin
      wrong = label_errors(last, u_cases.labels_offset);
      step($sformatf("block %0d after the return: %0d of %0d decisions differ from the transmitted labels", last, wrong, BLOCK));
      if (wrong > BLOCK / 100) fail($sformatf("block %0d: %0d decision errors, more than 1%%", last, wrong));
    end
    wait (!u_rx.running);
    #3000;
    read_error_power(power);
    expect_converged(power, "end of stream_offset at 75 MS/s");
    read_status(status);
    if (status[FIFO_OVERFLOW]) fail("FIFO_OVERFLOW set with rx_fclk at 13.340 ns");
    recovery_sweep();
  endtask

  // Replay loss flag
  localparam bit [31:0] CORE_RESET_BITS = 32'h1F | (1 << REPLAY_BUSY) | (1 << RECORD_FULL) | (1 << CORE_IN_RESET);

  task automatic overflow_burst(input real length_ns);
    u_rx.set_free(10.0, 0.5);
    #(length_ns);
    u_rx.set_free(16.0, 0.5);
  endtask

  // Drop pairs at the FIFO and symbols at the metric buffer until both counts have moved
  task automatic count_drops(input string what);
    bit [31:0] drops;
    realtime limit;
    u_sink.stall = 1;
    u_rx.set_free(10.0, 0.5);
    limit = $realtime + 100000.0;
    do begin
      #2000;
      read_register(METRIC_DROPS, drops);
    end while (drops == 0 && $realtime < limit);
    u_rx.set_free(16.0, 0.5);
    u_sink.stall = 0;
    if (drops == 0) fail($sformatf("%s: no symbol dropped after 100 us with dec_ready low", what));
  endtask

  task automatic start_replay(input string what, output realtime start);
    bit [31:0] status;
    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
    clear_sticky();
    run_command(REPLAY, 0, 1, {what, ": REPLAY 1"});
    start = $realtime;
    read_status(status);
    if (!status[REPLAY_BUSY]) fail($sformatf("%s: REPLAY_BUSY clear right after the REPLAY transfer", what));
  endtask

  // Return the first STATUS read that shows the replay ended
  task automatic finish_replay(input realtime start, input string what, output bit [31:0] status);
    real busy_us;
    do begin
      read_status(status);
      if ($realtime - start > pass_ns() + 5000.0) begin
        fail($sformatf("%s: replay still busy after %0.1f us", what, ($realtime - start) / 1000.0));
        return;
      end
    end while (status[REPLAY_BUSY]);
    busy_us = ($realtime - start) / 1000.0;
    if (busy_us < (pass_ns() - 1000.0) / 1000.0 || busy_us > (pass_ns() + 1500.0) / 1000.0)
      fail($sformatf("%s: replay of 1 pass busy for %0.2f us, expected %0.2f us", what, busy_us, pass_ns() / 1000.0));
  endtask

  task automatic expect_lost_at_end(input bit [31:0] status, input bit expected, input string what);
    if (status[REPLAY_LOST] !== expected)
      fail($sformatf("%s: REPLAY_LOST %0b in the first read that shows the replay ended, expected %0b (STATUS %08h)",
                     what, status[REPLAY_LOST], expected, status));
  endtask

  // Find the hclk edge of the last status snapshot from back-to-back ERROR_POWER reads
  task automatic last_snapshot_edge(output realtime taken);
    u_ahb.clear();
    for (int n = 0; n < 16; n++) u_ahb.add(2, 1, 0, ERROR_POWER, 3'd2, 0);
    u_ahb.start(0);
    taken = -1.0;
    for (int n = 1; n < 16; n++)
      if (u_ahb.list_rdata[n] != u_ahb.list_rdata[n - 1]) taken = u_ahb.list_end[n] - 20.0;
  endtask

  // Assert core_rst_n just after the hclk edge that lies a number of cycles into the snapshot period.
  // Snapshots follow each other every 8 hclk cycles, so offsets 0 to 7 meet every phase of the handshake.
  task automatic assert_core_reset_at(input int offset, input string what);
    realtime taken;
    realtime target;
    last_snapshot_edge(taken);
    if (taken < 0.0) begin
      fail($sformatf("%s: ERROR_POWER unchanged over 16 hclk cycles, no snapshot found", what));
      taken = $realtime;
    end
    target = taken + 20.0 * (16 + offset) + 1.0;
    while (target < $realtime) target += 160.0;
    #(target - $realtime);
    core_rst_n = 0;
  endtask

  task automatic replay_loss_steps();
    bit [31:0] status;
    bit [31:0] held;
    bit [31:0] data;
    bit [31:0] keeps [4];
    bit error;
    int waits;
    int accepted_in_row;
    int refused;
    int same_cycle;
    int next_cycle;
    realtime start;

    step("replay loss: rx_fclk at 10 ns for 2 us in mid-replay, irq enabled for REPLAY_LOST alone");
    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
    start_replay("overflow", start);
    #3000;
    overflow_burst(2000.0);
    #1000;
    read_status(status);
    if (!status[REPLAY_BUSY]) fail("overflow: replay over before the check in mid-replay");
    if (!status[FIFO_OVERFLOW]) fail("overflow: FIFO_OVERFLOW clear after rx_fclk ran at 10 ns");
    if (status[REPLAY_LOST] || irq) fail("overflow: REPLAY_LOST or irq set before the replay ended");
    finish_replay(start, "overflow", status);
    expect_lost_at_end(status, 1, "overflow");
    expect_irq(1, "overflow");
    read_register(FIFO_OVERFLOWS, data);
    step($sformatf("overflow: %0d pairs dropped during the replay", data));
    if (data == 0) fail("overflow: FIFO_OVERFLOWS still 0");

    step("replay loss: REPLAY refused on the record that the return restarted");
    command(REPLAY, 0, 1, error, waits);
    if (!error) begin
      fail("REPLAY accepted right after a return");
      wait_status_bit(REPLAY_BUSY, 0, 20.0, "unexpected replay");
    end
    repeat (40) @(posedge hclk);
    expect_replay_lost(1, "refused REPLAY with the flag set");

    step("replay loss: irq from REPLAY_LOST only with IRQ_ENABLE bit 4, then write-1-to-clear");
    write_register(STATUS, 32'hF);
    read_status(status);
    if (status[4:0] != 5'b10000) fail($sformatf("sticky bits %05b after clearing bits 3:0, expected 10000", status[4:0]));
    write_register(IRQ_ENABLE, 32'hF);
    expect_irq(0, "REPLAY_LOST with IRQ_ENABLE 0x0F");
    write_register(IRQ_ENABLE, 32'h1F);
    expect_irq(1, "REPLAY_LOST with IRQ_ENABLE 0x1F");
    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
    expect_irq(1, "REPLAY_LOST with IRQ_ENABLE 0x10");
    keeps = '{32'h0, 32'hF, 32'hF00, 32'hF0F};
    foreach (keeps[n]) begin
      write_register(STATUS, keeps[n]);
      expect_replay_lost(1, $sformatf("after a write of %08h to STATUS", keeps[n]));
    end
    write_register(STATUS, 1 << REPLAY_LOST);
    expect_replay_lost(0, "after a write of 00000010 to STATUS");
    expect_irq(0, "after REPLAY_LOST was cleared");
    command(REPLAY, 0, 1, error, waits);
    if (!error) begin
      fail("REPLAY accepted before the record refilled");
      wait_status_bit(REPLAY_BUSY, 0, 20.0, "unexpected replay");
    end
    repeat (40) @(posedge hclk);
    expect_replay_lost(0, "refused REPLAY with the flag clear");

    step("replay loss: FIFO overflows just before a clean replay and just after its return");
    overflow_burst(2000.0);
    #1000;
    read_status(status);
    if (!status[FIFO_OVERFLOW]) fail("overflow before the replay: FIFO_OVERFLOW clear");
    start_replay("clean replay between overflows", start);
    finish_replay(start, "clean replay between overflows", status);
    fork
      overflow_burst(2000.0);
      begin
        expect_lost_at_end(status, 0, "clean replay between overflows");
        if (status[FIFO_OVERFLOW]) fail("clean replay between overflows: FIFO_OVERFLOW set by the replay");
      end
    join
    #1000;
    repeat (40) @(posedge hclk);
    read_status(status);
    if (!status[FIFO_OVERFLOW]) fail("overflow after the return: FIFO_OVERFLOW clear");
    if (status[REPLAY_LOST]) fail("overflows outside a clean replay set REPLAY_LOST");

    step("replay loss: rx_rst_n for 128 ns in mid-replay");
    start_replay("rx_rst_n", start);
    #3000;
    u_rx.pulse_reset(RX_RESET_NS, link_odd, 0.0);
    #1000;
    read_status(status);
    if (!status[REPLAY_BUSY]) fail("rx_rst_n: replay over before the check in mid-replay");
    if (!status[TIMING_LOST]) fail("rx_rst_n: TIMING_LOST clear");
    if (status[REPLAY_LOST]) fail("rx_rst_n: REPLAY_LOST set before the replay ended");
    finish_replay(start, "rx_rst_n", status);
    expect_lost_at_end(status, 1, "rx_rst_n in mid-replay");
    expect_irq(1, "rx_rst_n in mid-replay");

    step("replay loss: hresetn after an overflow in mid-replay, the replay runs on and ends lost");
    start_replay("hresetn", start);
    #2000;
    overflow_burst(2000.0);
    #500;
    read_status(status);
    if (!status[FIFO_OVERFLOW] || !status[REPLAY_BUSY]) fail($sformatf("hresetn: STATUS %08h before the reset", status));
    pulse_hresetn();
    read_status(status);
    if (status[4:0] != 0) fail($sformatf("hresetn: sticky bits %05b right after the release", status[4:0]));
    expect_register(IRQ_ENABLE, 0, "hresetn in mid-replay");
    wait_config();
    read_status(status);
    if (!status[REPLAY_BUSY]) fail("hresetn: REPLAY_BUSY clear, the replay did not run on");
    if (status[REPLAY_LOST]) fail("hresetn: REPLAY_LOST set before the replay ended");
    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
    finish_replay(start, "hresetn", status);
    expect_lost_at_end(status, 1, "overflow before hresetn in the same replay");
    expect_irq(1, "overflow before hresetn in the same replay");

    // Three lost replays since the last core reset leave the core's toggle at 1, against the
    // reference of 0 that a reset gives the slave
    step("replay loss: hresetn with no replay running, then the first snapshot after the release");
    pulse_hresetn();
    wait_config();
    repeat (40) @(posedge hclk);
    read_status(status);
    if (status[4:0] != 0) fail($sformatf("first snapshot after hresetn: sticky bits %05b, expected none", status[4:0]));

    // Hold hresetn from 600 ns before the end of a lost replay to 400 ns after it, so that the
    // replay ends before the first snapshot after the release
    step("replay loss: hresetn across the end of a lost replay");
    start_replay("hresetn across the end", start);
    #2000;
    overflow_burst(2000.0);
    #(start + pass_ns() - 600.0 - $realtime);
    @(posedge hclk);
    #1;
    hresetn = 0;
    #1000;
    hresetn = 1;
    wait_config();
    repeat (40) @(posedge hclk);
    read_status(status);
    if (status[REPLAY_BUSY] || status[4:0] != 0)
      fail($sformatf("lost replay that ended during hresetn: STATUS %08h, expected no sticky bit and no replay", status));
    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);

    // Check the bits that a core reset defines while it is held. Mask CONFIG_PENDING, which the
    // interface leaves open until the configuration is sent again after the release.
    step("replay loss: core_rst_n in mid-replay in each hclk cycle of the snapshot period");
    for (int offset = 0; offset < 8; offset++) begin
      string what;
      what = $sformatf("core_rst_n in mid-replay, %0d hclk cycles after a snapshot", offset);
      start_replay(what, start);
      #2000;
      assert_core_reset_at(offset, what);
      #300;
      read_status(held);
      if ((held & CORE_RESET_BITS) != ((1 << REPLAY_LOST) | (1 << CORE_IN_RESET)))
        fail($sformatf("%s: STATUS %08h, expected REPLAY_LOST and CORE_IN_RESET set, the other sticky bits, REPLAY_BUSY and RECORD_FULL clear",
                       what, held));
      if (irq !== held[REPLAY_LOST]) fail($sformatf("%s: irq %0b with REPLAY_LOST %0b", what, irq, held[REPLAY_LOST]));
      write_register(STATUS, 1 << REPLAY_LOST);
      expect_replay_lost(0, {what, ", cleared during the reset"});
      core_rst_n = 1;
      wait_config();
      repeat (40) @(posedge hclk);
      read_status(status);
      step($sformatf("%s: STATUS %08h in the reset, %08h after the release", what, held, status));
      if (status[4:0] != 5'b0 || status[REPLAY_BUSY])
        fail($sformatf("%s: STATUS %08h after the release, a snapshot set a sticky bit or the replay runs", what, status));
    end

    // Set the flag from REPLAY_BUSY alone, with the reset one hclk cycle after a snapshot and the core's toggle
    // at 0, and place the write of 1 from before the set to after it. The edge of the set is one before irq rises.
    step("replay loss: a write of 1 to REPLAY_LOST in the hclk cycles around its set by core_rst_n");
    same_cycle = 0;
    next_cycle = 0;
    for (int write_edge = 0; write_edge < 7; write_edge++) begin
      string what;
      int rise;
      int drop;
      what = $sformatf("write of 1 to REPLAY_LOST %0d hclk edges after core_rst_n", write_edge + 2);
      start_replay(what, start);
      #1000;
      assert_core_reset_at(1, what);
      rise = -1;
      drop = -1;
      fork
        begin
          repeat (write_edge) @(posedge hclk);
          #1;
          u_ahb.single(1, STATUS, 3'd2, 1 << REPLAY_LOST, 1, data, error, waits);
        end
        for (int edges = 1; edges <= 16; edges++) begin
          @(posedge hclk);
          @(negedge hclk);
          if (irq === 1'b1 && rise < 0) rise = edges;
          if (irq === 1'b0 && rise >= 0 && drop < 0) drop = edges;
        end
      join
      #200;
      read_status(status);
      core_rst_n = 1;
      if (rise < 0) fail($sformatf("%s: irq never rose, STATUS %08h", what, status));
      else begin
        int offset;
        offset = write_edge + 2 - (rise - 1);
        step($sformatf("%s: set on edge %0d, the write %0d edges after it, REPLAY_LOST %0b", what, rise - 1, offset,
                       status[REPLAY_LOST]));
        if (status[REPLAY_LOST] != (offset <= 0) || (drop >= 0) != (offset > 0))
          fail($sformatf("%s: write %0d hclk edges after the set left REPLAY_LOST %0b, irq fell on edge %0d", what, offset,
                         status[REPLAY_LOST], drop));
        if (offset == 0) same_cycle++;
        if (offset == 1) next_cycle++;
      end
      wait_config();
    end
    if (same_cycle == 0 || next_cycle == 0) fail("the write of 1 never fell in the cycle of the set or the cycle after it");

    // Change every count behind a sticky bit before each reset: pairs and symbols dropped with
    // dec_ready low and rx_fclk at 10 ns, then a replay lost to an rx_fclk reset. The last event
    // is the end of the replay, at least 1 us before the reset, which is outside the 400 ns in
    // which a count may or may not set its bit.
    step("first snapshot rule: core_rst_n in each hclk cycle of the snapshot period, every count changed before it");
    write_register(IRQ_ENABLE, 32'h1F);
    for (int offset = 0; offset < 8; offset++) begin
      string what;
      bit [31:0] overflows;
      bit [31:0] drops;
      what = $sformatf("core_rst_n with no replay running, %0d hclk cycles after a snapshot", offset);
      count_drops(what);
      start_replay(what, start);
      #2000;
      u_rx.pulse_reset_now(RX_RESET_NS);
      finish_replay(start, what, status);
      expect_lost_at_end(status, 1, what);
      #1000;
      clear_sticky();
      read_register(FIFO_OVERFLOWS, overflows);
      read_register(METRIC_DROPS, drops);
      read_status(status);
      if (overflows == 0 || drops == 0 || status[4:0] != 0)
        fail($sformatf("%s: FIFO_OVERFLOWS %0d, METRIC_DROPS %0d and sticky bits %05b before the reset", what, overflows,
                       drops, status[4:0]));
      assert_core_reset_at(offset, what);
      #300;
      read_status(held);
      expect_register(FIFO_OVERFLOWS, 0, {what, ", in the reset"});
      expect_register(METRIC_DROPS, 0, {what, ", in the reset"});
      if ((held & CORE_RESET_BITS) != (1 << CORE_IN_RESET) || irq !== 1'b0)
        fail($sformatf("%s: STATUS %08h and irq %0b in the reset, expected CORE_IN_RESET alone", what, held, irq));
      core_rst_n = 1;
      wait_config();
      repeat (40) @(posedge hclk);
      read_status(status);
      step($sformatf("%s: FIFO_OVERFLOWS %0d and METRIC_DROPS %0d before it, sticky bits %05b in the reset, %05b after the release",
                     what, overflows, drops, held[4:0], status[4:0]));
      if (status[4:0] != 0 || irq !== 1'b0)
        fail($sformatf("%s: sticky bits %05b and irq %0b after the release, expected none", what, status[4:0], irq));
    end
    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);

    step("replay loss: REPLAY while rx_rst_n is held");
    wait_status_bit(RECORD_FULL, 1, 25.0, "rx_rst_n held: RECORD_FULL");
    clear_sticky();
    u_rx.assert_reset();
    #500;
    read_status(status);
    if (status[RECORD_FULL]) fail("rx_rst_n held: RECORD_FULL set");
    command(REPLAY, 0, 1, error, waits);
    if (!error) begin
      fail("rx_rst_n held: REPLAY accepted");
      wait_status_bit(REPLAY_BUSY, 0, 20.0, "unexpected replay");
    end
    u_rx.release_reset(0);
    repeat (40) @(posedge hclk);
    expect_replay_lost(0, "REPLAY refused while rx_rst_n is held");

    // The reset lasts 75 core cycles, so it reaches well past the 20 cycles at the start of an
    // accepted replay in which an event may not count
    step("replay loss: rx_rst_n for 1 us from just before a REPLAY, then later, until two are accepted");
    accepted_in_row = 0;
    refused = 0;
    for (int cycles = -1; cycles < 24 && accepted_in_row < 2; cycles++) begin
      wait_status_bit(RECORD_FULL, 1, 25.0, "rx_rst_n sweep: RECORD_FULL");
      clear_sticky();
      fork
        begin
          command(REPLAY, 0, 1, error, waits);
          start = $realtime;
        end
        begin
          if (cycles >= 0) begin
            @(u_ahb.address_taken);
            repeat (cycles) @(posedge core_clk);
          end
          u_rx.pulse_reset_now(1000.0);
        end
      join
      if (!error) finish_replay(start, "rx_rst_n sweep", status);
      else begin
        repeat (40) @(posedge hclk);
        read_status(status);
      end
      step($sformatf("rx_rst_n %0d core cycles after the REPLAY address phase: %s, REPLAY_LOST %0b", cycles,
                     error ? "refused" : "accepted", status[REPLAY_LOST]));
      if (status[REPLAY_LOST] == error || status[REPLAY_BUSY] || status[CMD_DROPPED])
        fail($sformatf("rx_rst_n %0d core cycles after the REPLAY address phase: REPLAY %s, STATUS %08h", cycles,
                       error ? "refused" : "accepted", status));
      if (error) begin
        refused++;
        accepted_in_row = 0;
      end else accepted_in_row++;
    end
    step($sformatf("rx_rst_n sweep: %0d REPLAY commands refused before two were accepted in a row", refused));
    if (accepted_in_row < 2) fail("rx_rst_n sweep: REPLAY never accepted twice in a row");

    clear_sticky();
    write_register(IRQ_ENABLE, 32'h2);
  endtask

  // Let a number of rx_fclk rising edges through and stop the clock again
  task automatic feed_samples(input int count);
    u_rx.stop_after(u_rx.sample_index(u_rx.rising_edges) + count);
    u_rx.running = 1;
    wait (!u_rx.running);
    #1000;
  endtask

  // Replay a record whose oldest pair is the first after a slip. Taps 8 and 9 at 0.5 sum the two
  // samples of the oldest pair in the window, and every two neighbouring samples of the stream
  // sum to (-32, -32), which rotates onto (-1, -1) with the error (0, 1), because SIN at table
  // step 0 is 1. ERROR_POWER therefore climbs from 0 to exactly 256 and stays there. A record
  // pair made of any other two samples gives an error of about (-256, -256) and raises it.
  localparam real SLIP_RECORD_POWER = 256.0;

  task automatic slip_record_replay();
    word_list stream;
    word_list taps;
    bit [31:0] status;
    real power;
    real highest;
    realtime start;
    int tries;
    step("slip record: taps 8 and 9 at 0.5, samples alternating (-32, -32) and (0, 0)");
    taps = {};
    for (int k = 0; k < TAPS; k++) taps.push_back(k >= TAPS - 2 ? 32'h0000_2000 : 32'h0);
    stream = {};
    stream.push_back({12'b0, 10'h3E0, 10'h3E0});
    stream.push_back(32'h0);
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    write_register(CTRL, 0);
    wait_config();
    write_profile(6, taps);
    run_command(LOAD, 6, 0, "slip record: LOAD 6");
    u_rx.set_free(16.0, 0.5);
    start_converter(stream, 0);
    #5000;

    // Slip while rx_fclk at 12 ns keeps the FIFO full, so that the first pair after the slip
    // follows in the next slot. Whole pairs are dropped at the FIFO, which keeps every pair sum.
    u_rx.set_free(12.0, 0.5);
    #3000;
    run_command(SLIP, 0, 0, "slip record: SLIP");

    // Stop the converter and let pairs in until the record is just full
    u_rx.stop_after(u_rx.sample_index(u_rx.rising_edges) + 2);
    wait (!u_rx.running);
    u_rx.high_fs = 64'd8000000;
    u_rx.low_fs = 64'd8000000;
    #1000;
    feed_samples(990);
    tries = 0;
    forever begin
      read_status(status);
      if (status[RECORD_FULL] || tries > 20) break;
      feed_samples(2);
      tries++;
    end
    step($sformatf("slip record: RECORD_FULL after 990 samples and %0d more pairs", tries));
    if (!status[RECORD_FULL]) fail("slip record: RECORD_FULL not set after the slip");
    read_error_power(power);
    if (power != SLIP_RECORD_POWER)
      fail($sformatf("slip record: ERROR_POWER %0d before the replay, %0.0f expected", longint'(power),
                     SLIP_RECORD_POWER));

    // Replay with the converter stopped, so that no pair can overwrite the oldest one
    run_command(REPLAY, 0, 1, "slip record: REPLAY 1");
    start = $realtime;
    highest = 0.0;
    do begin
      read_status(status);
      read_error_power(power);
      if (power > highest) highest = power;
    end while (status[REPLAY_BUSY] && $realtime - start < pass_ns() + 5000.0);
    u_rx.running = 1;
    #5000;
    read_error_power(power);
    if (power > highest) highest = power;
    step($sformatf("slip record: highest ERROR_POWER %0d through the replay", longint'(highest)));
    if (highest != SLIP_RECORD_POWER)
      fail($sformatf("slip record: ERROR_POWER rose to %0d, so the oldest record pair is not the first pair after the slip",
                     longint'(highest)));

    // Clear the overflow that the 12 ns clock set on purpose
    clear_sticky();
  endtask

  task automatic test_replay();
    real trained;
    real odd_power;
    real power;
    realtime start;
    int block;
    bit [31:0] status;
    word_list mirrored;
    watchdog_us = 3500.0;
    u_sink.ready_percent = 100;
    step("nominal clocks, trained taps in profile 1, LMS and loop off");
    bring_up_frozen(1, 16.0, 0.5, 0, u_cases.stream_static);
    write_register(IRQ_ENABLE, 32'h2);
    wait_status_bit(RECORD_FULL, 1, 25.0, "record after start");
    #(700 * 32.0);
    read_error_power(trained);
    step($sformatf("trained error power on the even pairing %0d", longint'(trained)));

    for (int passes = 1; passes <= 3; passes++) replay_and_check(passes, trained, $sformatf("even, %0d passes", passes));

    rx_reset_to_phase(1, "rx_rst_n to odd");
    #(700 * 32.0);
    read_error_power(odd_power);
    step($sformatf("error power on the odd pairing with the even-trained taps %0d", longint'(odd_power)));
    for (int passes = 1; passes <= 3; passes++) replay_and_check(passes, odd_power, $sformatf("odd, %0d passes", passes));

    rx_reset_to_phase(0, "rx_rst_n to even");
    #(700 * 32.0);
    expect_power_near(trained, 0.65, 1.5, "back on the even pairing", power);

    slip_and_check("SLIP to odd");
    slip_and_check("SLIP to even");

    // Recover as the specification gives it
    step("recovery: rx_rst_n lands on the odd pairing");
    rx_reset_to_phase(1, "recovery");
    wait_status_bit(RECORD_FULL, 1, 25.0, "recovery: RECORD_FULL");
    run_command(LOAD, 1, 0, "recovery: LOAD");
    #(512 * 32.0);
    read_error_power(power);
    step($sformatf("recovery: error power after the load %0.1f times the trained value", power / trained));
    if (power > 4.0 * trained) begin
      step("recovery: far above the trained value, so SLIP and load again");
      slip_and_check("recovery SLIP");
      wait_status_bit(RECORD_FULL, 1, 25.0, "recovery: RECORD_FULL after SLIP");
      run_command(LOAD, 1, 0, "recovery: LOAD after SLIP");
    end else fail("recovery: error power on the odd pairing not far above the trained value");
    wait_status_bit(RECORD_FULL, 1, 25.0, "recovery: RECORD_FULL before the replay");
    run_command(REPLAY, 0, 1, "recovery: REPLAY 1");
    watch_replay(1, "recovery", power);
    start = $realtime;
    #(700 * 32.0);
    expect_power_near(trained, 0.65, 1.5, "recovery: after the replay", power);
    wait_block_after(start, 120.0, "recovery", block);
    if (block >= 0) begin
      bit odd;
      longint pair;
      locate_block(block, "recovery", odd, pair);
      if (pair >= 0 && odd) fail("recovery: output still on the odd pairing");
    end

    replay_loss_steps();
    slip_record_replay();

    // Replay under adaptation with a carrier frequency offset
    step("stream_offset from the centre spike with LMS and loop on");
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    write_register(CTRL, 3);
    wait_config();
    start_converter(u_cases.stream_offset, 0);
    #(2500 * 32.0);
    replay_under_adaptation(3, 0, "stream_offset", start);

    step("stream_offset again from the centre spike, a 1-pass replay at symbol 2,000");
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    start_converter(u_cases.stream_offset, 0);
    #(2000 * 32.0);
    replay_under_adaptation(1, 1, "stream_offset, one pass", start);

    // Swap I and Q, which mirrors the stream and turns the carrier offset negative
    step("stream_offset with I and Q swapped, a 1-pass replay at symbol 2,000 with a negative phase advance");
    mirrored = {};
    foreach (u_cases.stream_offset[n]) mirrored.push_back({u_cases.stream_offset[n][9:0], u_cases.stream_offset[n][19:10]});
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    start_converter(mirrored, 0);
    #(2000 * 32.0);
    replay_under_adaptation(1, 1, "mirrored stream_offset, one pass", start);
    read_status(status);
    if (status[FIFO_OVERFLOW]) fail("FIFO_OVERFLOW set during the replay run");

    replay_return_sweep();
  endtask

  // Return to live pairs after replays on stream_offset
  localparam real STREAM_PAIR_NS = 32.0;
  localparam int RETURN_STARTS [5] = '{1800, 2160, 2500, 2820, 3180};

  int return_failures = 0;
  string return_table [$];

  function automatic longint live_pair();
    return (u_rx.rising_edges + u_rx.offset) / 2;
  endfunction

  function automatic bit [7:0] label_of_pair(word_list labels, longint pair);
    longint index;
    index = (pair - CASE_LABEL_DELAY) % labels.size();
    if (index < 0) index += labels.size();
    return labels[index][7:0];
  endfunction

  // Align a block on the labels near a pair and count its wrong decisions before the stream wraps
  function automatic int decisions_before_wrap(int block, word_list labels, longint near_pair, output int compared,
                                               output longint first_pair);
    int best_count;
    int wrong;
    // Search mostly behind the pair seen at the return, because REPLAY_BUSY is polled
    best_count = 65;
    first_pair = near_pair;
    for (longint pair = near_pair - 160; pair <= near_pair + 32; pair++) begin
      int count;
      count = 0;
      for (int j = 0; j < 64 && count < best_count; j++)
        if (hard_label(u_sink.word(block, j)) != label_of_pair(labels, pair + j)) count++;
      if (count < best_count) begin
        best_count = count;
        first_pair = pair;
      end
    end

    // Count up to the wrap
    wrong = 0;
    compared = 0;
    for (int j = 0; j < BLOCK && first_pair + j < PAIRS; j++) begin
      compared++;
      if (hard_label(u_sink.word(block, j)) != label_of_pair(labels, first_pair + j)) wrong++;
    end
    return wrong;
  endfunction

  task automatic replay_return_case(input int start, input int passes);
    string what;
    real previous;
    real peak;
    real after;
    realtime done;
    realtime read_time;
    longint replay_pair;
    longint return_pair;
    longint after_pair;
    longint first_pair;
    int block;
    int wrong;
    int compared;
    int errors_before;
    errors_before = errors;
    what = $sformatf("pair %0d, %0d passes", start, passes);
    if (passes == 1) what = $sformatf("pair %0d, 1 pass", start);
    wrong = 0;
    compared = 0;
    after = 0.0;

    // Restart from the centre spike
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    start_converter(u_cases.stream_offset, 0);

    // Replay from the start pair
    #((start - 50) * STREAM_PAIR_NS);
    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
    write_register(STATUS, 1 << REPLAY_LOST);
    read_error_power(previous);
    wait (u_rx.rising_edges + u_rx.offset >= 2 * start);
    replay_pair = live_pair();
    run_command(REPLAY, 0, passes, $sformatf("%s: REPLAY %0d", what, passes));
    watch_replay(passes, what, peak);
    done = $realtime;
    return_pair = live_pair();
    step($sformatf("%s: REPLAY written at pair %0d, REPLAY_BUSY seen clear at pair %0d, ERROR_POWER before %0d",
                   what, replay_pair, return_pair, longint'(previous)));
    if (peak > 2.5 * previous)
      fail($sformatf("%s: ERROR_POWER rose to %0.2f times its value before the replay", what, peak / previous));

    // Read the error power 700 symbols after the return, or 8 pairs before the stream wraps. The
    // carrier offset leaves a phase step at the wrap, which the loop must not see before the read.
    read_time = done + 700 * STREAM_PAIR_NS;
    if (return_pair + 700 > PAIRS - 8) read_time = done + (PAIRS - 8 - return_pair) * STREAM_PAIR_NS;
    #(read_time - $realtime);
    after_pair = live_pair();
    read_error_power(after);
    step($sformatf("%s: ERROR_POWER %0d symbols after the return %0.2f times the value before", what,
                   after_pair - return_pair, after / previous));
    if (after_pair - return_pair < 300)
      fail($sformatf("%s: only %0d symbols between the return and the end of the stream", what, after_pair - return_pair));
    if (after > 2.0 * previous)
      fail($sformatf("%s: ERROR_POWER after the return %0.2f times its value before the replay", what, after / previous));

    // Compare the decisions after the return up to the wrap
    wait_block_after(done, 120.0, what, block);
    if (block >= 0 && u_sink.complete(block)) begin
      wrong = decisions_before_wrap(block, u_cases.labels_offset, return_pair, compared, first_pair);
      step($sformatf("%s: block %0d from pair %0d, %0d of %0d decisions before the wrap differ from the labels",
                     what, block, first_pair, wrong, compared));
      if (compared < 512) fail($sformatf("%s: only %0d decisions before the wrap", what, compared));
      if (wrong > 0) fail($sformatf("%s: %0d decision errors after the return", what, wrong));
    end
    expect_replay_lost(0, what);

    // Add the summary row
    if (errors != errors_before) return_failures++;
    return_table.push_back($sformatf("%5d  %0d  %5.2f  %4d of %4d  %s", start, passes, after / previous, wrong, compared,
                                     errors == errors_before ? "pass" : "fail"));
  endtask

  task automatic replay_return_sweep();
    test_name = "replay_return";
    watchdog_us = $realtime / 1000.0 + 2800.0;
    u_sink.ready_percent = 100;
    u_rx.set_free(16.0, 0.5);
    write_register(CTRL, 3);
    wait_config();
    step("stream_offset at 62.5 MS/s, LMS and loop on from the centre spike for each replay");
    foreach (RETURN_STARTS[n])
      for (int passes = 1; passes <= 3; passes++) replay_return_case(RETURN_STARTS[n], passes);

    // Print the summary
    step("start pair, passes, ERROR_POWER after the return against before, wrong decisions, result");
    foreach (return_table[n]) step(return_table[n]);
    step($sformatf("%0d of %0d returns failed", return_failures, return_table.size()));
  endtask

  task automatic test_replay_return();
    step("nominal clocks, LMS and loop on");
    start_domains();
    replay_return_sweep();
  endtask

  task automatic test_profiles();
    word_list profiles [8];
    word_list taps;
    bit [31:0] guard;
    bit good;
    longint old_pair;
    int first;
    realtime start;
    int block;
    watchdog_us = 800.0;
    u_rx.set_free(16.0, 0.5);
    u_sink.ready_percent = 100;
    start_domains();

    step("write eight profiles and a guard word after each");
    for (int p = 0; p < 8; p++) begin
      profiles[p] = p == 0 ? u_cases.profile_trained : random_taps();
      write_profile(p, profiles[p]);
      write_tap_word(32 * p + TAPS, 32'hC0DE_0000 | p);
    end
    clear_sticky();
    start_converter(u_cases.stream_static, 0);
    link_odd = 0;
    link_pair = HEAD;
    link_block = 0;
    #2000;

    // Bubble phases repeat every 10 rx_fclk cycles, 8 hclk cycles
    for (int k = 0; k < 8; k++) begin
      u_rx.wait_rising_modulo(10, 0);
      repeat (k) @(posedge hclk);
      run_command(LOAD, k, 0, $sformatf("LOAD %0d", k));
      expect_taps(k, profiles[k], $sformatf("LOAD %0d at 62.5 MS/s, %0d hclk cycles into the bubble pattern", k, k));
      read_tap_word(32 * k + TAPS, guard);
      if (guard != (32'hC0DE_0000 | k)) fail($sformatf("SAVE %0d wrote the word after the profile", k));
      step($sformatf("profile %0d loaded and saved back unchanged", k));
    end

    step("load with rx_rst_n held and LMS on");
    u_rx.assert_reset();
    #1000;
    write_register(CTRL, 1);
    wait_config();
    run_command(LOAD, 3, 0, "LOAD 3 with rx_rst_n held");
    expect_taps(3, profiles[3], "LOAD 3 with rx_rst_n held");
    write_register(CTRL, 0);
    wait_config();
    run_command(LOAD, 0, 0, "LOAD 0 with rx_rst_n held");
    u_rx.release_reset(0);
    start = $realtime;
    wait_block_after(start + 34000.0, 120.0, "profile loaded with rx_rst_n held", block);
    if (block >= 0) begin
      bit odd;
      locate_block(block, "profile loaded with rx_rst_n held", odd, old_pair);
      if (old_pair >= 0) begin
        if (odd) fail("profile loaded with rx_rst_n held: output on the odd pairing");
        else step($sformatf("block %0d after the release equals expect_frozen_even", block));
        link_odd = 0;
        link_pair = old_pair + BLOCK;
        link_block = block + 1;
      end
    end

    step("load a random profile and then the trained one during traffic");
    run_command(LOAD, 5, 0, "LOAD 5");
    run_command(LOAD, 0, 0, "LOAD 0");
    start = $realtime;
    wait_block_after(start + 34000.0, 120.0, "load during traffic", block);
    if (block >= 0) begin
      expect_block_at(block, 0, link_pair + BLOCK * (block - link_block), "load during traffic", good);
      if (good) step($sformatf("block %0d after the loads equals expect_frozen_even", block));
    end
    expect_register(FIFO_OVERFLOWS, 0, "profiles");
    lost_replay_answers();
  endtask

  task automatic test_backpressure();
    longint skipped;
    bit [31:0] status;
    bit [31:0] drops;
    int first;
    watchdog_us = 900.0;
    u_sink.ready_percent = 55;
    step("nominal clocks, trained taps, dec_ready random at 55%");
    bring_up_frozen(2, 16.0, 0.5, 0, u_cases.stream_static);
    write_register(IRQ_ENABLE, 32'h8);
    expect_blocks(0, 2, "random dec_ready");

    step("dec_ready toggling every cycle");
    u_sink.alternate = 1;
    expect_blocks(2, 1, "toggling dec_ready");
    u_sink.alternate = 0;

    step("dec_ready low for 110 us, then random at 70%");
    u_sink.ready_percent = 70;
    first = u_sink.blocks();
    u_sink.stall = 1;
    #110000;
    u_sink.stall = 0;
    walk_blocks(first + 3, "after the stall", skipped);
    #2000;
    read_register(METRIC_DROPS, drops);
    step($sformatf("%0d symbols skipped between blocks, METRIC_DROPS %0d", skipped, drops));
    if (skipped == 0) fail("a 110 us stall dropped no symbol");
    if (drops[15:0] != skipped) fail($sformatf("METRIC_DROPS %0d, but %0d symbols missing between blocks", drops[15:0], skipped));
    read_status(status);
    if (!status[METRIC_DROP]) fail("METRIC_DROP not set");
    if (irq !== 1'b1) fail("irq low with METRIC_DROP set and enabled");
    write_register(STATUS, 32'h8);
    read_status(status);
    if (status[METRIC_DROP]) fail("METRIC_DROP not cleared by writing 1");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high after METRIC_DROP was cleared");

    step("dec_ready low for 12 us: the spare bank absorbs it");
    first = u_sink.blocks();
    u_sink.stall = 1;
    #12000;
    u_sink.stall = 0;
    walk_blocks(first + 1, "after the short stall", skipped);
    if (skipped != 0) fail($sformatf("a 12 us stall lost %0d symbols", skipped));
    expect_register(METRIC_DROPS, drops, "after the short stall");
    read_status(status);
    if (status[METRIC_DROP]) fail("METRIC_DROP set by a short stall");
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    bit [31:0] status;
    bit error;
    int waits;
    int waits_write;
    int waits_read;
    int waits_slip;
    int waits_save;
    int waits_test;
    word_list first_taps;
    word_list second_taps;
    bit [11:0] writable [5];
    bit [11:0] others [3];
    bit [31:0] masks [5];
    bit [31:0] patterns [6];
    realtime start;
    real peak;
    watchdog_us = 900.0;
    u_rx.set_free(16.0, 0.5);
    u_sink.ready_percent = 100;
    u_ahb.random_attributes = 1;

    step("IRQ_ENABLE write in the first hclk cycle after hresetn");
    #200;
    @(negedge core_clk);
    core_rst_n = 1;
    #300;
    @(posedge hclk);
    #1;
    hresetn = 1;
    u_ahb.single(1, IRQ_ENABLE, 3'd2, 32'h5, 1, data, error, waits);
    if (error || u_ahb.aborted) fail("first transfer after hresetn not taken");
    expect_register(IRQ_ENABLE, 32'h5, "first transfer after hresetn");
    wait_config();

    step("reset values");
    pulse_hresetn();
    expect_reset_values("after hresetn");
    expect_register(FIFO_OVERFLOWS, 0, "after hresetn");
    expect_register(METRIC_DROPS, 0, "after hresetn");
    expect_register(ERROR_POWER, 0, "after hresetn");
    wait_config();
    expect_register(STATUS, 0, "STATUS at rest");

    step("ID read in the first hclk cycle after hresetn");
    pulse_hresetn_with(0, ID, 0, data, error);
    if (error || data != (32'hDE0D_0000 | TAPS)) fail($sformatf("first read after hresetn returned %08h, error %0b", data, error));
    wait_config();

    step("write to ID in the first hclk cycle after hresetn");
    pulse_hresetn_with(1, ID, 32'h0, data, error);
    if (!error) fail("write to ID in the first hclk cycle after hresetn ended OKAY");
    expect_register(ID, 32'hDE0D_0000 | TAPS, "after a write to ID in the first hclk cycle");
    wait_config();

    step("TAP_DATA write in the first hclk cycle after hresetn");
    pulse_hresetn_with(1, TAP_DATA, 32'h1234_ABCD, data, error);
    if (error) fail("TAP_DATA write in the first hclk cycle after hresetn ended with ERROR");
    read_tap_word(0, data);
    if (data != 32'h1234_ABCD) fail($sformatf("TAP_DATA written in the first hclk cycle reads %08h", data));
    wait_config();

    step("write and read back every RW register");
    writable = '{CTRL, MU, LOOP_GAIN, IRQ_ENABLE, TAP_ADDR};
    others = '{IRQ_ENABLE, TAP_ADDR, STATUS};
    masks = '{32'h3, 32'hF, 32'hF0F, 32'h1F, 32'hFF};
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hAAAA_AAAA, 32'h5555_5555, $urandom, $urandom};
    foreach (writable[r]) begin
      foreach (patterns[n]) begin
        write_register(writable[r], patterns[n]);
        expect_register(writable[r], patterns[n] & masks[r], "read back");
      end
    end
    write_register(CTRL, 0);
    write_register(MU, 6);
    write_register(LOOP_GAIN, 32'h0C06);
    write_register(IRQ_ENABLE, 0);
    expect_register(CMD, 0, "CMD read");
    wait_config();

    step("ERROR for read-only writes, sizes, alignment and unmapped addresses");
    write_tap_word(0, 32'h0BAD_F00D);
    expect_bus_error(1, ID, 3'd2, "read-only");
    expect_bus_error(1, FIFO_OVERFLOWS, 3'd2, "read-only");
    expect_bus_error(1, METRIC_DROPS, 3'd2, "read-only");
    expect_bus_error(1, ERROR_POWER, 3'd2, "read-only");
    expect_register(ID, 32'hDE0D_0000 | TAPS, "after a write to ID");
    expect_register(FIFO_OVERFLOWS, 0, "after a write");
    expect_register(METRIC_DROPS, 0, "after a write");
    expect_register(ERROR_POWER, 0, "after a write");
    foreach (patterns[n]) begin
      bit [2:0] size;
      size = n == 0 ? 3'd0 : n == 1 ? 3'd1 : n == 2 ? 3'd3 : 3'($urandom_range(4, 7));
      expect_bus_error(1, CTRL, size, "size");
      expect_bus_error(0, CTRL, size, "size");
      expect_bus_error(1, TAP_DATA, size, "size");
      expect_bus_error(0, TAP_DATA, size, "size");
      expect_bus_error(1, CMD, size, "size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_bus_error(1, CTRL + offset, 3'd2, "alignment");
      expect_bus_error(0, CTRL + offset, 3'd2, "alignment");
      expect_bus_error(1, TAP_DATA + offset, 3'd2, "alignment");
      expect_bus_error(1, CMD + offset, 3'd2, "alignment");
    end
    foreach (patterns[n]) begin
      bit [11:0] address;
      address = n == 0 ? 12'h030 : n == 1 ? 12'h0FC : n == 2 ? 12'h800 : n == 3 ? 12'hFFC : 12'h030 + 4 * 12'($urandom_range(0, 1000));
      expect_bus_error(1, address, 3'd2, "unmapped");
      expect_bus_error(0, address, 3'd2, "unmapped");
    end
    expect_register(CTRL, 0, "after refused writes");
    expect_register(TAP_ADDR, 0, "after refused writes");
    read_tap_word(0, data);
    if (data != 32'h0BAD_F00D) fail($sformatf("a refused TAP_DATA write changed word 0 to %08h", data));
    read_status(status);
    if (status[REPLAY_BUSY] || status[CMD_DROPPED]) fail("a refused CMD write started a command");

    step("IDLE and BUSY transfers, unselected and pipelined transfers");
    u_ahb.clear();
    u_ahb.add(0, 1, 0, CTRL, 3'd2, 0);
    u_ahb.add(1, 1, 1, MU, 3'd2, 32'h3);
    u_ahb.add(2, 1, 0, ID, 3'd2, 0);
    u_ahb.add(1, 1, 0, CTRL, 3'd2, 0);
    u_ahb.add(0, 1, 1, MU, 3'd2, 32'h3);
    u_ahb.start(0);
    if (u_ahb.list_rdata[2] != (32'hDE0D_0000 | TAPS)) fail("ID read between IDLE and BUSY transfers");
    expect_register(MU, 6, "after IDLE and BUSY writes");
    u_ahb.clear();
    u_ahb.add(2, 0, 1, CTRL, 3'd2, 32'h3);
    u_ahb.start(0);
    expect_register(CTRL, 0, "after an unselected write");
    u_ahb.clear();
    u_ahb.add(2, 1, 1, CTRL, 3'd2, 32'h2);
    u_ahb.add(2, 1, 0, CTRL, 3'd2, 0);
    u_ahb.add(2, 1, 1, MU, 3'd2, 32'h9);
    u_ahb.add(2, 1, 0, MU, 3'd2, 0);
    u_ahb.add(2, 1, 1, ID, 3'd2, 0);
    u_ahb.add(2, 1, 0, ID, 3'd2, 0);
    u_ahb.add(2, 1, 1, TAP_ADDR, 3'd2, 32'h41);
    u_ahb.add(2, 1, 1, TAP_DATA, 3'd2, 32'hFACE_0041);
    u_ahb.add(2, 1, 0, TAP_DATA, 3'd2, 0);
    u_ahb.add(2, 1, 0, TAP_ADDR, 3'd2, 0);
    u_ahb.start(0);
    if (u_ahb.list_rdata[1] != 2) fail($sformatf("CTRL read right after its write returned %08h", u_ahb.list_rdata[1]));
    if (u_ahb.list_rdata[3] != 9) fail($sformatf("MU read right after its write returned %08h", u_ahb.list_rdata[3]));
    if (!u_ahb.list_error[4]) fail("pipelined write to ID not refused");
    if (u_ahb.list_error[5] || u_ahb.list_rdata[5] != (32'hDE0D_0000 | TAPS)) fail("ID read after a refused write");
    if (u_ahb.list_rdata[8] != 32'hFACE_0041) fail($sformatf("pipelined TAP_DATA read returned %08h", u_ahb.list_rdata[8]));
    if (u_ahb.list_rdata[9] != 32'h41) fail($sformatf("TAP_ADDR read returned %08h", u_ahb.list_rdata[9]));
    for (int n = 0; n < 10; n++) if (n != 4 && u_ahb.list_error[n]) fail($sformatf("pipelined transfer %0d ended with ERROR", n));
    write_register(CTRL, 0);
    write_register(MU, 6);
    wait_config();

    step("hready low from another slave holds the address phase");
    u_ahb.other_stall = 1;
    fork
      u_ahb.single(1, ID, 3'd2, 0, 0, data, error, waits);
      begin
        repeat (4) begin
          @(negedge hclk);
          if (hresp || !hreadyout) fail("slave answered a transfer while hready was low");
        end
        u_ahb.other_stall = 0;
      end
    join
    if (!error) fail("write to ID after hready rose not refused");

    step("wait states on commands");
    bus(1, TAP_DATA, 3'd2, 32'h7777_0000, data, error, waits_write);
    bus(0, TAP_DATA, 3'd2, 0, data, error, waits_read);
    if (data != 32'h7777_0000) fail($sformatf("TAP_DATA read back %08h", data));
    command(SLIP, 0, 0, error, waits_slip);
    if (error) fail("SLIP ended with ERROR");
    command(SAVE, 7, 0, error, waits_save);
    if (error) fail("SAVE ended with ERROR");
    step($sformatf("wait states: TAP_DATA write %0d, read %0d, SLIP %0d, SAVE %0d", waits_write, waits_read, waits_slip, waits_save));
    if (waits_write == 0 || waits_read == 0 || waits_slip == 0 || waits_save == 0) fail("a command completed without wait states");
    if (waits_save * 20.0 < waits_slip * 20.0 + TAPS * core_period_ns() - 40.0)
      fail("SAVE acknowledged before its words can have been written");

    step("CONFIG_PENDING during a configuration transfer");
    u_ahb.clear();
    u_ahb.add(2, 1, 1, MU, 3'd2, 32'h7);
    u_ahb.add(2, 1, 0, STATUS, 3'd2, 0);
    u_ahb.start(0);
    if (!u_ahb.list_rdata[1][CONFIG_PENDING]) fail("CONFIG_PENDING clear right after a MU write");
    wait_config();
    write_register(MU, 6);
    wait_config();

    // Only CTRL, MU and LOOP_GAIN form the configuration, so other writes send nothing
    step("CONFIG_PENDING stays clear after writes to IRQ_ENABLE, TAP_ADDR and STATUS");
    foreach (others[n]) begin
      u_ahb.clear();
      u_ahb.add(2, 1, 1, others[n], 3'd2, 32'h0);
      u_ahb.add(2, 1, 0, STATUS, 3'd2, 0);
      u_ahb.add(2, 1, 0, STATUS, 3'd2, 0);
      u_ahb.start(0);
      if (u_ahb.list_rdata[1][CONFIG_PENDING] || u_ahb.list_rdata[2][CONFIG_PENDING])
        fail($sformatf("CONFIG_PENDING set after a write to 0x%03h", others[n]));
    end

    step("REPLAY refused while the record is empty");
    clear_sticky();
    command(REPLAY, 0, 1, error, waits);
    if (!error) fail("REPLAY accepted with RECORD_FULL clear");
    read_status(status);
    if (status[CMD_DROPPED] || status[REPLAY_BUSY] || status[REPLAY_LOST])
      fail($sformatf("refused REPLAY left STATUS %08h", status));

    step("traffic with the trained taps, REPLAY with pass count 0");
    write_profile(0, u_cases.profile_trained);
    run_command(LOAD, 0, 0, "LOAD 0");
    start_converter(u_cases.stream_static, 0);
    wait_status_bit(RECORD_FULL, 1, 25.0, "RECORD_FULL");
    run_command(REPLAY, 0, 0, "REPLAY 0");
    start = $realtime;
    command(REPLAY, 0, 1, error, waits);
    if (!error) fail("REPLAY accepted during a replay");
    command(SLIP, 0, 0, error, waits);
    if (!error) fail("SLIP accepted during a replay");
    command(LOAD, 0, 0, error, waits);
    if (error) fail("LOAD refused during a replay");
    read_status(status);
    if (!status[REPLAY_BUSY]) fail("REPLAY_BUSY clear after a LOAD during the replay");
    wait_status_bit(REPLAY_BUSY, 0, 20.0, "end of REPLAY 0");
    step($sformatf("REPLAY with pass count 0 busy for %0.2f us", ($realtime - start) / 1000.0));
    if ($realtime - start > pass_ns() + 1500.0 || $realtime - start < pass_ns() - 1000.0)
      fail($sformatf("REPLAY 0 busy for %0.2f us, one pass is %0.2f us", ($realtime - start) / 1000.0, pass_ns() / 1000.0));
    wait_status_bit(RECORD_FULL, 1, 25.0, "RECORD_FULL after REPLAY 0");
    run_command(REPLAY, 0, 2, "REPLAY 2");
    watch_replay(2, "REPLAY 2", peak);

    // Four passes need bit 2 of the pass count
    wait_status_bit(RECORD_FULL, 1, 25.0, "RECORD_FULL after REPLAY 2");
    run_command(REPLAY, 0, 4, "REPLAY 4");
    watch_replay(4, "REPLAY 4", peak);

    step("TIMING_LOST from rx_rst_n");
    clear_sticky();
    u_rx.pulse_reset(RX_RESET_NS, 0, 0.0);
    #2000;
    read_status(status);
    if (status[4:0] != 5'b00010) fail($sformatf("sticky bits %05b after rx_rst_n, expected 00010", status[4:0]));

    step("FIFO_OVERFLOW and METRIC_DROP: rx_fclk at 10 ns with dec_ready low");
    u_sink.stall = 1;
    u_rx.set_free(10.0, 0.5);
    #65000;
    u_rx.set_free(16.0, 0.5);
    u_sink.stall = 0;
    #3000;
    read_status(status);
    if (status[4:0] != 5'b01011) fail($sformatf("sticky bits %05b, expected 01011", status[4:0]));
    read_register(FIFO_OVERFLOWS, data);
    if (data == 0) fail("FIFO_OVERFLOWS still 0 after rx_fclk ran at 10 ns");
    read_register(METRIC_DROPS, data);
    if (data == 0) fail("METRIC_DROPS still 0 after 65 us with dec_ready low");

    step("CMD_DROPPED from core_rst_n during a SAVE");
    fork
      command(SAVE, 6, 0, error, waits);
      begin
        @(u_ahb.address_taken);
        #10;
        pulse_core_reset(CORE_RESET_NS);
      end
    join
    if (!error) fail("SAVE caught by core_rst_n ended OKAY");
    wait_config();
    read_status(status);
    if (status[4:0] != 5'b01111) fail($sformatf("sticky bits %05b, expected 01111", status[4:0]));
    expect_register(FIFO_OVERFLOWS, 0, "count after core_rst_n");
    expect_register(METRIC_DROPS, 0, "count after core_rst_n");

    step("irq for each IRQ_ENABLE bit, and clearing one bit at a time");
    for (int n = 0; n < 4; n++) begin
      write_register(IRQ_ENABLE, 1 << n);
      repeat (2) @(posedge hclk);
      if (irq !== 1'b1) fail($sformatf("irq low with STATUS bit %0d set and enabled", n));
    end
    write_register(IRQ_ENABLE, 1 << REPLAY_LOST);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE bit 4 alone and REPLAY_LOST clear");
    write_register(IRQ_ENABLE, 0);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    write_register(STATUS, 32'h0);
    write_register(STATUS, 32'hF00);
    read_status(status);
    if (status[3:0] != 4'hF) fail("writing 0 or level bits cleared a sticky bit");
    write_register(IRQ_ENABLE, 32'hF);
    for (int n = 0; n < 4; n++) begin
      write_register(STATUS, 1 << n);
      read_status(status);
      if (status[3:0] != (4'hF << (n + 1))) fail($sformatf("after clearing bit %0d the sticky bits are %04b", n, status[3:0]));
      repeat (2) @(posedge hclk);
      if (irq !== (n < 3)) fail($sformatf("irq %0b after clearing bit %0d", irq, n));
    end

    step("ERROR_POWER reads 0 after a core reset with rx_rst_n held");
    u_rx.assert_reset();
    #1000;
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    repeat (20) @(posedge hclk);
    expect_register(FIFO_OVERFLOWS, 0, "after core_rst_n");
    expect_register(METRIC_DROPS, 0, "after core_rst_n");
    expect_register(ERROR_POWER, 0, "after core_rst_n");
    read_status(status);
    if (status[RECORD_FULL] || status[REPLAY_BUSY]) fail($sformatf("STATUS %08h after core_rst_n", status));

    step("CORE_IN_RESET and ERROR responses while core_rst_n is low");
    core_rst_n = 0;
    #400;
    read_status(status);
    if (!status[CORE_IN_RESET]) fail("CORE_IN_RESET clear while core_rst_n is low");
    bus(0, TAP_DATA, 3'd2, 0, data, error, waits);
    if (!error) fail("TAP_DATA read accepted while core_rst_n is low");
    command(SAVE, 6, 0, error, waits);
    if (!error) fail("SAVE accepted while core_rst_n is low");
    expect_register(MU, 6, "while core_rst_n is low");
    core_rst_n = 1;
    wait_config();
    read_status(status);
    if (status[CORE_IN_RESET]) fail("CORE_IN_RESET set after core_rst_n rose");

    step("configuration sent again after core_rst_n: LMS on, MU 8, LOOP_GAIN 0x0B07");
    start_converter(u_cases.stream_static, 0);
    write_register(CTRL, 1);
    write_register(MU, 8);
    write_register(LOOP_GAIN, 32'h0B07);
    wait_config();
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    expect_register(CTRL, 1, "after core_rst_n");
    expect_register(MU, 8, "after core_rst_n");
    expect_register(LOOP_GAIN, 32'h0B07, "after core_rst_n");
    run_command(SAVE, 6, 0, "SAVE 6");
    read_profile(6, first_taps);
    #5000;
    run_command(SAVE, 6, 0, "SAVE 6");
    read_profile(6, second_taps);
    if (first_taps == second_taps) fail("taps did not adapt after core_rst_n with LMS_ENABLE set");

    step("configuration sent again after hresetn: reset values, LMS off");
    pulse_hresetn();
    wait_config();
    expect_reset_values("after hresetn with traffic");
    run_command(SAVE, 6, 0, "SAVE 6");
    read_profile(6, first_taps);
    #5000;
    run_command(SAVE, 6, 0, "SAVE 6");
    read_profile(6, second_taps);
    if (first_taps != second_taps) fail("taps still adapting after hresetn cleared LMS_ENABLE");

    // Stop traffic first, because test_mode also deselects the SRAMs
    step("test_mode: hresetn bypasses its synchronizer, so the first transfer after it waits less");
    u_rx.assert_reset();
    u_sink.stall = 1;
    #1000;
    pulse_hresetn_counted(ID, data, error, waits);
    if (error || data != (32'hDE0D_0000 | TAPS)) fail($sformatf("ID read after hresetn returned %08h, error %0b", data, error));
    wait_config();
    test_mode = 1;
    pulse_hresetn_counted(ID, data, error, waits_test);
    if (error || data != (32'hDE0D_0000 | TAPS))
      fail($sformatf("ID read after hresetn in test_mode returned %08h, error %0b", data, error));
    wait_config();
    test_mode = 0;
    step($sformatf("first ID read after hresetn: %0d wait states, %0d in test_mode", waits, waits_test));
    if (waits_test >= waits) fail("the first transfer after hresetn waits as long in test_mode as without it");
  endtask

  // Pulse hresetn and read in the first hclk cycle after it, counting the wait states
  task automatic pulse_hresetn_counted(input bit [11:0] address, output bit [31:0] rdata, output bit error,
                                       output int waits);
    @(posedge hclk);
    #1;
    hresetn = 0;
    #(H_RESET_NS);
    hresetn = 1;
    u_ahb.single(0, address, 3'd2, 0, 1, rdata, error, waits);
    if (u_ahb.aborted) fail("first transfer after hresetn aborted");
  endtask

  // Pulse hresetn and start a transfer in the first hclk cycle after it
  task automatic pulse_hresetn_with(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                    output bit [31:0] rdata, output bit error);
    int waits;
    @(posedge hclk);
    #1;
    hresetn = 0;
    #(H_RESET_NS);
    hresetn = 1;
    u_ahb.single(write, address, 3'd2, wdata, 1, rdata, error, waits);
    if (u_ahb.aborted) fail("first transfer after hresetn aborted");
  endtask

  // Check the core after its reset
  task automatic expect_core_restarted(input string what);
    bit [31:0] status;
    wait_config();
    read_status(status);
    if (status[REPLAY_BUSY]) fail($sformatf("%s: REPLAY_BUSY set", what));
    if (status[RECORD_FULL]) fail($sformatf("%s: RECORD_FULL set soon after core_rst_n", what));
    if (status[CMD_DROPPED]) fail($sformatf("%s: CMD_DROPPED set with no command pending", what));
    expect_register(FIFO_OVERFLOWS, 0, what);
    expect_register(METRIC_DROPS, 0, what);
  endtask

  // Load the trained taps again and find the pairing in the first clean block
  task automatic expect_pairing_after_load(input bit odd, input string what);
    realtime start;
    int block;
    bit found_odd;
    longint pair;
    write_register(CTRL, 0);
    wait_config();
    run_command(LOAD, 0, 0, {what, ": LOAD"});
    start = $realtime;
    wait_block_after(start + 34000.0, 120.0, what, block);
    if (block < 0) return;
    locate_block(block, what, found_odd, pair);
    if (pair < 0) return;
    if (found_odd != odd) fail($sformatf("%s: block %0d on the %s pairing", what, block, found_odd ? "odd" : "even"));
    link_odd = found_odd;
    link_pair = pair + BLOCK;
    link_block = block + 1;
    step($sformatf("%s: block %0d on the %s pairing from pair %0d", what, block, found_odd ? "odd" : "even", pair));
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] status;
    bit error;
    int waits;
    int first;
    int block;
    longint sample;
    longint skipped;
    word_list source;
    word_list target;
    word_list profile;
    watchdog_us = 1800.0;
    u_sink.ready_percent = 80;
    step("nominal clocks, trained taps in profile 0, traffic running");
    bring_up_frozen(0, 16.0, 0.5, 0, u_cases.stream_static);
    expect_blocks(0, 1, "before the resets");

    // Reset the core alone
    step("run the phase loop for a while so that the NCO phase is not zero");
    write_register(CTRL, 2);
    #10000;
    step("core_rst_n alone for 160 ns in mid-traffic, from random registers");
    randomize_registers(0, 0);
    #($urandom_range(2000, 20000));
    fork
      pulse_core_reset(CORE_RESET_NS);
      begin
        repeat (3) @(posedge hclk);
        bus(0, TAP_DATA, 3'd2, 0, data, error, waits);
        if (!error) fail("TAP_DATA read accepted during core_rst_n");
      end
    join
    bus(0, STATUS, 3'd2, 0, status, error, waits);
    if (error) fail("STATUS read in the first hclk cycle after core_rst_n ended with ERROR");
    expect_registers("after core_rst_n");
    expect_core_restarted("after core_rst_n");
    expect_taps(7, centre_spike(), "taps after core_rst_n");
    expect_pairing_after_load(link_odd, "after core_rst_n");
    read_status(status);
    if (!status[RECORD_FULL]) fail("RECORD_FULL clear long after core_rst_n");

    // Reset rx_fclk alone
    step("rx_rst_n alone for 128 ns in mid-traffic");
    write_register(IRQ_ENABLE, $urandom_range(31) | 32'h2);
    rx_reset_to_phase(1'($urandom), "rx_rst_n alone");
    slipped_rx_resets();

    // Reset hclk alone
    step("hresetn alone for 160 ns in mid-traffic, from random registers");
    randomize_registers(0, 0);
    first = u_sink.blocks();
    #($urandom_range(2000, 20000));
    pulse_hresetn_with(1, IRQ_ENABLE, 32'h9, data, error);
    if (error) fail("IRQ_ENABLE write in the first hclk cycle after hresetn ended with ERROR");
    read_status(status);
    if (irq !== |(status[4:0] & 5'h09)) fail("irq does not follow STATUS and IRQ_ENABLE after hresetn");
    expect_register(IRQ_ENABLE, 9, "first transfer after hresetn");
    write_register(IRQ_ENABLE, 0);
    expect_reset_values("after hresetn alone");
    read_status(status);
    if (status[4:0] != 0) fail($sformatf("sticky bits %05b after hresetn", status[4:0]));
    wait_config();
    walk_blocks(first + 1, "across hresetn", skipped);
    if (skipped != 0) fail("hresetn alone interrupted the metric stream");

    // Reset all three together
    step("all three resets together at minimum length, from random registers");
    randomize_registers(1, 1);
    #($urandom_range(2000, 20000));
    fork
      pulse_core_reset(CORE_RESET_NS);
      u_rx.pulse_reset_now(RX_RESET_NS);
      begin
        hresetn = 0;
        #(H_RESET_NS);
        @(posedge hclk);
        #1;
        hresetn = 1;
      end
    join
    sample = u_rx.first_paired_sample();
    expect_reset_values("after all resets");
    expect_core_restarted("after all resets");
    expect_taps(7, centre_spike(), "taps after all resets");
    expect_pairing_after_load(sample_parity(sample), "after all resets");

    // Sweep resets over crossings
    step("rx_rst_n at 8 positions across two pair writes");
    for (int k = 0; k < 8; k++) begin
      clear_sticky();
      u_rx.wait_rising_modulo(2, 0);
      #(2.0 + 8.0 * k);
      u_rx.pulse_reset_now(RX_RESET_NS);
      bus(0, STATUS, 3'd2, 0, status, error, waits);
      #2000;
      read_status(status);
      if (!status[TIMING_LOST] || status[FIFO_OVERFLOW])
        fail($sformatf("rx_rst_n at position %0d: STATUS %08h", k, status));
    end
    sample = u_rx.first_paired_sample();
    first = u_sink.blocks();
    wait_block_after($realtime + 34000.0, 120.0, "after the rx_rst_n sweep", block);
    if (block >= 0) begin
      bit found_odd;
      longint pair;
      locate_block(block, "after the rx_rst_n sweep", found_odd, pair);
      if (pair >= 0 && found_odd != sample_parity(sample))
        fail($sformatf("after the rx_rst_n sweep: block on the %s pairing, pairing restarted at sample %0d",
                       found_odd ? "odd" : "even", sample));
      link_odd = found_odd;
      link_pair = pair + BLOCK;
      link_block = block + 1;
    end

    step("core_rst_n at 6 core cycles across a pair crossing");
    for (int k = 0; k < 6; k++) begin
      u_rx.wait_rising_modulo(2, 0);
      repeat (k) @(posedge core_clk);
      #(core_period_ns() / 2.0);
      pulse_core_reset(CORE_RESET_NS);
      expect_core_restarted($sformatf("core_rst_n at cycle %0d", k));
      read_status(status);
      if (status[FIFO_OVERFLOW]) fail($sformatf("core_rst_n at cycle %0d: FIFO_OVERFLOW", k));
    end
    expect_pairing_after_load(link_odd, "after the core_rst_n sweep");

    step("hresetn in each hclk cycle of a SAVE handshake");
    write_profile(5, random_taps());
    for (int k = 0; k < 10; k++) begin
      int source_profile;
      bit [31:0] first_word;
      source_profile = k % 2 == 0 ? 0 : 5;
      read_profile(source_profile, source);
      read_profile(3, target);
      run_command(LOAD, source_profile, 0, "LOAD before the SAVE");
      fork
        command(SAVE, 3, 0, error, waits);
        begin
          @(u_ahb.address_taken);
          repeat (k) @(posedge hclk);
          #1;
          hresetn = 0;
          #(H_RESET_NS);
          hresetn = 1;
        end
      join
      u_ahb.single(0, TAP_DATA, 3'd2, 0, 1, first_word, error, waits);
      if (error || first_word != u_cases.profile_trained[0])
        fail($sformatf("hresetn at cycle %0d: TAP_DATA read in the first hclk cycle returned %08h, error %0b", k, first_word, error));
      #2000;
      read_profile(3, profile);
      if (profile != source && profile != target)
        fail($sformatf("hresetn at cycle %0d of SAVE: profile 3 partly saved:%s", k, words_text(profile)));
      else step($sformatf("hresetn at cycle %0d of SAVE: profile %s", k, profile == source ? "saved" : "unchanged"));
      wait_config();
    end

    step("core_rst_n in each core cycle of a configuration transfer");
    for (int k = 0; k < 8; k++) begin
      write_register(MU, $urandom_range(15));
      repeat (k) @(posedge core_clk);
      pulse_core_reset(CORE_RESET_NS);
      wait_config();
      read_tap_word(0, data);
    end

    step("hresetn in each hclk cycle of a configuration transfer");
    for (int k = 0; k < 8; k++) begin
      write_register(CTRL, 1);
      repeat (k) @(posedge hclk);
      #1;
      hresetn = 0;
      #(H_RESET_NS);
      hresetn = 1;
      wait_config();
      expect_register(CTRL, 0, "after hresetn in a configuration transfer");
      read_tap_word(0, data);
    end
    expect_pairing_after_load(link_odd, "end of the resets");

    gains_through_hresetn();
    configuration_through_hresetn();
  endtask

  // With the centre spike, the constant sample (4, 29) leaves e = (-192, 206) and a phase error
  // of 398 at table step 0 (COS 511, SIN 1). That moves the NCO by nothing at KP_SHIFT and
  // KI_SHIFT 15, but by 25,472 a symbol at KP_SHIFT 0. ERROR_POWER settles at 256 times 79,300
  // plus at most 255, and any later change of the table step moves it.
  task automatic gains_through_hresetn();
    localparam real SETTLED = 256.0 * 79300.0;
    word_list samples;
    real settled_power;
    real later_power;
    samples = {(32'd29 << 10) | 32'd4};
    step("hresetn with the phase loop on at KP_SHIFT and KI_SHIFT 15, constant samples");
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    write_register(LOOP_GAIN, 32'h0F0F);
    write_register(CTRL, 2);
    wait_config();
    start_converter(samples, 0);
    #(4000 * 32.0);
    read_error_power(settled_power);
    if (settled_power < SETTLED || settled_power > SETTLED + 255.0)
      fail($sformatf("constant samples: ERROR_POWER %0d, expected %0.0f to %0.0f", longint'(settled_power), SETTLED,
                     SETTLED + 255.0));
    pulse_hresetn();
    wait_config();
    #(500 * 32.0);
    read_error_power(later_power);
    step($sformatf("ERROR_POWER %0d before hresetn, %0d after it with the loop off", longint'(settled_power),
                   longint'(later_power)));
    if (later_power != settled_power)
      fail("ERROR_POWER changed across hresetn, so the NCO moved while the core kept its configuration");

    // Every phase step is 0 here, so the phase advance is 0 and no jump correction may turn the NCO
    step("loop on at KP_SHIFT and KI_SHIFT 15 through a 2-pass replay: ERROR_POWER must not move");
    write_register(LOOP_GAIN, 32'h0F0F);
    write_register(CTRL, 2);
    wait_config();
    #(1000 * 32.0);
    replay_on_constant(2, settled_power);
  endtask

  // Replay with ERROR_POWER read throughout, which must keep its value
  task automatic replay_on_constant(input int passes, input real expected);
    bit [31:0] status;
    real power;
    real lowest;
    real highest;
    realtime start;
    wait_status_bit(RECORD_FULL, 1, 25.0, "constant samples: RECORD_FULL");
    read_error_power(power);
    lowest = power;
    highest = power;
    run_command(REPLAY, 0, passes, $sformatf("constant samples: REPLAY %0d", passes));
    start = $realtime;
    do begin
      read_status(status);
      read_error_power(power);
      if (power < lowest) lowest = power;
      if (power > highest) highest = power;
    end while (status[REPLAY_BUSY] && $realtime - start < passes * pass_ns() + 5000.0);
    #(700 * 32.0);
    read_error_power(power);
    if (power < lowest) lowest = power;
    if (power > highest) highest = power;
    step($sformatf("constant samples: ERROR_POWER from %0d to %0d through the replay, %0d before it",
                   longint'(lowest), longint'(highest), longint'(expected)));
    if (lowest != expected || highest != expected)
      fail($sformatf("constant samples: ERROR_POWER moved from %0d to between %0d and %0d through a replay",
                     longint'(expected), longint'(lowest), longint'(highest)));
  endtask

  // Keep the expected tap store
  bit [31:0] store [256];
  bit        known [256];
  bit [31:0] store_pending = 0;
  realtime   command_taken = 0;

  task automatic store_write(input int address, input bit [31:0] data);
    write_tap_word(address, data);
    store[address] = data;
    known[address] = 1;
  endtask

  task automatic expect_store(input string what);
    int wrong;
    wrong = 0;
    for (int address = 0; address < 256; address++) begin
      bit [31:0] data;
      if (!known[address]) continue;
      read_tap_word(address, data);
      if (data != store[address]) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("%s: tap store word %0d is %08h, expected %08h", what, address, data, store[address]));
      end
    end
    step($sformatf("%s: %0d tap store words checked, %0d wrong", what, 256, wrong));
  endtask

  // One command caught by core_rst_n a number of core cycles after its address phase
  task automatic command_under_reset(input int kind, input int cycles, output bit error, output bit [31:0] rdata,
                                     output realtime asserted, output realtime ended);
    int waits;
    bit [31:0] wdata;
    bit [11:0] address;
    address = kind <= SLIP ? CMD : TAP_DATA;
    wdata = kind == SAVE ? command_word(SAVE, 3, 0) : kind == LOAD ? command_word(LOAD, 2, 0)
          : kind == REPLAY ? command_word(REPLAY, 0, 1) : $urandom;
    if (kind == 5) store_pending = wdata;
    asserted = 0;
    fork
      begin
        u_ahb.single(kind == 6 ? 0 : 1, address, 3'd2, wdata, 0, rdata, error, waits);
        ended = $realtime;
        command_taken = u_ahb.list_taken[0];
      end
      if (cycles >= 0) begin
        @(u_ahb.address_taken);
        repeat (cycles) @(posedge core_clk);
        #(core_period_ns() / 2.0);
        asserted = $realtime;
        pulse_core_reset(CORE_RESET_NS);
      end
    join
  endtask

  task automatic test_cmdreset();
    string names [7];
    int kinds [5];
    word_list other;
    word_list target;
    word_list taps;
    bit [31:0] status;
    bit [31:0] rdata;
    bit [31:0] data;
    bit error;
    bit first_error;
    int waits;
    int length;
    realtime asserted;
    realtime ended;
    watchdog_us = 2500.0;
    names = '{"", "SAVE", "LOAD", "REPLAY", "SLIP", "TAP_DATA write", "TAP_DATA read"};
    foreach (known[address]) known[address] = 0;
    kinds = '{SAVE, LOAD, REPLAY, 5, 6};
    u_sink.ready_percent = 100;
    bring_up_frozen(0, 16.0, 0.5, 0, u_cases.stream_static);
    for (int k = 0; k < TAPS; k++) begin
      store[k] = u_cases.profile_trained[k];
      known[k] = 1;
    end
    other = random_taps();
    for (int p = 1; p < 8; p++)
      for (int k = 0; k <= TAPS; k++) store_write(32 * p + k, p == 1 ? other[k % TAPS] : $urandom);
    wait_status_bit(RECORD_FULL, 1, 25.0, "record");

    foreach (kinds[n]) begin
      int kind;
      kind = kinds[n];
      write_register(TAP_ADDR, 32 * 4 + 1);
      command_under_reset(kind, -1, error, rdata, asserted, ended);
      if (error) fail($sformatf("%s without a reset ended with ERROR", names[kind]));
      if (kind == 5) store[32 * 4 + 1] = store_pending;
      if (kind == SAVE) for (int k = 0; k < TAPS; k++) store[96 + k] = u_cases.profile_trained[k];
      length = int'((ended - command_taken) / core_period_ns()) + 2;
      step($sformatf("%s takes %0d core cycles from its address phase, swept over %0d cycles", names[kind], length - 2, length));
      if (kind == REPLAY) wait_status_bit(REPLAY_BUSY, 0, 20.0, "REPLAY");

      for (int cycles = 0; cycles < length; cycles++) begin
        word_list source;
        source = cycles % 2 == 0 ? u_cases.profile_trained : other;
        if (kind == SAVE) begin
          run_command(LOAD, cycles % 2 == 0 ? 0 : 1, 0, "LOAD before SAVE");
          read_profile(3, target);
        end
        if (kind == REPLAY) wait_status_bit(RECORD_FULL, 1, 25.0, "record before REPLAY");
        write_register(TAP_ADDR, 32 * 4 + 1);
        clear_sticky();

        command_under_reset(kind, cycles, error, rdata, asserted, ended);

        // Access in the first hclk cycle after the release
        bus(0, TAP_DATA, 3'd2, 0, data, first_error, waits);
        if (!first_error && data != store[32 * 4 + 1] && !(kind == 5 && data == store_pending))
          fail($sformatf("%s, reset at cycle %0d: first TAP_DATA read returned %08h", names[kind], cycles, data));

        wait_config();
        read_status(status);
        if (status[CMD_DROPPED] != error)
          fail($sformatf("%s, reset at cycle %0d: hresp ERROR %0b but CMD_DROPPED %0b", names[kind], cycles, error, status[CMD_DROPPED]));
        if (cycles == 0 && !error) fail($sformatf("%s, reset half a cycle after the address phase: OKAY", names[kind]));
        if (ended < asserted && error) fail($sformatf("%s ended with ERROR before core_rst_n", names[kind]));

        case (kind)
          SAVE: begin
            read_profile(3, taps);
            for (int k = 0; k < TAPS; k++) begin
              if (taps[k] != target[k] && taps[k] != source[k])
                fail($sformatf("SAVE, reset at cycle %0d: word %0d of profile 3 is %08h, neither old %08h nor saved %08h",
                               cycles, k, taps[k], target[k], source[k]));
              else if (!error && taps[k] != source[k])
                fail($sformatf("SAVE, reset at cycle %0d: acknowledged but word %0d not saved", cycles, k));
              store[96 + k] = taps[k];
              known[96 + k] = 1;
            end
          end
          LOAD: begin
            expect_taps(7, centre_spike(), $sformatf("LOAD, reset at cycle %0d", cycles));
            for (int k = 0; k < TAPS; k++) begin
              store[224 + k] = k == CENTRE ? 32'h0000_4000 : 32'h0;
              known[224 + k] = 1;
            end
          end
          REPLAY: begin
            if (status[REPLAY_BUSY]) fail($sformatf("REPLAY, reset at cycle %0d: replay running after core_rst_n", cycles));
            if (error && status[REPLAY_LOST])
              fail($sformatf("REPLAY, reset at cycle %0d: dropped with ERROR but REPLAY_LOST set", cycles));
            if (!error)
              step($sformatf("REPLAY, reset at cycle %0d, %0.1f ns after the transfer ended: acknowledged, REPLAY_LOST %0b",
                             cycles, asserted - ended, status[REPLAY_LOST]));
            if (!error && !status[REPLAY_LOST])
              fail($sformatf("REPLAY, reset at cycle %0d, %0.1f ns after the transfer ended OKAY: REPLAY_LOST clear", cycles,
                             asserted - ended));
          end
          5: begin
            read_tap_word(32 * 4 + 1, data);
            if (data != store[32 * 4 + 1] && data != store_pending)
              fail($sformatf("TAP_DATA write, reset at cycle %0d: word reads %08h", cycles, data));
            else if (!error && data != store_pending)
              fail($sformatf("TAP_DATA write, reset at cycle %0d: acknowledged but not written", cycles));
            store[32 * 4 + 1] = data;
          end
          6: if (!error && rdata != store[32 * 4 + 1])
            fail($sformatf("TAP_DATA read, core_rst_n %0.1f ns after the address phase: OKAY with %08h, the word is %08h",
                           asserted - command_taken, rdata, store[32 * 4 + 1]));
          default: ;
        endcase
      end
      step($sformatf("%s swept", names[kind]));
      expect_store({names[kind], " sweep"});
    end

    replay_around_reset_edge();
    commands_through_hresetn();
  endtask

  // Sweep core_rst_n over a REPLAY so that the slave answers it in each hclk cycle around edge R,
  // where the slave acts on the reset. STATUS is read back to back after the transfer. Edges are
  // counted from H0, the hclk edge 1 ns before core_rst_n falls, and a transfer or read is
  // placed at the edge where the bench samples its end, one after the answer for OKAY and two
  // after it for ERROR. R is H0 + 3 or H0 + 4, so an OKAY ends at H0 + 5 at the latest and a
  // dropped REPLAY, answered at R + 1, ends at R + 3, H0 + 6 or H0 + 7.
  task automatic replay_around_reset_edge();
    localparam int READS = 10;
    bit [31:0] status;
    bit [31:0] reads [READS];
    int read_edges [READS];
    int okay_ends [$];
    int error_ends [$];
    bit dropped_now;
    realtime edge_zero;
    int length;
    int end_edge;
    int first_reset_read;
    int latest;
    int at_latest;
    int before_latest;

    step("REPLAY with core_rst_n placed so that its transfer ends in each hclk cycle around edge R");
    wait_status_bit(RECORD_FULL, 1, 25.0, "REPLAY around R: RECORD_FULL");
    u_ahb.clear();
    u_ahb.add(2, 1, 1, CMD, 3'd2, command_word(REPLAY, 0, 1));
    u_ahb.start(0);
    length = int'((u_ahb.list_end[0] - u_ahb.list_taken[0]) / 20.0 + 0.5);
    step($sformatf("REPLAY around R: the transfer takes %0d hclk cycles from its address phase", length));
    wait_status_bit(REPLAY_BUSY, 0, 20.0, "REPLAY around R: end of the replay");

    for (int cycles = length - 8; cycles <= length + 1; cycles++) begin
      wait_status_bit(RECORD_FULL, 1, 25.0, "REPLAY around R: RECORD_FULL");
      clear_sticky();
      u_ahb.clear();
      u_ahb.add(2, 1, 1, CMD, 3'd2, command_word(REPLAY, 0, 1));
      for (int n = 0; n < READS; n++) u_ahb.add(2, 1, 0, STATUS, 3'd2, 0);
      fork
        u_ahb.start(0);
        begin
          @(u_ahb.address_taken);
          repeat (cycles) @(posedge hclk);
          edge_zero = $realtime;
          #1;
          core_rst_n = 0;
          #(CORE_RESET_NS);
          core_rst_n = 1;
        end
      join

      // Keep the results before the next transfer reuses the list
      dropped_now = u_ahb.list_error[0];
      end_edge = int'((u_ahb.list_end[0] - edge_zero) / 20.0 + 0.5);
      for (int n = 0; n < READS; n++) begin
        reads[n] = u_ahb.list_rdata[n + 1];
        read_edges[n] = int'((u_ahb.list_end[n + 1] - edge_zero) / 20.0 + 0.5);
        if (u_ahb.list_error[n + 1]) fail($sformatf("REPLAY around R: STATUS read at H0 + %0d ended with ERROR", read_edges[n]));
      end

      // Check each read taken while core_rst_n is low, which rises 1 ns after H0 + 8
      first_reset_read = -99;
      for (int n = READS - 1; n >= 0; n--) if (reads[n][CORE_IN_RESET] && read_edges[n] <= 8) first_reset_read = read_edges[n];
      for (int n = 0; n < READS; n++) begin
        if (read_edges[n] > 8) continue;
        if (dropped_now) begin
          if (reads[n][REPLAY_BUSY] || reads[n][REPLAY_LOST])
            fail($sformatf("REPLAY dropped at H0 + %0d: STATUS %08h at H0 + %0d", end_edge, reads[n], read_edges[n]));
        end else if (reads[n][REPLAY_LOST] != reads[n][CORE_IN_RESET] || reads[n][REPLAY_BUSY] == reads[n][CORE_IN_RESET]
                     || reads[n][CMD_DROPPED])
          fail($sformatf("REPLAY OKAY at H0 + %0d: STATUS %08h at H0 + %0d, REPLAY_LOST and REPLAY_BUSY must change with CORE_IN_RESET",
                         end_edge, reads[n], read_edges[n]));
        if (read_edges[n] <= 2 && reads[n][CORE_IN_RESET])
          fail($sformatf("REPLAY around R: CORE_IN_RESET at H0 + %0d, before R", read_edges[n]));
        if (read_edges[n] >= 4 && !reads[n][CORE_IN_RESET])
          fail($sformatf("REPLAY around R: CORE_IN_RESET clear at H0 + %0d, after R", read_edges[n]));
      end

      // Check the outcome after the release
      wait_config();
      read_status(status);
      step($sformatf("core_rst_n %0d hclk cycles after the REPLAY address phase: %s at H0 + %0d, CORE_IN_RESET first read at H0 + %0d, STATUS %08h after the release",
                     cycles, dropped_now ? "ERROR" : "OKAY", end_edge, first_reset_read, status));
      if (dropped_now) begin
        error_ends.push_back(end_edge);
        if (end_edge < 6 || end_edge > 7)
          fail($sformatf("REPLAY dropped with its transfer ending at H0 + %0d, expected R + 3 (H0 + 6 or 7)", end_edge));
        if (!status[CMD_DROPPED] || status[REPLAY_LOST])
          fail($sformatf("REPLAY dropped at H0 + %0d: STATUS %08h, expected CMD_DROPPED set and REPLAY_LOST clear", end_edge, status));
      end else begin
        okay_ends.push_back(end_edge);
        if (end_edge > 5) fail($sformatf("REPLAY ended OKAY at H0 + %0d, after R + 1", end_edge));
        if (status[CMD_DROPPED] || !status[REPLAY_LOST])
          fail($sformatf("REPLAY OKAY at H0 + %0d: STATUS %08h, expected REPLAY_LOST set and CMD_DROPPED clear", end_edge, status));
      end
      if (status[REPLAY_BUSY]) fail($sformatf("REPLAY around R: replay running after the release, STATUS %08h", status));
    end

    // Relate the dropped transfers to the latest OKAY
    if (error_ends.size() == 0 || okay_ends.size() == 0) begin
      fail("REPLAY around R: the sweep gave no dropped REPLAY or no OKAY");
      return;
    end
    latest = error_ends[0] - 2;
    step($sformatf("REPLAY around R: %0d dropped, ending at H0 + %0d, so an OKAY can end up to H0 + %0d", error_ends.size(),
                   error_ends[0], latest));
    foreach (error_ends[n])
      if (error_ends[n] != error_ends[0]) fail($sformatf("REPLAY around R: dropped transfers end at H0 + %0d and H0 + %0d",
                                                        error_ends[0], error_ends[n]));
    at_latest = 0;
    before_latest = 0;
    foreach (okay_ends[n]) begin
      if (okay_ends[n] > latest) fail($sformatf("REPLAY around R: OKAY at H0 + %0d, after R + 1", okay_ends[n]));
      if (okay_ends[n] == latest) at_latest++;
      if (okay_ends[n] == latest - 1) before_latest++;
    end
    if (at_latest == 0 || before_latest == 0)
      fail($sformatf("REPLAY around R: the sweep gave no OKAY at H0 + %0d or at H0 + %0d", latest, latest - 1));
  endtask

  `include "demod_tb_handshake.svh"
  `include "demod_tb_recovery.svh"
