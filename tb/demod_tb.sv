// Demodulator testbench
`timescale 1ns/1ps
module demod_tb;
  `include "cases.svh"

  localparam int TAPS = CASE_TAPS;
  localparam int BLOCK = 1024;
  localparam int HEAD = CASE_FIRST_WORD_PAIR;
  localparam int PAIRS = CASE_SAMPLES / 2;
  localparam int CENTRE = TAPS / 2;

  // Register offsets
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] MU = 12'h008;
  localparam bit [11:0] LOOP_GAIN = 12'h00C;
  localparam bit [11:0] STATUS = 12'h010;
  localparam bit [11:0] IRQ_ENABLE = 12'h014;
  localparam bit [11:0] CMD = 12'h018;
  localparam bit [11:0] TAP_ADDR = 12'h01C;
  localparam bit [11:0] TAP_DATA = 12'h020;
  localparam bit [11:0] FIFO_OVERFLOWS = 12'h024;
  localparam bit [11:0] METRIC_DROPS = 12'h028;
  localparam bit [11:0] ERROR_POWER = 12'h02C;

  // Read the status bits
  localparam int FIFO_OVERFLOW = 0;
  localparam int TIMING_LOST = 1;
  localparam int CMD_DROPPED = 2;
  localparam int METRIC_DROP = 3;
  localparam int REPLAY_LOST = 4;
  localparam int REPLAY_BUSY = 8;
  localparam int RECORD_FULL = 9;
  localparam int CORE_IN_RESET = 10;
  localparam int CONFIG_PENDING = 11;

  // Opcodes
  localparam int SAVE = 1;
  localparam int LOAD = 2;
  localparam int REPLAY = 3;
  localparam int SLIP = 4;

  // Minimum reset lengths in ns
  localparam real CORE_RESET_NS = 160.0;
  localparam real RX_RESET_NS = 128.0;
  localparam real H_RESET_NS = 160.0;

  localparam real PASS_US = 512 * 2 * 13.333 / 1000.0;

  typedef bit [31:0] word_list [$];

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         rx_fclk;
  wire         rx_rst_n;
  wire  [9:0]  rx_data;
  wire         dec_ready;
  wire         dec_valid;
  wire  [31:0] dec_data;
  wire         dec_block_start;
  wire         hsel;
  wire  [11:0] haddr;
  wire  [1:0]  htrans;
  wire         hwrite;
  wire  [2:0]  hsize;
  wire  [2:0]  hburst;
  wire  [3:0]  hprot;
  wire         hmastlock;
  wire         hready;
  wire  [31:0] hwdata;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  demod dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_fclk         (rx_fclk),
    .rx_data         (rx_data),
    .dec_ready       (dec_ready),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_block_start (dec_block_start),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq)
  );

  case_data u_cases ();

  converter_driver u_rx (
    .core_clk (core_clk),
    .rx_fclk  (rx_fclk),
    .rx_data  (rx_data),
    .rx_rst_n (rx_rst_n)
  );

  decoder_sink u_sink (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_block_start (dec_block_start),
    .dec_ready       (dec_ready)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Report checks
  string test_name;
  int    errors = 0;
  real   watchdog_us = 3000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic void step(string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_sink.errors + u_cases.errors;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    if (count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failed checks)", count);
    $finish;
  endtask

  // Generate the clocks
  real period_ns = 13.333;
  int  core_high_ps = 6667;
  int  core_low_ps = 6666;

  initial begin
    core_clk = 0;
    #0.5;
    forever begin
      core_clk = 1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 0;
      #(real'(core_low_ps) / 1000.0);
    end
  end

  initial begin
    hclk = 0;
    #3.1;
    forever begin
      hclk = 1;
      #10.0;
      hclk = 0;
      #10.0;
    end
  end

  function automatic real core_period_ns();
    return real'(core_high_ps + core_low_ps) / 1000.0;
  endfunction

  // Access registers
  task automatic bus(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                     output bit [31:0] rdata, output bit error, output int waits);
    u_ahb.single(write, address, size, wdata, 0, rdata, error, waits);
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    int waits;
    bus(1, address, 3'd2, data, rdata, error, waits);
    if (error) fail($sformatf("write of %08h to 0x%03h ended with ERROR", data, address));
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit error;
    int waits;
    bus(0, address, 3'd2, 0, data, error, waits);
    if (error) fail($sformatf("read of 0x%03h ended with ERROR", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_bus_error(input bit write, input bit [11:0] address, input bit [2:0] size, input string what);
    bit [31:0] rdata;
    bit error;
    int waits;
    bus(write, address, size, $urandom, rdata, error, waits);
    if (!error) fail($sformatf("%s: %s of 0x%03h with hsize %0d ended OKAY", what, write ? "write" : "read", address, size));
  endtask

  // Issue commands
  function automatic bit [31:0] command_word(int opcode, int profile, int passes);
    return {20'b0, 4'(passes), 1'b0, 3'(profile), 4'(opcode)};
  endfunction

  task automatic command(input int opcode, input int profile, input int passes, output bit error, output int waits);
    bit [31:0] rdata;
    bus(1, CMD, 3'd2, command_word(opcode, profile, passes), rdata, error, waits);
  endtask

  task automatic run_command(input int opcode, input int profile, input int passes, input string what);
    bit error;
    int waits;
    command(opcode, profile, passes, error, waits);
    if (error) fail($sformatf("%s ended with ERROR", what));
  endtask

  // Access the tap store
  task automatic write_tap_word(input int address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    int waits;
    write_register(TAP_ADDR, address);
    bus(1, TAP_DATA, 3'd2, data, rdata, error, waits);
    if (error) fail($sformatf("TAP_DATA write at word %0d ended with ERROR", address));
  endtask

  task automatic read_tap_word(input int address, output bit [31:0] data);
    bit error;
    int waits;
    write_register(TAP_ADDR, address);
    bus(0, TAP_DATA, 3'd2, 0, data, error, waits);
    if (error) fail($sformatf("TAP_DATA read at word %0d ended with ERROR", address));
  endtask

  task automatic write_profile(input int profile, input word_list words);
    for (int k = 0; k < TAPS; k++) write_tap_word(32 * profile + k, words[k]);
  endtask

  task automatic read_profile(input int profile, output word_list words);
    words = {};
    for (int k = 0; k < TAPS; k++) begin
      bit [31:0] data;
      read_tap_word(32 * profile + k, data);
      words.push_back(data);
    end
  endtask

  function automatic word_list centre_spike();
    word_list words;
    for (int k = 0; k < TAPS; k++) words.push_back(k == CENTRE ? 32'h0000_4000 : 32'h0);
    return words;
  endfunction

  function automatic word_list random_taps();
    word_list words;
    for (int k = 0; k < TAPS; k++) words.push_back($urandom);
    return words;
  endfunction

  function automatic string words_text(word_list words);
    string text;
    text = "";
    foreach (words[k]) text = {text, $sformatf(" %08h", words[k])};
    return text;
  endfunction

  // Save the taps to a profile and compare them
  task automatic expect_taps(input int profile, input word_list expected, input string what);
    word_list taps;
    run_command(SAVE, profile, 0, {what, ": SAVE"});
    read_profile(profile, taps);
    if (taps != expected) fail($sformatf("%s: taps%s, expected%s", what, words_text(taps), words_text(expected)));
  endtask

  // Read the status
  task automatic read_status(output bit [31:0] status);
    read_register(STATUS, status);
  endtask

  task automatic wait_status_bit(input int index, input bit value, input real timeout_us, input string what);
    bit [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_status(status);
      if (status[index] == value) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0.1f us (STATUS %08h)", what, index, value, timeout_us, status));
        return;
      end
    end
  endtask

  task automatic expect_replay_lost(input bit expected, input string what);
    bit [31:0] status;
    read_status(status);
    if (status[REPLAY_LOST] !== expected)
      fail($sformatf("%s: REPLAY_LOST %0b, expected %0b (STATUS %08h)", what, status[REPLAY_LOST], expected, status));
  endtask

  task automatic expect_irq(input bit expected, input string what);
    repeat (2) @(posedge hclk);
    if (irq !== expected) fail($sformatf("%s: irq %0b, expected %0b", what, irq, expected));
  endtask

  task automatic clear_sticky();
    write_register(STATUS, 32'h1F);
  endtask

  task automatic wait_config();
    wait_status_bit(CONFIG_PENDING, 0, 5.0, "configuration transfer");
    repeat (40) @(posedge hclk);
  endtask

  // Check the sticky bits and counts after clean traffic
  task automatic expect_quiet(input string what);
    bit [31:0] data;
    repeat (20) @(posedge hclk);
    read_status(data);
    if (data[4:0] != 0) fail($sformatf("%s: sticky STATUS bits %05b set", what, data[4:0]));
    expect_register(FIFO_OVERFLOWS, 0, what);
    expect_register(METRIC_DROPS, 0, what);
  endtask

  task automatic read_error_power(output real power);
    bit [31:0] data;
    read_register(ERROR_POWER, data);
    power = real'(data[25:0]);
  endtask

  // Drive the resets
  task automatic start_domains();
    core_rst_n = 0;
    hresetn = 0;
    #200;
    @(posedge hclk);
    #1;
    hresetn = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    wait_config();
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  // Assert hresetn just after a rising edge, so that the release after the minimum length is synchronous
  task automatic pulse_hresetn();
    @(posedge hclk);
    #1;
    hresetn = 0;
    #(H_RESET_NS);
    hresetn = 1;
  endtask

  task automatic start_converter(input word_list stream, input longint first_sample);
    u_rx.use_stream(stream);
    u_rx.release_reset(first_sample);
  endtask

  // Map a sample to its pairing and the pair that starts with it
  function automatic bit sample_parity(longint sample);
    return sample[0];
  endfunction

  function automatic longint sample_pair(longint sample);
    return (sample - longint'(sample[0])) / 2;
  endfunction

  // Compare blocks with the frozen-tap reference
  function automatic int block_mismatch(int block, bit odd, longint first_pair);
    int count;
    count = 0;
    for (int j = 0; j < BLOCK; j++) begin
      bit [31:0] expected;
      if (u_cases.frozen_word(odd, first_pair + j, expected) && expected != u_sink.word(block, j)) count++;
    end
    return count;
  endfunction

  function automatic bit block_matches(int block, bit odd, longint first_pair);
    for (int j = 0; j < BLOCK; j++) begin
      bit [31:0] expected;
      if (u_cases.frozen_word(odd, first_pair + j, expected) && expected != u_sink.word(block, j)) return 0;
    end
    return 1;
  endfunction

  function automatic bit find_block(int block, output bit odd, output longint first_pair);
    for (int phase = 0; phase < 2; phase++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (block_matches(block, phase[0], pair)) begin
          odd = phase[0];
          first_pair = pair;
          return 1;
        end
      end
    end
    odd = 0;
    first_pair = -1;
    return 0;
  endfunction

  // Find a prefix on one alignment followed by the rest on another, or return -1
  function automatic int find_split(int block, bit old_odd, longint old_pair, bit new_odd, longint new_pair);
    int longest;
    bit [31:0] expected;
    longest = 0;
    while (longest < BLOCK && (!u_cases.frozen_word(old_odd, old_pair + longest, expected)
                               || expected == u_sink.word(block, longest))) longest++;
    for (int length = longest; length >= 0; length--) begin
      bit good;
      good = 1;
      for (int j = length; j < BLOCK && good; j++)
        if (u_cases.frozen_word(new_odd, new_pair + j - length, expected) && expected != u_sink.word(block, j)) good = 0;
      if (good) return length;
    end
    return -1;
  endfunction

  function automatic longint pair_distance(longint from, longint to);
    longint distance;
    distance = (to - from) % PAIRS;
    if (distance < 0) distance += PAIRS;
    return distance;
  endfunction

  // Wait for a block to complete
  task automatic wait_block(input int block, input real timeout_us, input string what);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!u_sink.complete(block)) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: block %0d not complete after %0.1f us", what, block, timeout_us));
        return;
      end
      if (block < u_sink.blocks() && u_sink.block_cut[block]) begin
        fail($sformatf("%s: block %0d cut short", what, block));
        return;
      end
      #500;
    end
  endtask

  // Wait for the first block that starts after a time
  task automatic wait_block_after(input realtime start, input real timeout_us, input string what, output int block);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    block = -1;
    forever begin
      for (int b = u_sink.blocks() - 1; b >= 0 && u_sink.block_time[b] >= start; b--) block = b;
      if (block >= 0) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: no block started within %0.1f us", what, timeout_us));
        return;
      end
      #500;
    end
    wait_block(block, timeout_us, what);
  endtask

  task automatic expect_block_at(input int block, input bit odd, input longint first_pair, input string what,
                                 output bit good);
    int count;
    good = 0;
    if (!u_sink.complete(block)) return;
    count = block_mismatch(block, odd, first_pair);
    good = count == 0;
    if (!good) begin
      bit found_odd;
      longint found_pair;
      if (find_block(block, found_odd, found_pair))
        fail($sformatf("%s: block %0d matches the %s pairing from pair %0d, expected the %s pairing from pair %0d",
                       what, block, found_odd ? "odd" : "even", found_pair, odd ? "odd" : "even", first_pair));
      else
        fail($sformatf("%s: block %0d has %0d words unlike the %s pairing from pair %0d", what, block, count,
                       odd ? "odd" : "even", first_pair));
    end
  endtask

  task automatic locate_block(input int block, input string what, output bit odd, output longint first_pair);
    if (!find_block(block, odd, first_pair))
      fail($sformatf("%s: block %0d matches no frozen-tap reference", what, block));
  endtask

  // Count hard decisions against the transmitted labels at the best alignment
  function automatic bit [7:0] hard_label(bit [31:0] word);
    bit [7:0] label;
    for (int n = 0; n < 8; n++) label[n] = word[4 * n + 3];
    return label;
  endfunction

  function automatic int label_errors(int block, word_list labels);
    int best;
    int best_count;
    best = 0;
    best_count = BLOCK + 1;
    for (int base = 0; base < labels.size(); base++) begin
      int count;
      count = 0;
      for (int j = 0; j < 64 && count < 16; j++)
        if (hard_label(u_sink.word(block, j)) != labels[(base + j) % labels.size()][7:0]) count++;
      if (count < best_count) begin
        best_count = count;
        best = base;
      end
    end
    best_count = 0;
    for (int j = 0; j < BLOCK; j++)
      if (hard_label(u_sink.word(block, j)) != labels[(best + j) % labels.size()][7:0]) best_count++;
    return best_count;
  endfunction

  // Compare the error power with the floating-point LMS
  task automatic expect_converged(input real power, input string what);
    real ratio;
    ratio = power / 256.0 / u_cases.float_lms_error_power;
    step($sformatf("%s: ERROR_POWER %0d, P/256 %0.1f, %0.2f times the floating-point LMS (%0.1f)",
                   what, longint'(power), power / 256.0, ratio, u_cases.float_lms_error_power));
    if (ratio > 2.0 || ratio < 0.5) fail($sformatf("%s: error power %0.2f times the floating-point LMS, outside 0.5 to 2.0", what, ratio));
  endtask

  // Set a random start state
  bit [31:0] model_ctrl;
  bit [31:0] model_mu;
  bit [31:0] model_gain;
  bit [31:0] model_irq;
  bit [31:0] model_tap_addr;

  task automatic randomize_registers(input bit lms_allowed, input bit loop_allowed);
    model_ctrl = {30'b0, loop_allowed & 1'($urandom), lms_allowed & 1'($urandom)};
    model_mu = $urandom_range(15);
    model_gain = {20'b0, 4'($urandom), 4'b0, 4'($urandom)};
    model_irq = $urandom_range(31);
    model_tap_addr = $urandom_range(255);
    write_register(CTRL, model_ctrl | ($urandom & 32'hFFFF_FFFC));
    write_register(MU, model_mu | ($urandom & 32'hFFFF_FFF0));
    write_register(LOOP_GAIN, model_gain);
    write_register(IRQ_ENABLE, model_irq);
    write_register(TAP_ADDR, model_tap_addr);
    u_sink.ready_percent = $urandom_range(60, 100);
  endtask

  task automatic expect_registers(input string what);
    expect_register(CTRL, model_ctrl, what);
    expect_register(MU, model_mu, what);
    expect_register(LOOP_GAIN, model_gain, what);
    expect_register(IRQ_ENABLE, model_irq, what);
    expect_register(TAP_ADDR, model_tap_addr, what);
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(ID, 32'hDE0D_0000 | TAPS, what);
    expect_register(CTRL, 0, what);
    expect_register(MU, 6, what);
    expect_register(LOOP_GAIN, 32'h0C06, what);
    expect_register(IRQ_ENABLE, 0, what);
    expect_register(CMD, 0, what);
    expect_register(TAP_ADDR, 0, what);
  endtask

  `include "demod_tb_tests.svh"

  // Select the run
  initial begin
    int seed;
    int total_ps;

    core_rst_n = 1;
    hresetn = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = (total_ps + 1) / 2;
    core_low_ps = total_ps - core_high_ps;
    $display("demod_tb: test %s, core_clk %0.3f ns, seed %0d", test_name, core_period_ns(), seed);

    // Assert the resets with a falling edge before the first clock edge. Asynchronous clears then
    // act at once, whatever state the flops start in.
    #0.1;
    core_rst_n = 0;
    hresetn = 0;

    u_cases.load();
    if (u_cases.errors != 0) finish_run();

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "throughput_slow": test_throughput_slow();
      "resets": test_resets();
      "cmdreset": test_cmdreset();
      "replay": test_replay();
      "replay_return": test_replay_return();
      "profiles": test_profiles();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "duty45": test_duty(0.45, 0);
      "duty55": test_duty(0.55, 1);
      "latency": test_latency();
      "recovery": test_recovery();
      "recovery_trial": test_recovery_trial();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Stop a hung run
  initial begin
    #1000;
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
    finish_run();
  end

  initial begin
    forever begin
      #10000;
      if (total_errors() > 200) begin
        fail("too many failed checks, stopping");
        finish_run();
      end
    end
  end
endmodule
