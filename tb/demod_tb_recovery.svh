// Recovery after an rx_fclk reset in service

  localparam int  RECOVERY_PROFILE = 3;
  localparam int  RECOVERY_LIVE_PAIRS = 1000;
  localparam int  RECOVERY_LOCK_SYMBOLS = 1024;
  localparam real RECOVERY_PAIR_NS = 32.0;
  localparam real RECOVERY_FAR = 6.0;

  int    recovery_failures = 0;
  string recovery_table [$];

  // Count the wrong decisions of a block that starts at pair HEAD of the pairing from sample 0,
  // up to a pair
  function automatic int decisions_from_start(int block, word_list labels, longint last_pair, output int compared);
    int wrong;
    wrong = 0;
    compared = 0;
    for (int j = 0; j < BLOCK && HEAD + j < last_pair; j++) begin
      compared++;
      if (hard_label(u_sink.word(block, j)) != label_of_pair(labels, HEAD + j)) wrong++;
    end
    return wrong;
  endfunction

  task automatic wait_record_restart(input string what);
    wait_status_bit(RECORD_FULL, 0, 2.0, {what, ": RECORD_FULL cleared"});
    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL"});
  endtask

  // Restart from the trained profile with LMS and loop on
  task automatic recovery_start(input word_list stream, input string what);
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    wait_config();
    write_profile(RECOVERY_PROFILE, u_cases.profile_trained);
    run_command(LOAD, RECOVERY_PROFILE, 0, {what, ": LOAD of the trained profile"});
    clear_sticky();
    start_converter(stream, 0);
  endtask

  task automatic recovery_case(input string name, input word_list stream, input word_list labels, input bit odd,
                               input int passes);
    string what;
    real trained;
    real first_power;
    real locked_power;
    real after;
    real peak;
    realtime done;
    longint reset_pair;
    longint return_pair;
    longint first_pair;
    longint sample;
    bit [31:0] status;
    bit slipped;
    int first;
    int block;
    int wrong;
    int compared;
    int errors_before;
    errors_before = errors;
    what = $sformatf("%s, %s pairing, %0d passes", name, odd ? "wrong" : "right", passes);
    if (passes == 1) what = $sformatf("%s, %s pairing, 1 pass", name, odd ? "wrong" : "right");
    first_power = 0.0;
    locked_power = 0.0;
    after = 0.0;
    wrong = 0;
    compared = 0;
    slipped = 0;
    first = u_sink.blocks();
    recovery_start(stream, what);

    // Run in service past the first phase advance block, save the taps and reset rx_fclk
    #(RECOVERY_LIVE_PAIRS * RECOVERY_PAIR_NS);
    read_error_power(trained);
    run_command(SAVE, RECOVERY_PROFILE, 0, {what, ": SAVE"});
    clear_sticky();
    reset_pair = live_pair();
    u_rx.pulse_reset(RX_RESET_NS, odd, 0.0);
    sample = u_rx.first_paired_sample();
    if (sample_parity(sample) != odd) fail("bench: rx reset released on the wrong sample parity");
    step($sformatf("%s: ERROR_POWER %0d in service, rx_rst_n pulsed at pair %0d, pairing restarts at sample %0d",
                   what, longint'(trained), reset_pair, sample));

    // Wait for the record and read the error power (step 1)
    wait_record_restart({what, ": after rx_rst_n"});
    read_error_power(first_power);
    read_status(status);
    if (!status[TIMING_LOST]) fail($sformatf("%s: TIMING_LOST not set after rx_rst_n", what));
    step($sformatf("%s: RECORD_FULL, ERROR_POWER %0d, %0.2f times its value in service", what, longint'(first_power),
                   first_power / trained));

    // Check the decisions before the reset
    wait_block(first, 5.0, what);
    if (u_sink.complete(first)) begin
      int early;
      int checked;
      early = decisions_from_start(first, labels, reset_pair - 8, checked);
      step($sformatf("%s: block %0d, %0d of %0d decisions before the reset differ from the labels", what, first, early,
                     checked));
      if (early > 0) fail($sformatf("%s: %0d decision errors in service before the reset", what, early));
    end

    // Slip when the error power is far above its value in service (step 2)
    slipped = first_power > RECOVERY_FAR * trained;
    if (slipped) begin
      run_command(SLIP, 0, 0, {what, ": SLIP"});
      wait_record_restart({what, ": after SLIP"});
      step($sformatf("%s: SLIP, RECORD_FULL again", what));
    end
    if (slipped != odd)
      fail($sformatf("%s: ERROR_POWER %0.2f times its value in service %s the slip on the %s pairing", what,
                     first_power / trained, slipped ? "takes" : "misses", odd ? "wrong" : "right"));

    // Load the profile, which ends the timing hold (step 3)
    run_command(LOAD, RECOVERY_PROFILE, 0, {what, ": LOAD"});

    // Replay once the loop has held lock for 1,024 live symbols (step 4)
    #(RECOVERY_LOCK_SYMBOLS * RECOVERY_PAIR_NS);
    expect_power_near(trained, 0.5, 2.0, {what, ": 1,024 symbols after the load"}, locked_power);
    write_register(STATUS, 1 << REPLAY_LOST);
    run_command(REPLAY, 0, passes, $sformatf("%s: REPLAY %0d", what, passes));
    watch_replay(passes, what, peak);
    done = $realtime;
    return_pair = live_pair();
    expect_replay_lost(0, what);

    // Check the error power and every decision of the block after the return
    #(done + 700 * RECOVERY_PAIR_NS - $realtime);
    expect_power_near(trained, 0.5, 2.0, {what, ": 700 symbols after the return"}, after);
    wait_block_after(done, 120.0, what, block);
    if (block >= 0 && u_sink.complete(block)) begin
      wrong = decisions_before_wrap(block, labels, return_pair, compared, first_pair);
      step($sformatf("%s: block %0d from pair %0d, %0d of %0d decisions differ from the labels", what, block,
                     first_pair, wrong, compared));
      if (compared < BLOCK) fail($sformatf("%s: the stream wraps %0d decisions into the block after the return", what,
                                          compared));
      if (wrong > 0) fail($sformatf("%s: %0d decision errors after the recovery", what, wrong));
    end

    // Add the summary row
    if (errors != errors_before) recovery_failures++;
    recovery_table.push_back($sformatf("%-13s  %-5s  %0d  %6.2f  %-3s  %5.2f  %5.2f  %4d of %4d  %s", name,
                                       odd ? "wrong" : "right", passes, first_power / trained, slipped ? "yes" : "no",
                                       locked_power / trained, after / trained, wrong, compared,
                                       errors == errors_before ? "pass" : "fail"));
  endtask

  // Save the taps twice under the timing hold, then once after the load that ends it
  task automatic timing_hold();
    string what;
    word_list early;
    word_list late;
    int changed;
    what = "timing hold";
    recovery_start(u_cases.stream_offset, what);
    #(RECOVERY_LIVE_PAIRS * RECOVERY_PAIR_NS);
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
    watchdog_us = $realtime / 1000.0 + 1000.0;
    u_sink.ready_percent = 100;
    u_rx.set_free(16.0, 0.5);
    write_register(CTRL, 3);
    write_register(MU, 6);
    write_register(LOOP_GAIN, 32'h0C06);
    wait_config();
    step("62.5 MS/s, LMS and loop on from profile_trained, rx_rst_n after 1,000 pairs, recovery as specified");
    recovery_case("stream_static", u_cases.stream_static, u_cases.labels_static, 0, 2);
    recovery_case("stream_static", u_cases.stream_static, u_cases.labels_static, 1, 1);
    recovery_case("stream_offset", u_cases.stream_offset, u_cases.labels_offset, 0, 3);
    recovery_case("stream_offset", u_cases.stream_offset, u_cases.labels_offset, 1, 1);

    // Print the summary
    step({"stream, pairing, passes, ERROR_POWER against its value in service at step 1, slip, ",
          "1,024 symbols after the load and 700 after the return, wrong decisions after the return, result"});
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
