// Equalizer unit testbench

module equalizer_tb;

  parameter int TAPS = 12;

  localparam int LINE = TAPS + 8;
  localparam real PI = 3.14159265358979323846;

  // Clock, reset and ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        slot_last;
  logic        pair_valid = 1'b0;
  logic [39:0] pair_data = '0;
  logic [1:0]  pair_jump = '0;
  logic        pair_replay = 1'b0;
  logic        live_discard = 1'b0;
  logic        config_load = 1'b0;
  logic        lms_enable = 1'b1;
  logic        loop_enable = 1'b1;
  logic [3:0]  mu_shift = 4'd6;
  logic [3:0]  kp_shift = 4'd6;
  logic [3:0]  ki_shift = 4'd12;
  logic        tap_load_we = 1'b0;
  logic [3:0]  tap_load_index = '0;
  logic [31:0] tap_load_data = '0;
  logic        tap_save_active = 1'b0;
  logic [3:0]  tap_read_index = '0;
  logic [31:0] tap_read_data;
  logic        metric_valid;
  logic [31:0] metric_data;
  logic [25:0] error_power;

  always #5 clk = ~clk;

  equalizer #(
    .TAPS (TAPS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .slot_last       (slot_last),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_jump       (pair_jump),
    .pair_replay     (pair_replay),
    .live_discard    (live_discard),
    .config_load     (config_load),
    .lms_enable      (lms_enable),
    .loop_enable     (loop_enable),
    .mu_shift        (mu_shift),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .tap_load_we     (tap_load_we),
    .tap_load_index  (tap_load_index),
    .tap_load_data   (tap_load_data),
    .tap_save_active (tap_save_active),
    .tap_read_index  (tap_read_index),
    .tap_read_data   (tap_read_data),
    .metric_valid    (metric_valid),
    .metric_data     (metric_data),
    .error_power     (error_power)
  );

  // Accumulators of the design, gathered for comparison
  logic [23:0] dut_acc_i [TAPS];
  logic [23:0] dut_acc_q [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_probe
    assign dut_acc_i[k] = dut.u_ffe.g_tap[k].u_slice.u_lms.accumulator_i;
    assign dut_acc_q[k] = dut.u_ffe.g_tap[k].u_slice.u_lms.accumulator_q;
  end

  // Arithmetic of the specification
  localparam int TABLE_STEPS = 2048;
  localparam int TABLE_SHIFT = 13;

  int cosine_table [TABLE_STEPS];
  int sine_table [TABLE_STEPS];

  function automatic longint sat(input int bits, input longint value);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    return (value > high) ? high : (value < low) ? low : value;
  endfunction

  function automatic longint wrap(input int bits, input longint value);
    longint mask;
    longint half;
    mask = (longint'(1) <<< bits) - 1;
    half = longint'(1) <<< (bits - 1);
    return ((value + half) & mask) - half;
  endfunction

  function automatic int gray_label(input int candidate);
    int point;
    int index;
    point = (candidate == -17) ? 15 : (candidate == 17) ? -15 : candidate;
    index = (point + 15) / 2;
    return index ^ (index >> 1);
  endfunction

  // Search every candidate for the two distances of each code bit
  function automatic logic [15:0] metric_of(input longint folded);
    logic [15:0] word;
    longint nearest [2];
    longint distance;
    longint metric;
    word = '0;
    for (int b = 0; b < 4; b++) begin
      nearest[0] = 64'h7fffffffffffffff;
      nearest[1] = 64'h7fffffffffffffff;
      for (int q = -17; q <= 17; q += 2) begin
        distance = (folded - 256 * q) * (folded - 256 * q);
        if (distance < nearest[(gray_label(q) >> b) & 1]) begin
          nearest[(gray_label(q) >> b) & 1] = distance;
        end
      end
      metric = (nearest[1] - nearest[0]) >>> 17;
      metric = (metric > 7) ? 7 : (metric < -8) ? -8 : metric;
      word[4*b +: 4] = 4'(metric);
    end
    return word;
  endfunction

  function automatic longint booth_value(input logic [2:0] one, input logic [2:0] two, input logic [2:0] three, input logic [2:0] four, input logic [2:0] neg);
    longint value;
    value = 0;
    for (int j = 0; j < 3; j++) begin
      value += (neg[j] ? -1 : 1) * (one[j] ? 1 : two[j] ? 2 : three[j] ? 3 : four[j] ? 4 : 0) * (longint'(1) <<< (3 * j));
    end
    return value;
  endfunction

  // Reference state
  longint acc_i [TAPS];
  longint acc_q [TAPS];
  longint line_i [LINE];
  longint line_q [LINE];
  longint theta;
  longint frequency;
  longint return_sum;
  longint power;
  longint advance;
  bit     advance_valid;
  longint advance_sum;
  int     advance_count;
  longint step_hold;
  bit [1:0] step_stage;
  int     kp_last;
  int     ki_last;
  bit     loop_enable_last;
  int     fill_left;
  int     pairs_entered;

  typedef struct {
    int     entry;
    int     jump;
    bit     replay;
    bit     suppressed;
    bit     known;
    int     pairs_after;
    bit     load_seen;
    int     kp;
    int     ki;
    longint window_i [TAPS];
    longint window_q [TAPS];
    longint y_i;
    longint y_q;
    longint phase;
    longint z_i;
    longint z_q;
    longint f_i;
    longint f_q;
    longint e_i;
    longint e_q;
    longint p;
    longint u_i;
    longint u_q;
    logic [31:0] metric;
  } symbol_t;

  symbol_t symbols [$];

  // Run control
  int cycle = 0;
  int cycles = 20000;
  int seed = 1;
  int rate = 0;
  int errors = 0;
  int checked_symbols = 0;
  int tap_writes = 0;
  int loop_writes = 0;
  int load_writes = 0;
  int dropped_updates = 0;
  int saturated_u = 0;
  int saturated_y = 0;
  int saturated_taps = 0;
  int jumps_seen = 0;
  int advance_writes = 0;
  int setting_changes = 0;
  bit quiet = 1'b0;
  bit changes = 1'b0;
  bit replay_mode = 1'b0;
  int amplitude = 200;
  int load_left = 0;
  int load_scale = 0;
  int save_left = 0;
  bit lms_toggle = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("equalizer_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  // Drive the inputs away from the rising edge
  always @(negedge clk) begin
    if (rst_n) begin
      pair_valid = 1'b0;
      pair_jump = 2'd0;
      pair_replay = 1'b0;
      live_discard = 1'b0;
      if (slot_last) begin
        case (rate)
          0: pair_valid = 1'b1;
          1: pair_valid = ($urandom_range(5) != 0);
          default: pair_valid = ($urandom_range(3) != 0);
        endcase
      end
      if (pair_valid) begin
        if ($urandom_range(400) == 0) begin
          amplitude = ($urandom_range(2) == 0) ? 40 : ($urandom_range(1) == 0) ? 200 : 511;
        end
        pair_data[9:0] = 10'($urandom_range(2 * amplitude) - amplitude);
        pair_data[19:10] = 10'($urandom_range(2 * amplitude) - amplitude);
        pair_data[29:20] = 10'($urandom_range(2 * amplitude) - amplitude);
        pair_data[39:30] = 10'($urandom_range(2 * amplitude) - amplitude);
        if (pairs_entered == 0) begin
          pair_jump = 2'd1;
        end else if ($urandom_range(quiet ? 2000 : 250) == 0) begin
          if (replay_mode) begin
            pair_jump = ($urandom_range(1) == 0) ? 2'd2 : 2'd3;
          end else begin
            pair_jump = ($urandom_range(1) == 0) ? 2'd1 : 2'd2;
          end
          replay_mode = (pair_jump == 2'd2);
        end
        pair_replay = replay_mode;
      end
      if (replay_mode && $urandom_range(2) == 0) begin
        live_discard = 1'b1;
      end

      // Load a whole profile now and then, and single taps more rarely
      tap_load_we = 1'b0;
      if (load_left == 0 && $urandom_range(quiet ? 6000 : 700) == 0) begin
        load_left = TAPS;
        load_scale = $urandom_range(2);
      end
      if (load_left > 0) begin
        load_left--;
        tap_load_we = 1'b1;
        tap_load_index = 4'(TAPS - 1 - load_left);
      end else if ($urandom_range(quiet ? 20000 : 3000) == 0) begin
        tap_load_we = 1'b1;
        tap_load_index = 4'($urandom_range(15));
      end
      if (tap_load_we) begin
        case (load_scale)
          0: tap_load_data = {16'($urandom_range(2048) - 1024), 16'($urandom_range(2048) - 1024)};
          1: tap_load_data = $urandom();
          default: tap_load_data = {16'($urandom_range(8192) - 4096), 16'($urandom_range(16384) + 8192)};
        endcase
      end

      // Run a save window now and then
      if (save_left == 0 && $urandom_range(900) == 0) begin
        save_left = TAPS + 2;
      end
      tap_save_active = save_left > 0;
      if (save_left > 0) begin
        save_left--;
      end

      tap_read_index = 4'($urandom_range(15));

      // Turn LMS on or off now and then, one cycle after the load strobe as in the core
      lms_enable = lms_toggle ? ~lms_enable : lms_enable;
      config_load = changes && $urandom_range(1500) == 0;
      lms_toggle = config_load && $urandom_range(3) != 0;

      // Change a loop setting or write it again now and then
      if (changes && $urandom_range(4000) == 0) begin
        case ($urandom_range(3))
          0: kp_shift = 4'($urandom_range(4, 8));
          1: ki_shift = 4'($urandom_range(9, 13));
          2: loop_enable = ~loop_enable;
          default: kp_shift = kp_shift;
        endcase
      end
    end
  end

  // Compare and advance the reference at every rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      longint next_theta;
      longint next_frequency;
      longint next_return_sum;
      longint next_power;
      longint next_acc_i [TAPS];
      longint next_acc_q [TAPS];
      bit     correction_write;
      bit     loop_write;
      bit     advance_write;
      bit     block_clear;
      longint next_step_hold;
      longint unit;
      bit     metric_expected;
      logic [31:0] metric_word;
      bit     entry;

      // State after the previous edge
      for (int k = 0; k < TAPS; k++) begin
        if (longint'(signed'(dut_acc_i[k])) != acc_i[k] || longint'(signed'(dut_acc_q[k])) != acc_q[k]) begin
          fail($sformatf("tap %0d accumulator %0d,%0d, expected %0d,%0d", k, signed'(dut_acc_i[k]), signed'(dut_acc_q[k]), acc_i[k], acc_q[k]));
        end
      end
      if (longint'(dut.u_rotator.theta) != theta || longint'(signed'(dut.u_rotator.frequency)) != frequency) begin
        fail($sformatf("theta %0d frequency %0d, expected %0d %0d", dut.u_rotator.theta, signed'(dut.u_rotator.frequency), theta, frequency));
      end
      if (longint'(signed'(dut.u_rotator.return_sum)) != return_sum) begin
        fail($sformatf("return sum %0d, expected %0d", signed'(dut.u_rotator.return_sum), return_sum));
      end
      if (longint'(signed'(dut.u_rotator.advance)) != advance || dut.u_rotator.advance_valid != advance_valid) begin
        fail($sformatf("advance %0d valid %0d, expected %0d %0d", signed'(dut.u_rotator.advance), dut.u_rotator.advance_valid, advance, advance_valid));
      end
      if (longint'(signed'(dut.u_rotator.advance_sum)) != advance_sum || int'(dut.u_rotator.advance_count) != advance_count) begin
        fail($sformatf("block sum %0d count %0d, expected %0d %0d", signed'(dut.u_rotator.advance_sum), dut.u_rotator.advance_count, advance_sum, advance_count));
      end
      if (longint'(error_power) != power) begin
        fail($sformatf("error power %0d, expected %0d", error_power, power));
      end
      if (slot_last != cycle[0]) begin
        fail("slot phase");
      end

      // Tap read port
      if (tap_read_index < TAPS) begin
        if (tap_read_data != {16'(acc_q[tap_read_index] >>> 8), 16'(acc_i[tap_read_index] >>> 8)}) begin
          fail($sformatf("tap read %0d gave %08x", tap_read_index, tap_read_data));
        end
      end else if (tap_read_data != 32'd0) begin
        fail("tap read out of range");
      end

      next_theta = theta;
      next_frequency = frequency;
      next_return_sum = return_sum;
      next_power = power;
      next_acc_i = acc_i;
      next_acc_q = acc_q;
      correction_write = 1'b0;
      loop_write = 1'b0;
      advance_write = 1'b0;
      block_clear = tap_load_we || kp_shift != kp_last || ki_shift != ki_last || loop_enable != loop_enable_last;
      next_step_hold = step_hold;
      unit = advance_valid ? advance : frequency;
      metric_expected = 1'b0;
      metric_word = '0;

      // Reads of this cycle for every symbol in flight
      foreach (symbols[n]) begin
        int k;
        k = cycle - symbols[n].entry;
        if (k >= 2 && k <= 9 && tap_load_we) begin
          symbols[n].load_seen = 1'b1;
        end
        if ((k == 2 || k == 4 || k == 6 || k == 8) && pair_valid && slot_last) begin
          symbols[n].pairs_after++;
        end

        // Tap products
        if (k == 2) begin
          longint sum_i;
          longint sum_q;
          sum_i = 0;
          sum_q = 0;
          for (int j = 0; j < TAPS; j++) begin
            sum_i += (acc_i[j] >>> 8) * symbols[n].window_i[j] - (acc_q[j] >>> 8) * symbols[n].window_q[j];
            sum_q += (acc_i[j] >>> 8) * symbols[n].window_q[j] + (acc_q[j] >>> 8) * symbols[n].window_i[j];
          end
          symbols[n].y_i = sat(16, sum_i >>> 10);
          symbols[n].y_q = sat(16, sum_q >>> 10);
          if (symbols[n].y_i != (sum_i >>> 10) || symbols[n].y_q != (sum_q >>> 10)) begin
            saturated_y++;
          end
        end

        // Phase with the jump correction, then everything that follows from it
        if (k == 4) begin
          longint cosine;
          longint sine;
          longint d_i;
          longint d_q;
          longint b_i;
          longint b_q;
          symbols[n].phase = theta;
          if (symbols[n].jump == 2 && loop_enable) begin
            symbols[n].phase = (theta - 512 * unit) & 24'hffffff;
            correction_write = 1'b1;
          end else if (symbols[n].jump == 3 && loop_enable) begin
            symbols[n].phase = (theta + return_sum) & 24'hffffff;
            correction_write = 1'b1;
          end
          if (symbols[n].jump == 3) begin
            next_return_sum = 0;
          end
          if (symbols[n].jump != 0) begin
            block_clear = 1'b1;
          end
          if (correction_write) begin
            next_theta = symbols[n].phase;
          end
          cosine = cosine_table[symbols[n].phase >> TABLE_SHIFT];
          sine = sine_table[symbols[n].phase >> TABLE_SHIFT];
          symbols[n].z_i = sat(16, (symbols[n].y_i * cosine + symbols[n].y_q * sine) >>> 9);
          symbols[n].z_q = sat(16, (symbols[n].y_q * cosine - symbols[n].y_i * sine) >>> 9);
          symbols[n].f_i = wrap(13, symbols[n].z_i);
          symbols[n].f_q = wrap(13, symbols[n].z_q);
          d_i = 2 * (symbols[n].f_i >>> 9) + 1;
          d_q = 2 * (symbols[n].f_q >>> 9) + 1;
          symbols[n].e_i = symbols[n].f_i - 256 * d_i;
          symbols[n].e_q = symbols[n].f_q - 256 * d_q;
          symbols[n].p = symbols[n].e_q * d_i - symbols[n].e_i * d_q;
          b_i = (symbols[n].e_i * cosine - symbols[n].e_q * sine) >>> 9;
          b_q = (symbols[n].e_q * cosine + symbols[n].e_i * sine) >>> 9;
          symbols[n].u_i = sat(8, (-b_i) >>> mu_shift);
          symbols[n].u_q = sat(8, (-b_q) >>> mu_shift);
          if (symbols[n].u_i != ((-b_i) >>> mu_shift) || symbols[n].u_q != ((-b_q) >>> mu_shift)) begin
            saturated_u++;
          end
          symbols[n].metric = {metric_of(symbols[n].f_q), metric_of(symbols[n].f_i)};
        end

        // Loop gains of the symbol
        if (k == 8) begin
          symbols[n].kp = kp_shift;
          symbols[n].ki = ki_shift;
        end

        // Stage outputs of the design
        if (k == 5 && symbols[n].known) begin
          if (longint'(signed'(dut.u_ffe.y_i)) != symbols[n].y_i || longint'(signed'(dut.u_ffe.y_q)) != symbols[n].y_q) begin
            fail($sformatf("y %0d,%0d expected %0d,%0d", signed'(dut.u_ffe.y_i), signed'(dut.u_ffe.y_q), symbols[n].y_i, symbols[n].y_q));
          end
        end
        if (k == 5) begin
          int t;
          bit [8:0] folded_index;
          t = int'(symbols[n].phase >> TABLE_SHIFT);
          folded_index = 9'(t) ^ {9{t[9]}};
          if (dut.u_rotator.table_index != folded_index || dut.u_rotator.sine_negative != t[10]
              || dut.u_rotator.cosine_negative != (t[10] ^ t[9])) begin
            fail($sformatf("table fields %0d,%0d,%0d expected %0d,%0d,%0d for t %0d", dut.u_rotator.table_index,
                           dut.u_rotator.sine_negative, dut.u_rotator.cosine_negative, folded_index, t[10],
                           t[10] ^ t[9], t));
          end
        end
        if (k == 7 && symbols[n].known) begin
          if (longint'(signed'(dut.u_rotator.z_i)) != symbols[n].z_i || longint'(signed'(dut.u_rotator.z_q)) != symbols[n].z_q) begin
            fail($sformatf("z %0d,%0d expected %0d,%0d", signed'(dut.u_rotator.z_i), signed'(dut.u_rotator.z_q), symbols[n].z_i, symbols[n].z_q));
          end
        end
        if (k == 8 && symbols[n].known) begin
          if (longint'(signed'(dut.u_slicer.folded_i)) != symbols[n].f_i || longint'(signed'(dut.u_slicer.folded_q)) != symbols[n].f_q) begin
            fail("folded value");
          end
          if (longint'(signed'(dut.u_slicer.phase_error)) != symbols[n].p) begin
            fail($sformatf("phase error %0d expected %0d", signed'(dut.u_slicer.phase_error), symbols[n].p));
          end
        end
        if (k == 8 && symbols[n].known) begin
          if (longint'(signed'(dut.update_i)) != symbols[n].u_i || longint'(signed'(dut.update_q)) != symbols[n].u_q) begin
            fail($sformatf("u %0d,%0d expected %0d,%0d", signed'(dut.update_i), signed'(dut.update_q), symbols[n].u_i, symbols[n].u_q));
          end
          checked_symbols++;
        end

        // Copies of u behind the update gate, where the tap update reads them
        if (k == 9 && symbols[n].known && dut.u_ffe.update_write[0]) begin
          if (booth_value(dut.u_ffe.g_tap[0].u_slice.update_i_one, dut.u_ffe.g_tap[0].u_slice.update_i_two, dut.u_ffe.g_tap[0].u_slice.update_i_three, dut.u_ffe.g_tap[0].u_slice.update_i_four, dut.u_ffe.g_tap[0].u_slice.update_i_neg) != symbols[n].u_i || booth_value(dut.u_ffe.g_tap[0].u_slice.update_q_one, dut.u_ffe.g_tap[0].u_slice.update_q_two, dut.u_ffe.g_tap[0].u_slice.update_q_three, dut.u_ffe.g_tap[0].u_slice.update_q_four, dut.u_ffe.g_tap[0].u_slice.update_q_neg) != symbols[n].u_q) begin
            fail($sformatf("copy of u %0d,%0d expected %0d,%0d", booth_value(dut.u_ffe.g_tap[0].u_slice.update_i_one, dut.u_ffe.g_tap[0].u_slice.update_i_two, dut.u_ffe.g_tap[0].u_slice.update_i_three, dut.u_ffe.g_tap[0].u_slice.update_i_four, dut.u_ffe.g_tap[0].u_slice.update_i_neg), booth_value(dut.u_ffe.g_tap[0].u_slice.update_q_one, dut.u_ffe.g_tap[0].u_slice.update_q_two, dut.u_ffe.g_tap[0].u_slice.update_q_three, dut.u_ffe.g_tap[0].u_slice.update_q_four, dut.u_ffe.g_tap[0].u_slice.update_q_neg), symbols[n].u_i, symbols[n].u_q));
          end
        end
        if (k == 10 && !symbols[n].suppressed && !symbols[n].replay) begin
          metric_expected = 1'b1;
          metric_word = symbols[n].metric;
        end

        // Cycle-9 writes
        if (k == 9 && !symbols[n].suppressed) begin
          longint gain;
          next_power = (power - (power >> 8) + symbols[n].e_i * symbols[n].e_i + symbols[n].e_q * symbols[n].e_q) & 26'h3ffffff;
          if (loop_enable) begin
            longint step;
            gain = wrap(24, symbols[n].p <<< 6);
            step = wrap(24, frequency + (gain >>> symbols[n].kp));
            next_theta = (theta + step) & 24'hffffff;
            next_frequency = wrap(24, frequency + (gain >>> symbols[n].ki));
            loop_write = 1'b1;
            loop_writes++;
            if (!symbols[n].replay) begin
              advance_write = 1'b1;
              next_step_hold = step;
            end
          end
          if (lms_enable && symbols[n].pairs_after >= 3 && !tap_save_active && !symbols[n].load_seen) begin
            int offset;
            offset = (symbols[n].pairs_after == 4) ? 8 : 6;
            for (int j = 0; j < TAPS; j++) begin
              longint raw_i;
              longint raw_q;
              raw_i = acc_i[j] + symbols[n].u_i * line_i[j + offset] + symbols[n].u_q * line_q[j + offset];
              raw_q = acc_q[j] + symbols[n].u_q * line_i[j + offset] - symbols[n].u_i * line_q[j + offset];
              next_acc_i[j] = sat(24, raw_i);
              next_acc_q[j] = sat(24, raw_q);
              if (next_acc_i[j] != raw_i || next_acc_q[j] != raw_q) begin
                saturated_taps++;
              end
            end
            tap_writes++;
          end else if (lms_enable) begin
            dropped_updates++;
          end
        end
      end

      if (correction_write && loop_write) begin
        fail("jump correction and loop update on one edge");
      end
      if (metric_valid != metric_expected) begin
        fail($sformatf("metric valid %0d expected %0d", metric_valid, metric_expected));
      end else if (metric_valid && metric_data != metric_word) begin
        fail($sformatf("metric %08x expected %08x", metric_data, metric_word));
      end

      // Live pairs discarded during a replay
      if (live_discard) begin
        next_return_sum = wrap(24, next_return_sum + unit);
      end

      // Add the step held two edges earlier to the block, unless the block clears
      if (block_clear) begin
        step_stage = 2'b00;
        advance_sum = 0;
        advance_count = 0;
      end else begin
        if (step_stage[1]) begin
          if (advance_count >= 256) begin
            advance_sum += step_hold;
          end
          advance_count++;
          if (advance_count == 768) begin
            advance = advance_sum >>> 9;
            advance_valid = 1'b1;
            advance_sum = 0;
            advance_count = 256;
            advance_writes++;
          end
        end
        step_stage = {step_stage[0], advance_write};
      end
      if (kp_shift != kp_last || ki_shift != ki_last || loop_enable != loop_enable_last) begin
        setting_changes++;
      end
      step_hold = next_step_hold;
      kp_last = kp_shift;
      ki_last = ki_shift;
      loop_enable_last = loop_enable;

      // Load writes win
      if (tap_load_we && tap_load_index < TAPS) begin
        next_acc_i[tap_load_index] = longint'(signed'(tap_load_data[15:0])) <<< 8;
        next_acc_q[tap_load_index] = longint'(signed'(tap_load_data[31:16])) <<< 8;
        load_writes++;
      end

      theta = next_theta;
      frequency = next_frequency;
      return_sum = next_return_sum;
      power = next_power;
      acc_i = next_acc_i;
      acc_q = next_acc_q;

      // Pair entry at this edge
      entry = pair_valid && slot_last;
      if (entry) begin
        symbol_t symbol;
        for (int j = LINE - 1; j >= 2; j--) begin
          line_i[j] = line_i[j-2];
          line_q[j] = line_q[j-2];
        end
        line_i[0] = longint'(signed'(pair_data[29:20]));
        line_q[0] = longint'(signed'(pair_data[39:30]));
        line_i[1] = longint'(signed'(pair_data[9:0]));
        line_q[1] = longint'(signed'(pair_data[19:10]));
        pairs_entered++;
        symbol.entry = cycle;
        symbol.jump = int'(pair_jump);
        symbol.replay = pair_replay;
        if (pair_jump != 0) begin
          fill_left = TAPS / 2 - 1;
          jumps_seen++;
        end
        symbol.suppressed = fill_left > 0;
        if (fill_left > 0) begin
          fill_left--;
        end
        symbol.known = pairs_entered >= TAPS / 2;
        symbol.pairs_after = 0;
        symbol.load_seen = 1'b0;
        for (int j = 0; j < TAPS; j++) begin
          symbol.window_i[j] = line_i[j];
          symbol.window_q[j] = line_q[j];
        end
        symbols.push_back(symbol);
      end
      while (symbols.size() > 0 && cycle - symbols[0].entry >= 10) begin
        void'(symbols.pop_front());
      end
      cycle++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("rate=%d", rate));
    if ($test$plusargs("lms_off")) begin
      lms_enable = 1'b0;
    end
    if ($test$plusargs("loop_off")) begin
      loop_enable = 1'b0;
    end
    void'($value$plusargs("mu=%d", mu_shift));
    void'($value$plusargs("kp=%d", kp_shift));
    void'($value$plusargs("ki=%d", ki_shift));
    quiet = $test$plusargs("quiet");
    changes = $test$plusargs("changes");
    void'($urandom(seed));
    for (int t = 0; t < TABLE_STEPS; t++) begin
      cosine_table[t] = int'($floor(511.0 * $cos(2.0 * PI * (t + 0.5) / TABLE_STEPS) + 0.5));
      sine_table[t] = int'($floor(511.0 * $sin(2.0 * PI * (t + 0.5) / TABLE_STEPS) + 0.5));
    end
    for (int k = 0; k < TAPS; k++) begin
      acc_i[k] = (k == TAPS / 2) ? (longint'(1) <<< 22) : 0;
      acc_q[k] = 0;
    end
    for (int j = 0; j < LINE; j++) begin
      line_i[j] = 0;
      line_q[j] = 0;
    end
    theta = 0;
    frequency = 0;
    return_sum = 0;
    power = 0;
    advance = 0;
    advance_valid = 1'b0;
    advance_sum = 0;
    advance_count = 0;
    step_hold = 0;
    step_stage = 2'b00;
    kp_last = 6;
    ki_last = 12;
    loop_enable_last = 1'b0;
    fill_left = TAPS / 2 - 1;
    pairs_entered = 0;
    $display("equalizer_tb: TAPS %0d seed %0d rate %0d cycles %0d lms %0d loop %0d mu %0d kp %0d ki %0d", TAPS, seed, rate, cycles, lms_enable, loop_enable, mu_shift, kp_shift, ki_shift);

    // Release the reset on a falling edge and count cycles from the next rising edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < cycles) begin
      @(posedge clk);
      if (cycle % 5000 == 0) begin
        $display("equalizer_tb: cycle %0d, %0d symbols checked, %0d tap writes, %0d errors", cycle, checked_symbols, tap_writes, errors);
      end
    end
    $display("equalizer_tb: %0d symbols checked, %0d tap writes, %0d dropped, %0d loop writes, %0d load writes, %0d jumps, %0d saturated y, %0d saturated u, %0d saturated taps, %0d advance writes, %0d setting changes",
             checked_symbols, tap_writes, dropped_updates, loop_writes, load_writes, jumps_seen, saturated_y, saturated_u, saturated_taps, advance_writes, setting_changes);
    if (errors == 0 && checked_symbols > 0 && (tap_writes > 0 || !lms_enable) && (advance_writes > 0 || !quiet)) begin
      $display("equalizer_tb: PASS");
    end else begin
      $display("equalizer_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
