// Recovery after an rx_fclk reset in service

  localparam int  RECOVERY_PROFILE = 3;
  localparam real RECOVERY_FACTOR = 4.0;
  localparam real RECOVERY_LOCK_FACTOR = 2.0;
  localparam int  RECOVERY_SLIP_LIMIT = 250;
  localparam int  RECOVERY_SLIP_LEAD = 8;
  localparam int  RECOVERY_LOCK_SYMBOLS = 1024;
  localparam int  RECOVERY_PULL_IN = 256;
  localparam int  RECOVERY_SERVICE_END = 1000;
  localparam int  RECOVERY_SERIES_PAIRS = 256;
  localparam int  RECOVERY_AFTER_RETURN = 700;
  localparam real RECOVERY_PAIR_NS = 32.0;
  localparam bit [31:0] RESET_GAINS = 32'h0C06;
  localparam bit [31:0] TRACKING_GAINS = {20'b0, 4'(CASE_RECOVERY_KI_SHIFT), 4'b0, 4'(CASE_RECOVERY_KP_SHIFT)};
  // Keep plus44_quiet first. On release 2.2 its right pairing reads above 4 P0 and slips only at this
  // time in the run, because the bubble pattern of the free rx_fclk depends on when a restart falls.
  localparam string LOW_OFFSET_STREAMS [7] = '{"plus44_quiet", "zero_quiet", "plus64_quiet", "minus150_quiet",
                                              "zero", "plus64", "minus150"};

  typedef struct {
    string     name;
    bit        odd;
    bit [31:0] gain;
    int        service;
    int        delay;
    int        series;
    int        passes;
  } recovery_plan;

  typedef struct {
    longint reset_pair;
    longint full_pair;
    longint slip_pairs;
    real    trained;
    real    first;
    real    locked;
    real    after;
    real    series_low;
    real    series_high;
    int     service_wrong;
    int     service_compared;
    bit     slipped;
    bit     lost;
    bit     replayed;
    int     wrong;
    int     compared;
  } recovery_result;

  int    recovery_failures = 0;
  string recovery_table [$];

  // Poll with a delay rather than wait on the pair count. Verilator evaluates every wait
  // expression at each time step, and the task is inlined at each call.
  task automatic wait_live_pair(input longint pair);
    while (live_pair() < pair) #(RECOVERY_PAIR_NS / 4);
  endtask

  task automatic wait_record_restart(input string what);
    wait_status_bit(RECORD_FULL, 0, 2.0, {what, ": RECORD_FULL cleared"});
    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL"});
  endtask

  // Count the wrong decisions in service of the block that starts at pair HEAD, from the end of
  // the pull-in. The reset clears the pairs still in the FIFO, so the count stops 16 pairs short of it.
  function automatic int decisions_in_service(int block, word_list labels, longint reset_pair, output int compared);
    longint last;
    int wrong;
    wrong = 0;
    compared = 0;
    last = reset_pair - 16;
    if (last > HEAD + BLOCK) last = HEAD + BLOCK;
    for (longint pair = RECOVERY_PULL_IN; pair < last; pair++) begin
      compared++;
      if (hard_label(u_sink.word(block, int'(pair - HEAD))) != label_of_pair(labels, pair)) wrong++;
    end
    return wrong;
  endfunction

  // Restart from a profile with LMS and loop on at the given gains
  task automatic recovery_start(input word_list stream, input word_list profile, input bit [31:0] gain,
                                input string what);
    u_rx.assert_reset();
    write_register(LOOP_GAIN, gain);
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    write_profile(RECOVERY_PROFILE, profile);
    run_command(LOAD, RECOVERY_PROFILE, 0, {what, ": LOAD of the profile"});
    clear_sticky();
    start_converter(stream, 0);
  endtask

  // Run the recovery procedure of the specification once and measure it. The caller judges the
  // outcome, so that the trial can run the same sequence past the bars of the bench.
  task automatic recovery_run(input recovery_plan plan, input word_list stream, input word_list labels,
                              input word_list profile, output recovery_result result);
    string what;
    bit [31:0] status;
    realtime done;
    longint sample;
    longint load_pair;
    longint return_pair;
    longint first_pair;
    real peak;
    real power;
    int first;
    int block;
    what = plan.name;
    result.reset_pair = 0;
    result.full_pair = 0;
    result.slip_pairs = 0;
    result.trained = 0.0;
    result.first = 0.0;
    result.locked = 0.0;
    result.after = 0.0;
    result.series_low = 0.0;
    result.series_high = 0.0;
    result.service_wrong = 0;
    result.service_compared = 0;
    result.slipped = 0;
    result.lost = 0;
    result.replayed = 0;
    result.wrong = 0;
    result.compared = 0;
    first = u_sink.blocks();
    recovery_start(stream, profile, plan.gain, what);

    // Keep the error power in service as P0 and save the taps
    wait_live_pair(plan.service - 32);
    read_error_power(result.trained);
    run_command(SAVE, RECOVERY_PROFILE, 0, {what, ": SAVE"});
    clear_sticky();

    // Reset rx_fclk after the live pairs in service
    wait_live_pair(plan.service);
    u_rx.pulse_reset(RX_RESET_NS, plan.odd, 0.0);
    result.reset_pair = live_pair();
    sample = u_rx.first_paired_sample();
    if (sample_parity(sample) != plan.odd) fail("bench: rx reset released on the wrong sample parity");
    result.full_pair = sample_pair(sample) + 512;
    step($sformatf("%s: ERROR_POWER %0d in service, rx_rst_n pulsed at pair %0d, pairing restarts at sample %0d",
                   what, longint'(result.trained), result.reset_pair, sample));

    // Wait for the record and read the error power (step 1)
    wait_record_restart({what, ": after rx_rst_n"});
    read_error_power(result.first);
    read_status(status);
    if (!status[TIMING_LOST]) fail($sformatf("%s: TIMING_LOST not set after rx_rst_n", what));
    step($sformatf("%s: RECORD_FULL at pair %0d, ERROR_POWER %0d, %0.2f P0", what, live_pair(),
                   longint'(result.first), result.first / result.trained));

    // Check the decisions in service after the pull-in
    wait_block(first, 5.0, what);
    if (u_sink.complete(first)) begin
      result.service_wrong = decisions_in_service(first, labels, result.reset_pair, result.service_compared);
      step($sformatf("%s: block %0d, %0d of %0d decisions in service from pair %0d differ from the labels", what, first,
                     result.service_wrong, result.service_compared, RECOVERY_PULL_IN));
    end

    // Follow the error power under the hold instead of recovering
    if (plan.series > 0) begin
      result.series_low = result.first;
      result.series_high = result.first;
      for (int n = 1; n <= plan.series; n++) begin
        wait_live_pair(result.full_pair + n * RECOVERY_SERIES_PAIRS);
        read_error_power(power);
        if (power < result.series_low) result.series_low = power;
        if (power > result.series_high) result.series_high = power;
      end
      step($sformatf("%s: ERROR_POWER %0.2f to %0.2f P0 over %0d reads %0d pairs apart under the hold", what,
                     result.series_low / result.trained, result.series_high / result.trained, plan.series + 1,
                     RECOVERY_SERIES_PAIRS));
      return;
    end

    // Slip when the error power is more than the factor above P0 (step 2)
    result.slipped = result.first > RECOVERY_FACTOR * result.trained;
    // Start the write early, because a command write takes about 7 live pairs to complete
    if (plan.delay > 0) wait_live_pair(result.full_pair + plan.delay - RECOVERY_SLIP_LEAD);
    if (result.slipped) begin
      run_command(SLIP, 0, 0, {what, ": SLIP"});
      result.slip_pairs = live_pair() - result.full_pair;
      step($sformatf("%s: SLIP %0d pairs after RECORD_FULL set", what, result.slip_pairs));
      wait_record_restart({what, ": after SLIP"});
    end

    // Load the profile, which ends the timing hold (step 3)
    run_command(LOAD, RECOVERY_PROFILE, 0, {what, ": LOAD"});
    load_pair = live_pair();

    // Read the error power 1,024 live symbols after the load and replay only below the bar (step 4)
    wait_live_pair(load_pair + RECOVERY_LOCK_SYMBOLS);
    read_error_power(result.locked);
    result.lost = result.locked > RECOVERY_LOCK_FACTOR * result.trained;
    step($sformatf("%s: LOAD at pair %0d, ERROR_POWER %0.2f P0 %0d symbols later", what, load_pair,
                   result.locked / result.trained, RECOVERY_LOCK_SYMBOLS));
    if (result.lost) begin
      step($sformatf("%s: above %0.1f P0, so no replay", what, RECOVERY_LOCK_FACTOR));
      return;
    end
    done = $realtime;
    if (plan.passes > 0) begin
      write_register(STATUS, 1 << REPLAY_LOST);
      run_command(REPLAY, 0, plan.passes, $sformatf("%s: REPLAY %0d", what, plan.passes));
      watch_replay(plan.passes, what, peak);
      done = $realtime;
      expect_replay_lost(0, what);
      result.replayed = 1;
    end
    return_pair = live_pair();

    // Read the error power and compare the decisions of the first block after the return
    #(done + RECOVERY_AFTER_RETURN * RECOVERY_PAIR_NS - $realtime);
    read_error_power(result.after);
    wait_block_after(done, 120.0, what, block);
    if (block >= 0 && u_sink.complete(block)) begin
      result.wrong = decisions_before_wrap(block, labels, return_pair, result.compared, first_pair);
      step($sformatf("%s: ERROR_POWER %0.2f P0 %0d symbols after the return, block %0d from pair %0d, %0d of %0d decisions differ from the labels",
                     what, result.after / result.trained, RECOVERY_AFTER_RETURN, block, first_pair, result.wrong,
                     result.compared));
    end
  endtask

  // Recover once and hold the result to the bars of the bench
  task automatic recovery_case(input string name, input word_list stream, input word_list labels,
                               input bit [31:0] gain, input bit odd, input int passes);
    recovery_plan plan;
    recovery_result result;
    string what;
    int errors_before;
    errors_before = errors;
    what = $sformatf("%s, %s pairing, %0d pass%s", name, odd ? "wrong" : "right", passes, passes == 1 ? "" : "es");
    plan.name = what;
    plan.odd = odd;
    plan.gain = gain;
    plan.service = RECOVERY_SERVICE_END;
    plan.delay = 0;
    plan.series = 0;
    plan.passes = passes;
    recovery_run(plan, stream, labels, u_cases.profile_trained, result);

    if (result.service_wrong > 0)
      fail($sformatf("%s: %0d decision errors in service before the reset", what, result.service_wrong));
    if (result.slipped != odd)
      fail($sformatf("%s: ERROR_POWER %0.2f P0 at RECORD_FULL %s the slip on the %s pairing", what,
                     result.first / result.trained, result.slipped ? "takes" : "misses", odd ? "wrong" : "right"));
    if (result.slipped && result.slip_pairs > RECOVERY_SLIP_LIMIT)
      fail($sformatf("%s: SLIP %0d pairs after RECORD_FULL set", what, result.slip_pairs));
    if (result.lost)
      fail($sformatf("%s: ERROR_POWER %0.2f P0 %0d symbols after the load, above %0.1f P0, the recovery failed",
                     what, result.locked / result.trained, RECOVERY_LOCK_SYMBOLS, RECOVERY_LOCK_FACTOR));
    else begin
      if (result.locked < 0.5 * result.trained)
        fail($sformatf("%s: ERROR_POWER %0.2f P0 %0d symbols after the load, below 0.5", what,
                       result.locked / result.trained, RECOVERY_LOCK_SYMBOLS));
      if (result.after < 0.5 * result.trained || result.after > 2.0 * result.trained)
        fail($sformatf("%s: ERROR_POWER %0.2f P0 %0d symbols after the return, outside 0.5 to 2.0", what,
                       result.after / result.trained, RECOVERY_AFTER_RETURN));
      if (result.compared < BLOCK)
        fail($sformatf("%s: only %0d decisions of the block after the return come before the stream wraps", what,
                       result.compared));
      if (result.wrong > 0) fail($sformatf("%s: %0d decision errors after the recovery", what, result.wrong));
    end

    // Add the summary row
    if (errors != errors_before) recovery_failures++;
    recovery_table.push_back($sformatf("%-14s  %-5s  %04h  %0d  %7d  %6.2f  %-6s  %5.2f  %5s  %4d of %4d  %s",
                                       name, odd ? "wrong" : "right", gain[15:0], passes, longint'(result.trained),
                                       result.first / result.trained,
                                       result.slipped ? $sformatf("at %0d", result.slip_pairs) : "no",
                                       result.locked / result.trained,
                                       result.replayed ? $sformatf("%0.2f", result.after / result.trained) : "-",
                                       result.wrong, result.compared, errors == errors_before ? "pass" : "fail"));
  endtask

  task automatic recovery_named(input string name, input bit [31:0] gain, input bit odd, input int passes);
    recovery_case(name, u_cases.recovery_streams[name], u_cases.recovery_labels[name], gain, odd, passes);
  endtask

  // Save the taps twice under the timing hold, then once after the load that ends it
  task automatic timing_hold();
    string what;
    word_list early;
    word_list late;
    int changed;
    what = "timing hold";
    recovery_start(u_cases.stream_offset, u_cases.profile_trained, RESET_GAINS, what);
    #(RECOVERY_SERVICE_END * RECOVERY_PAIR_NS);
    u_rx.pulse_reset(RX_RESET_NS, 1, 0.0);
    wait_record_restart({what, ": after rx_rst_n"});
    run_command(SAVE, 4, 0, {what, ": first SAVE"});
    #(256 * RECOVERY_PAIR_NS);
    run_command(SAVE, 5, 0, {what, ": second SAVE"});
    read_profile(4, early);
    read_profile(5, late);
    changed = 0;
    foreach (early[k]) if (early[k] != late[k]) changed++;
    step($sformatf("%s: %0d of %0d taps changed in the 256 symbols between the saves on the wrong pairing", what, changed,
                   TAPS));
    if (changed != 0) fail($sformatf("%s: taps updated under the hold:%s, then%s", what, words_text(early),
                                     words_text(late)));

    // Check that LMS adapts again after the load
    run_command(LOAD, 4, 0, {what, ": LOAD"});
    #(256 * RECOVERY_PAIR_NS);
    run_command(SAVE, 5, 0, {what, ": SAVE after the load"});
    read_profile(5, late);
    changed = 0;
    foreach (early[k]) if (early[k] != late[k]) changed++;
    step($sformatf("%s: %0d of %0d taps changed in the 256 symbols after the load", what, changed, TAPS));
    if (changed == 0) fail($sformatf("%s: no tap updated in the 256 symbols after the load", what));
  endtask

  task automatic recovery_sweep();
    test_name = "recovery";
    watchdog_us = $realtime / 1000.0 + 5500.0;
    u_sink.ready_percent = 100;
    u_rx.set_free(16.0, 0.5);
    write_register(CTRL, 3);
    write_register(MU, 6);
    wait_config();
    step("62.5 MS/s, LMS and loop on from profile_trained, rx_rst_n after 1,000 pairs, recovery as specified");
    for (int odd = 0; odd < 2; odd++) begin
      int passes;
      passes = odd ? 2 : 3;
      recovery_case("offset", u_cases.stream_offset, u_cases.labels_offset, RESET_GAINS, odd, passes);
      recovery_named("offset_quiet", RESET_GAINS, odd, passes);
      recovery_named("plus10k", TRACKING_GAINS, odd, passes);
      recovery_named("plus10k_quiet", TRACKING_GAINS, odd, passes);
      recovery_named("minus10k", TRACKING_GAINS, odd, passes);
      recovery_named("minus10k_quiet", TRACKING_GAINS, odd, passes);
    end

    // Recover at carrier offsets under 200 Hz
    step("offsets under 200 Hz at the reset gains, noise 0.04 and 0.1");
    for (int odd = 0; odd < 2; odd++) begin
      int passes;
      passes = odd ? 2 : 3;
      foreach (LOW_OFFSET_STREAMS[n]) recovery_named(LOW_OFFSET_STREAMS[n], RESET_GAINS, odd, passes);
    end

    // Print the summary
    step({"stream, pairing, LOOP_GAIN, passes, P0, ERROR_POWER in multiples of P0 at RECORD_FULL, slip (pairs after ",
          "RECORD_FULL set), ERROR_POWER 1,024 symbols after the load and 700 after the return, ",
          "wrong decisions after the return, result"});
    foreach (recovery_table[n]) step(recovery_table[n]);
    step($sformatf("%0d of %0d recoveries failed", recovery_failures, recovery_table.size()));

    step("stream_offset, rx_rst_n after 1,000 pairs to the wrong pairing, taps saved under the timing hold");
    timing_hold();
  endtask

  task automatic test_recovery();
    step("nominal clocks");
    start_domains();
    recovery_sweep();
  endtask

  // One recovery of the trial, its case from plusargs, with one result line
  task automatic test_recovery_trial();
    recovery_plan plan;
    recovery_result result;
    word_list profile;
    string stream_name;
    string profile_name;
    bit [31:0] gain;
    int odd;
    int service;
    int delay;
    int series;
    int passes;
    watchdog_us = 700.0;
    if (!$value$plusargs("stream=%s", stream_name)) fail("+stream=NAME missing");
    if (!$value$plusargs("profile=%s", profile_name)) fail("+profile=NAME missing");
    if (!$value$plusargs("gain=%h", gain)) fail("+gain=HEX missing");
    if (!$value$plusargs("odd=%d", odd)) fail("+odd=0 or +odd=1 missing");
    if (!$value$plusargs("service=%d", service)) fail("+service=PAIRS missing");
    if (!$value$plusargs("wait=%d", delay)) delay = 0;
    if (!$value$plusargs("series=%d", series)) series = 0;
    if (!$value$plusargs("passes=%d", passes)) fail("+passes=N missing");
    if (errors != 0) return;
    if (service < RECOVERY_SERVICE_END || delay < 0 || series < 0 || passes < 0 || passes > 15
        || odd < 0 || odd > 1)
    begin
      fail("plusargs out of range");
      return;
    end
    plan.name = stream_name;
    plan.odd = odd[0];
    plan.gain = gain;
    plan.service = service;
    plan.delay = delay;
    plan.series = series;
    plan.passes = passes;
    u_cases.read_stream(stream_name);
    profile = u_cases.read_hex({"profile_", profile_name, ".hex"}, 8, CASE_PROFILE_WORDS);
    if (u_cases.errors != 0) return;

    step($sformatf("%s from profile_%s, LOOP_GAIN %04h, %s pairing, rx_rst_n after %0d pairs", stream_name,
                   profile_name, plan.gain[15:0], plan.odd ? "wrong" : "right", plan.service));
    u_sink.ready_percent = 100;
    u_rx.set_free(16.0, 0.5);
    start_domains();
    write_register(CTRL, 3);
    write_register(MU, 6);
    wait_config();
    recovery_run(plan, u_cases.recovery_streams[stream_name], u_cases.recovery_labels[stream_name], profile, result);
    $display("%s", {$sformatf("TRIAL stream=%s profile=%s gain=%04h odd=%0d service=%0d wait=%0d ",
                              stream_name, profile_name, plan.gain[15:0], plan.odd, plan.service, plan.delay),
                    $sformatf("series=%0d passes=%0d reset_pair=%0d p0=%0d service_wrong=%0d service_compared=%0d ",
                              plan.series, plan.passes, result.reset_pair, longint'(result.trained),
                              result.service_wrong, result.service_compared),
                    $sformatf("first=%0.4f slip=%0d slip_pairs=%0d locked=%0.4f lost=%0d replayed=%0d ",
                              result.first / result.trained, result.slipped, result.slip_pairs,
                              result.locked / result.trained, result.lost, result.replayed),
                    $sformatf("after=%0.4f wrong=%0d compared=%0d series_low=%0.4f series_high=%0.4f",
                              result.after / result.trained, result.wrong, result.compared,
                              result.series_low / result.trained, result.series_high / result.trained)});
  endtask
