// Handshake and pairing checks

  // Name a pairing
  function automatic string pairing_name(bit odd);
    string name;
    if (odd) name = "odd";
    else name = "even";
    return name;
  endfunction

  // Give a sequence its own time on the watchdog
  task automatic extend_watchdog(input real length_us);
    if (watchdog_us < $realtime / 1000.0 + length_us) watchdog_us = $realtime / 1000.0 + length_us;
  endtask

  // Lost replay read through command answers
  localparam int ANSWER_WORD = 3;
  localparam int ANSWER_SCRATCH = 7;
  localparam int ANSWER_POINTS = 6;
  localparam int ANSWER_DELAY = 4;

  // Name an answer kind
  function automatic string answer_name(int kind);
    return kind == 0 ? "TAP_DATA read" : kind == 1 ? "LOAD" : "SAVE";
  endfunction

  // Run one command or TAP_DATA read and one STATUS read back to back
  task automatic answer_pair(input int kind, output bit error, output bit [31:0] data, output bit [31:0] status,
                             output realtime command_end);
    u_ahb.clear();
    case (kind)
      0: u_ahb.add(2, 1, 0, TAP_DATA, 3'd2, 0);
      1: u_ahb.add(2, 1, 1, CMD, 3'd2, command_word(LOAD, 0, 0));
      default: u_ahb.add(2, 1, 1, CMD, 3'd2, command_word(SAVE, ANSWER_SCRATCH, 0));
    endcase
    u_ahb.add(2, 1, 0, STATUS, 3'd2, 0);
    u_ahb.start(0);
    error = u_ahb.list_error[0] | u_ahb.list_error[1];
    data = u_ahb.list_rdata[0];
    status = u_ahb.list_rdata[1];
    command_end = u_ahb.list_end[0];
  endtask

  // Lose a replay to rx_rst_n and read STATUS after each answer from 3 us before its end
  task automatic lost_replay_point(input int kind, input int passes, input int delay, input real offset_ns,
                                   input string what);
    bit [31:0] status;
    bit [31:0] data;
    bit error;
    realtime accepted;
    realtime finish;
    realtime command_end;
    int answers;
    real busy_us;

    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before the replay"});
    clear_sticky();
    write_register(TAP_ADDR, ANSWER_WORD);

    // Hold the REPLAY a few hclk cycles. The read that saw RECORD_FULL came with a snapshot, so
    // the delay moves the replay's end away from the snapshots, where a command's answer can be
    // the first to show it.
    repeat (delay) @(posedge hclk);
    run_command(REPLAY, 0, passes, $sformatf("%s: REPLAY %0d", what, passes));
    accepted = $realtime;
    finish = accepted + passes * pass_ns();

    repeat (100) @(posedge core_clk);
    u_rx.pulse_reset_now(200.0);

    // Start the answers a sweep offset into the last 3 us
    #(finish - 3000.0 + offset_ns - $realtime);
    answers = 0;
    do begin
      answer_pair(kind, error, data, status, command_end);
      answers++;
      if (error) fail($sformatf("%s: %s or STATUS ended with ERROR during the replay", what, answer_name(kind)));
      if (kind == 0 && data != u_cases.profile_trained[ANSWER_WORD])
        fail($sformatf("%s: TAP_DATA read returned %08h, the word is %08h", what, data, u_cases.profile_trained[ANSWER_WORD]));
      if (status[REPLAY_BUSY] && status[REPLAY_LOST])
        step($sformatf("%s: STATUS %08h after the %s, REPLAY_LOST already set while REPLAY_BUSY reads 1", what, status,
                       answer_name(kind)));
    end while (status[REPLAY_BUSY] && $realtime < finish + 5000.0);
    if (status[REPLAY_BUSY]) begin
      fail($sformatf("%s: replay still busy %0.1f us after its end", what, ($realtime - finish) / 1000.0));
      return;
    end

    busy_us = (command_end - accepted) / 1000.0;
    step($sformatf("%s: STATUS %08h in the read right after the %s whose transfer ended %0.3f us after the REPLAY, answer %0d",
                   what, status, answer_name(kind), busy_us, answers));
    if (!status[REPLAY_LOST])
      fail($sformatf("%s: STATUS %08h in the read right after the %s, REPLAY_BUSY 0 and REPLAY_LOST 0 after a lost replay",
                     what, status, answer_name(kind)));
    if (busy_us < (passes * pass_ns() - 1000.0) / 1000.0 || busy_us > (passes * pass_ns() + 1500.0) / 1000.0)
      fail($sformatf("%s: replay of %0d passes busy for %0.2f us", what, passes, busy_us));

    // Check that the flag stays with back-to-back reads
    u_ahb.clear();
    for (int n = 0; n < 6; n++) u_ahb.add(2, 1, 0, STATUS, 3'd2, 0);
    u_ahb.start(0);
    for (int n = 0; n < 6; n++)
      if (u_ahb.list_rdata[n][REPLAY_BUSY] || !u_ahb.list_rdata[n][REPLAY_LOST])
        fail($sformatf("%s: STATUS read %0d after the end reads %08h, expected REPLAY_LOST 1 and REPLAY_BUSY 0", what,
                       n + 1, u_ahb.list_rdata[n]));
  endtask

  // Sweep the answers of TAP_DATA read, LOAD and SAVE across the end of a lost replay
  task automatic lost_replay_answers();
    word_list taps;
    bit [31:0] status;
    bit [31:0] data;
    bit error;
    realtime command_end;
    extend_watchdog(1500.0);
    step("lost replay: a TAP_DATA read, LOAD or SAVE and one STATUS read back to back across the end of a replay lost to rx_rst_n");
    run_command(LOAD, 0, 0, "lost replay: LOAD 0");
    for (int kind = 0; kind < 3; kind++) begin
      realtime start;
      real period;
      real spacing;

      // Measure one answer pair outside a replay
      write_register(TAP_ADDR, ANSWER_WORD);
      start = $realtime;
      answer_pair(kind, error, data, status, command_end);
      period = $realtime - start;
      spacing = period / ANSWER_POINTS;
      step($sformatf("lost replay: %s and STATUS take %0.0f ns, swept in %0d steps of %0.1f ns", answer_name(kind),
                     period, ANSWER_POINTS, spacing));

      for (int point = 0; point < ANSWER_POINTS; point++) begin
        int passes;
        passes = point == ANSWER_POINTS - 1 ? 2 : 1;
        lost_replay_point(kind, passes, ANSWER_DELAY, point * spacing,
                          $sformatf("lost replay, %s at %0.0f ns, REPLAY %0d", answer_name(kind), point * spacing, passes));
      end
    end

    // Check the saves made during the replays
    read_profile(ANSWER_SCRATCH, taps);
    if (taps != u_cases.profile_trained)
      fail($sformatf("lost replay: profile %0d after SAVE during the replays holds%s", ANSWER_SCRATCH, words_text(taps)));
  endtask

  // Slipped pairing through an rx_fclk reset

  // Check that a block follows a pairing from one of its words to its end
  function automatic bit follows(int block, int index, bit odd, longint pair);
    bit [31:0] expected;
    for (int j = index; j < BLOCK; j++)
      if (u_cases.frozen_word(odd, pair + j - index, expected) && expected != u_sink.word(block, j)) return 0;
    return 1;
  endfunction

  // Check the block that holds the jump. It must hold words of the old pairing and then the new
  // pairing from its first word after the suppressed symbols, with no word between.
  task automatic slipped_jump_block(input int first, input longint old_pair, input bit odd, input longint new_pair,
                                    input string what);
    bit [31:0] expected;
    bit [31:0] old_word;
    int block;
    int prefix;
    int length;
    block = first;
    forever begin
      wait_block(block, 150.0, what);
      if (!u_sink.complete(block)) return;
      if (!block_matches(block, link_odd, old_pair)) break;
      old_pair += BLOCK;
      block++;
    end

    if (!u_cases.frozen_word(odd, new_pair, expected))
      fail($sformatf("%s: bench: pair %0d has no reference word, so the first word after the jump is not checked", what,
                     new_pair));
    prefix = 0;
    while (prefix < BLOCK && (!u_cases.frozen_word(link_odd, old_pair + prefix, old_word)
                              || old_word == u_sink.word(block, prefix))) prefix++;
    length = -1;
    for (int l = prefix; l >= 0 && length < 0; l--) if (follows(block, l, odd, new_pair)) length = l;

    if (length < 0) begin
      link_pair = new_pair + BLOCK - prefix;
      if (prefix + 1 < BLOCK && follows(block, prefix + 1, odd, new_pair)) begin
        fail($sformatf("%s: block %0d holds %0d words of the old pairing, then %08h, then the %s pairing from pair %0d. The extra word's window mixes a sample from before the reset with new ones",
                       what, block, prefix, u_sink.word(block, prefix), pairing_name(odd), new_pair));
        link_pair = new_pair + BLOCK - prefix - 1;
      end else if (prefix + 1 < BLOCK && follows(block, prefix + 1, odd, new_pair + 1))
        fail($sformatf("%s: block %0d holds %0d words of the old pairing, then %08h where the %s pairing has %08h at pair %0d, then the new pairing",
                       what, block, prefix, u_sink.word(block, prefix), pairing_name(odd), expected, new_pair));
      else
        fail($sformatf("%s: block %0d holds %0d words of the old pairing and then words unlike the %s pairing from pair %0d",
                       what, block, prefix, pairing_name(odd), new_pair));
      link_odd = odd;
      link_block = block + 1;
      return;
    end
    step($sformatf("%s: block %0d holds %0d words of the old pairing, then the %s pairing from pair %0d, first word %08h",
                   what, block, length, pairing_name(odd), new_pair, u_sink.word(block, length)));
    link_odd = odd;
    link_pair = new_pair + BLOCK - length;
    link_block = block + 1;
  endtask

  // Reset rx_fclk while slipped, with the first FIFO pair starting on a sample of the given parity
  task automatic slipped_rx_reset(input bit fifo_odd);
    bit [31:0] status;
    string what;
    int first;
    longint sample;
    longint old_pair;
    what = $sformatf("slipped, rx_rst_n with FIFO pairs from %s samples", pairing_name(fifo_odd));
    clear_sticky();
    capture_alignment(what, first, old_pair);

    u_rx.pulse_reset(RX_RESET_NS, fifo_odd, 0.0);
    sample = u_rx.first_paired_sample();
    if (sample_parity(sample) != fifo_odd) fail("bench: rx reset released on the wrong sample parity");
    step($sformatf("%s: the first FIFO pair starts at sample %0d, so the first slipped pair starts at sample %0d", what,
                   sample, sample + 1));

    #2000;
    read_status(status);
    if (!status[TIMING_LOST]) fail($sformatf("%s: TIMING_LOST not set after rx_rst_n", what));
    slipped_jump_block(first, old_pair, !fifo_odd, sample_pair(sample + 1) + HEAD, what);
  endtask

  // Slip, then reset rx_fclk on each FIFO pairing and slip back
  task automatic slipped_rx_resets();
    step("SLIP, then rx_rst_n for 128 ns on each FIFO pairing: every word after the jump on the frozen-tap reference");
    extend_watchdog(1000.0);
    slip_and_check("slipped pairing");
    slipped_rx_reset(0);
    slipped_rx_reset(1);
    slip_and_check("SLIP back after the slipped rx_rst_n");
  endtask

  // Tap store reads
  typedef int int_list [$];

  // Read tap store words with TAP_ADDR writes and TAP_DATA reads back to back, eight to a list
  task automatic read_words(input int_list addresses, output word_list words);
    words = {};
    for (int first = 0; first < addresses.size(); first += 8) begin
      int count;
      count = addresses.size() - first < 8 ? addresses.size() - first : 8;
      u_ahb.clear();
      for (int n = 0; n < count; n++) begin
        u_ahb.add(2, 1, 1, TAP_ADDR, 3'd2, addresses[first + n]);
        u_ahb.add(2, 1, 0, TAP_DATA, 3'd2, 0);
      end
      u_ahb.start(0);
      for (int n = 0; n < count; n++) begin
        if (u_ahb.list_error[2 * n] || u_ahb.list_error[2 * n + 1])
          fail($sformatf("TAP_DATA read at word %0d ended with ERROR", addresses[first + n]));
        words.push_back(u_ahb.list_rdata[2 * n + 1]);
      end
    end
  endtask

  // List the words of a profile
  function automatic int_list profile_addresses(int profile);
    int_list addresses;
    for (int k = 0; k < TAPS; k++) addresses.push_back(32 * profile + k);
    return addresses;
  endfunction

  // Configuration transfer through hresetn
  localparam int CONFIG_OFFSETS = 12;
  localparam real CONFIG_FIRST_NS = 3.0;
  localparam real CONFIG_STEP_NS = 7.5;

  // Let a number of pairs through from a release of rx_rst_n, with rx_fclk locked to core_clk
  task automatic flow_pairs(input int pairs);
    u_rx.assert_reset();
    u_rx.running = 1;
    #(RX_RESET_NS + 40.0);
    start_converter(u_cases.stream_static, 0);
    u_rx.stop_after(2 * pairs);
    wait (!u_rx.running);
    #2000;
  endtask

  // Load the trained taps, set LMS on and send MU again, and save the taps after the pairs.
  // With offset_ns at 0 or more, hresetn falls that long after the data phase of the second
  // MU write ends and rises after the pairs.
  task automatic configuration_case(input int shift, input int pairs, input real offset_ns, output word_list taps);
    bit [31:0] rdata;
    bit error;
    int waits;
    run_command(LOAD, 0, 0, "configuration through hresetn: LOAD 0");
    write_register(CTRL, 1);
    write_register(MU, shift);
    wait_config();
    bus(1, MU, 3'd2, shift, rdata, error, waits);
    if (error) fail("configuration through hresetn: MU write ended with ERROR");

    if (offset_ns >= 0.0) begin
      #(u_ahb.list_end[0] + offset_ns - $realtime);
      hresetn = 0;
    end
    flow_pairs(pairs);
    if (offset_ns >= 0.0) begin
      @(posedge hclk);
      #1;
      hresetn = 1;
    end

    wait_config();
    run_command(SAVE, 7, 0, "configuration through hresetn: SAVE 7");
    read_words(profile_addresses(7), taps);
    write_register(CTRL, 0);
    wait_config();
  endtask

  // Sweep hresetn over a configuration transfer with LMS on
  task automatic configuration_through_hresetn();
    word_list loaded;
    word_list reference [3];
    word_list again;
    word_list taps;
    int pairs [3];
    int stopped;
    pairs = '{200, 250, 300};
    extend_watchdog(1000.0);
    step("hresetn across a configuration transfer with LMS on: samples at 75 MS/s while hresetn is low");
    u_rx.assert_reset();
    pulse_core_reset(CORE_RESET_NS);
    write_register(CTRL, 0);
    wait_config();

    // Stop the converter, so that each flow starts locked to core_clk
    u_rx.set_locked(core_high_ps, core_low_ps, (core_high_ps + core_low_ps) / 4);
    u_rx.stop_after(u_rx.sample_index(u_rx.rising_edges) + 2);
    wait (!u_rx.running);
    read_profile(0, loaded);

    // Take the reference from the same stimulus without the bus reset
    for (int shift = 1; shift <= 3; shift++) begin
      configuration_case(shift, pairs[shift - 1], -1.0, reference[shift - 1]);
      step($sformatf("configuration through hresetn: LMS at MU_SHIFT %0d over %0d pairs gives%s", shift, pairs[shift - 1],
                     words_text(reference[shift - 1])));
      if (reference[shift - 1] == loaded)
        fail($sformatf("configuration through hresetn: bench: LMS at MU_SHIFT %0d left the loaded taps unchanged", shift));
    end
    configuration_case(1, pairs[0], -1.0, again);
    if (again != reference[0])
      fail($sformatf("configuration through hresetn: bench: the same stimulus gave%s, then%s", words_text(reference[0]),
                     words_text(again)));

    // Sweep the fall of hresetn over the transfer of the second MU write
    stopped = 0;
    for (int n = 0; n < CONFIG_OFFSETS; n++) begin
      real offset;
      int shift;
      string what;
      offset = CONFIG_FIRST_NS + CONFIG_STEP_NS * n;
      shift = n % 3 + 1;
      what = $sformatf("hresetn %0.1f ns after the MU write, MU_SHIFT %0d, %0d pairs", offset, shift, pairs[shift - 1]);
      configuration_case(shift, pairs[shift - 1], offset, taps);
      if (taps == reference[shift - 1]) step($sformatf("%s: taps equal LMS without the reset", what));
      else if (taps == loaded) begin
        stopped++;
        fail($sformatf("%s: taps are those loaded before the reset, so LMS stopped while the core kept CTRL 1", what));
      end else
        fail($sformatf("%s: taps%s, LMS without the reset gives%s", what, words_text(taps), words_text(reference[shift - 1])));
    end
    step($sformatf("configuration through hresetn: %0d of %0d offsets left the loaded taps", stopped, CONFIG_OFFSETS));
    u_rx.set_free(16.0, 0.5);
  endtask

  // Commands through hresetn
  localparam int HRESET_WORD = 32 * 4 + 1;

  // Take a profile from the expected tap store
  function automatic word_list stored_profile(int profile);
    word_list words;
    for (int k = 0; k < TAPS; k++) words.push_back(store[32 * profile + k]);
    return words;
  endfunction

  // Issue one command with hresetn falling a time after its address phase, then find what the core did
  task automatic command_hresetn_case(input int kind, input real offset_ns, input int trial, input string name,
                                      output bit done, output bit acknowledged);
    word_list source;
    word_list loaded;
    word_list taps;
    word_list words;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit [31:0] status;
    bit [31:0] data;
    bit [11:0] address;
    bit error;
    int waits;
    int profile;
    int_list addresses;
    string what;
    what = $sformatf("%s, hresetn %0.0f ns after the address phase", name, offset_ns);
    done = 0;

    // Set a state in which each operation shows. A SAVE takes profile 0 and 1 in turn, and
    // profile 3 starts unlike either.
    profile = kind == SAVE ? trial % 2 : 0;
    source = stored_profile(profile);
    loaded = stored_profile(2);
    run_command(LOAD, profile, 0, {what, ": LOAD before"});
    if (kind == SAVE && stored_profile(3) == source) store_write(96, ~source[0]);
    wait_status_bit(RECORD_FULL, 1, 25.0, {what, ": RECORD_FULL before"});
    write_register(TAP_ADDR, HRESET_WORD);
    clear_sticky();
    address = kind <= SLIP ? CMD : TAP_DATA;
    wdata = kind == SAVE ? command_word(SAVE, 3, 0) : kind == LOAD ? command_word(LOAD, 2, 0)
          : kind == REPLAY ? command_word(REPLAY, 0, 1) : kind == SLIP ? command_word(SLIP, 0, 0) : $urandom;
    if (kind == 5) while (wdata == store[HRESET_WORD]) wdata = $urandom;

    fork
      u_ahb.single(kind == 6 ? 0 : 1, address, 3'd2, wdata, 0, rdata, error, waits);
      begin
        @(u_ahb.address_taken);
        #(offset_ns);
        hresetn = 0;
        #(H_RESET_NS);
        @(posedge hclk);
        #1;
        hresetn = 1;
      end
    join
    acknowledged = !u_ahb.aborted && !error;
    if (!u_ahb.aborted && error) fail($sformatf("%s: ended with ERROR before the reset", what));
    if (kind == 6 && acknowledged && rdata != store[HRESET_WORD])
      fail($sformatf("%s: OKAY with %08h, the word is %08h", what, rdata, store[HRESET_WORD]));

    // Read the levels once a snapshot has followed the configuration
    wait_status_bit(CONFIG_PENDING, 0, 5.0, {what, ": configuration after hresetn"});
    repeat (20) @(posedge hclk);
    read_status(status);
    if (status[CMD_DROPPED]) fail($sformatf("%s: CMD_DROPPED set after hresetn", what));
    case (kind)
      REPLAY: begin
        done = status[REPLAY_BUSY];
        if (!done && !status[RECORD_FULL]) fail($sformatf("%s: record restarted with no replay, STATUS %08h", what, status));
      end
      SLIP: begin
        done = !status[RECORD_FULL];
        if (status[REPLAY_BUSY]) fail($sformatf("%s: a replay runs, STATUS %08h", what, status));
      end
      default:
        if (status[REPLAY_BUSY] || !status[RECORD_FULL])
          fail($sformatf("%s: STATUS %08h, a replay runs or the record restarted", what, status));
    endcase

    // Save the live taps, and read them whole after a LOAD and two words otherwise
    run_command(SAVE, 7, 0, {what, ": SAVE 7"});
    if (kind == LOAD) addresses = profile_addresses(7);
    else addresses = {224, 224 + CENTRE};
    read_words(addresses, words);
    foreach (addresses[n]) store[addresses[n]] = words[n];
    taps = stored_profile(7);
    if (kind == LOAD && taps == loaded) done = 1;
    else if (kind == LOAD && taps != source)
      fail($sformatf("%s: live taps%s, neither profile 2 nor the taps before", what, words_text(taps)));
    else if (kind != LOAD && (taps[0] != source[0] || taps[CENTRE] != source[CENTRE]))
      fail($sformatf("%s: live taps start %08h with %08h at the centre, expected %08h and %08h", what, taps[0],
                     taps[CENTRE], source[0], source[CENTRE]));
    if (kind != LOAD) for (int k = 0; k < TAPS; k++) store[224 + k] = source[k];

    // Read the first word of each other profile, profile 3 whole after a SAVE, and the TAP_DATA word
    if (kind == SAVE) addresses = profile_addresses(3);
    else addresses = {96};
    for (int p = 0; p < 7; p++) if (p != 3) addresses.push_back(32 * p);
    addresses.push_back(HRESET_WORD);
    read_words(addresses, words);
    if (kind == SAVE) begin
      word_list saved;
      saved = words[0:TAPS - 1];
      if (saved == source) done = 1;
      else if (saved != stored_profile(3))
        fail($sformatf("%s: profile 3 holds%s, neither the live taps nor its words before", what, words_text(saved)));
      for (int k = 0; k < TAPS; k++) store[96 + k] = saved[k];
    end
    for (int n = kind == SAVE ? TAPS : 0; n < addresses.size() - 1; n++)
      if (words[n] != store[addresses[n]])
        fail($sformatf("%s: word %0d is %08h, expected %08h", what, addresses[n], words[n], store[addresses[n]]));
    data = words[addresses.size() - 1];
    if (kind == 5 && data == wdata) done = 1;
    else if (data != store[HRESET_WORD])
      fail($sformatf("%s: word %0d is %08h, expected %08h%s", what, HRESET_WORD, data, store[HRESET_WORD],
                     kind == 5 ? $sformatf(" or %08h", wdata) : ""));
    store[HRESET_WORD] = data;
    if (kind == 6) done = acknowledged;

    if (acknowledged && !done) fail($sformatf("%s: acknowledged before the reset but not done", what));
    if (kind == REPLAY && done) wait_status_bit(REPLAY_BUSY, 0, 20.0, {what, ": end of the replay"});
  endtask

  // Sweep hresetn over each command
  task automatic commands_through_hresetn();
    string names [7];
    int kinds [6];
    int slips;
    names = '{"", "SAVE", "LOAD", "REPLAY", "SLIP", "TAP_DATA write", "TAP_DATA read"};
    kinds = '{SAVE, LOAD, SLIP, REPLAY, 5, 6};
    extend_watchdog(2000.0);
    step("hresetn across each command: done in the core as issued or not at all, never as another operation");
    wait_config();
    run_command(LOAD, 0, 0, "LOAD 0 before the hresetn sweep");
    slips = 0;
    foreach (kinds[n]) begin
      int kind;
      int length;
      real offsets [$];
      string done_at;
      string missed_at;
      kind = kinds[n];

      // Measure the command without a reset
      wait_status_bit(RECORD_FULL, 1, 25.0, {names[kind], ": RECORD_FULL"});
      write_register(TAP_ADDR, HRESET_WORD);
      u_ahb.clear();
      u_ahb.add(2, 1, kind != 6, kind <= SLIP ? CMD : TAP_DATA, 3'd2,
                kind == SAVE ? command_word(SAVE, 7, 0) : kind == LOAD ? command_word(LOAD, 0, 0)
                : kind == REPLAY ? command_word(REPLAY, 0, 1) : kind == SLIP ? command_word(SLIP, 0, 0) : store[HRESET_WORD]);
      u_ahb.start(0);
      length = int'((u_ahb.list_end[0] - u_ahb.list_taken[0]) / 20.0 + 0.5);
      if (kind == SLIP) slips++;
      if (kind == REPLAY) wait_status_bit(REPLAY_BUSY, 0, 20.0, "REPLAY before the hresetn sweep");
      if (kind == SAVE) for (int k = 0; k < TAPS; k++) store[224 + k] = u_cases.profile_trained[k];

      // Step 10 ns over the request's crossing, then take both sides of the end, and the middle
      // of a SAVE or LOAD, which spends most of its time in the core
      offsets = {1.0, 11.0, 21.0, 31.0, 41.0};
      if (kind == SAVE || kind == LOAD) offsets.push_back(20.0 * (length / 2) + 1.0);
      offsets.push_back(20.0 * (length - 1) + 1.0);
      offsets.push_back(20.0 * (length + 1) + 1.0);
      done_at = "";
      missed_at = "";
      foreach (offsets[m]) begin
        bit done;
        bit acknowledged;
        command_hresetn_case(kind, offsets[m], m, names[kind], done, acknowledged);
        if (done && kind == SLIP) slips++;
        if (done) done_at = {done_at, $sformatf(" %0.0f", offsets[m])};
        else missed_at = {missed_at, $sformatf(" %0.0f", offsets[m])};
      end
      if (kind == 6)
        step($sformatf("%s takes %0d hclk cycles. It ended OKAY before hresetn fell at%s ns after its address phase, and was cut off at%s ns",
                       names[kind], length, done_at, missed_at));
      else
        step($sformatf("%s takes %0d hclk cycles. It was done with hresetn falling at%s ns after its address phase, and not at all at%s ns",
                       names[kind], length, done_at, missed_at));

      // Check the pairing after the slips. Nothing in this run moved it before them, and a slip
      // abandons the partial block, so the first block that starts after the sweep is on the last
      // pairing.
      if (kind == SLIP) begin
        int block;
        bit odd;
        longint pair;
        run_command(LOAD, 0, 0, "LOAD 0 after the SLIP sweep");
        wait_block_after($realtime + 1000.0, 120.0, "after the SLIP sweep", block);
        if (block >= 0) begin
          locate_block(block, "after the SLIP sweep", odd, pair);
          step($sformatf("SLIP sweep: %0d slips in all, block %0d on the %s pairing", slips, block, pairing_name(odd)));
          if (pair >= 0 && odd != (link_odd ^ slips[0]))
            fail($sformatf("SLIP sweep: block %0d on the %s pairing after %0d slips from the %s pairing", block,
                           pairing_name(odd), slips, pairing_name(link_odd)));
        end
      end
    end
    expect_store("hresetn sweep");
  endtask
