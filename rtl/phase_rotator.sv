// Carrier phase rotator and NCO

module phase_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [8:0]  valid_stage,
  input  logic [1:0]  rotation_jump,
  input  logic        live_discard,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  input  logic [8:0]  error_i,
  input  logic [8:0]  error_q,
  input  logic [3:0]  mu_shift,
  input  logic        loop_enable,
  input  logic        rx_reset_seen,
  output logic        timing_hold,
  input  logic        loop_write,
  input  logic        advance_write,
  input  logic        tap_load_we,
  input  logic [14:0] phase_error,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic [15:0] z_i,
  output logic [15:0] z_q,
  output logic [7:0]  update_i,
  output logic [7:0]  update_q
);

  localparam logic [1:0] JUMP_PASS = 2'd2;
  localparam logic [1:0] JUMP_LIVE = 2'd3;

  localparam int ROTATION_WIDTH = 27;
  localparam int ROTATION_OFFSET = 2 * (1 << 16) * 341;
  localparam logic [ROTATION_WIDTH-1:0] ROTATION_BIAS = ROTATION_WIDTH'(-ROTATION_OFFSET);

  localparam int BACK_WIDTH = 20;
  localparam int BACK_OFFSET = 2 * (1 << 9) * 341;
  localparam logic [BACK_WIDTH-1:0] BACK_BIAS = BACK_WIDTH'(511 - BACK_OFFSET);

  logic [23:0] theta;
  logic [23:0] frequency;
  logic [23:0] advance;
  logic        advance_valid;
  logic [23:0] correction_unit;
  logic [23:0] return_sum;
  logic [23:0] pass_phase;
  logic [23:0] live_phase;
  logic [23:0] symbol_phase;
  logic        correction_write;
  logic [8:0]  table_index;
  logic        cosine_negative;
  logic        sine_negative;
  logic [8:0]  cosine;
  logic [8:0]  sine;

  // Correct by the frequency until the first block of phase steps completes
  assign correction_unit = advance_valid ? advance : frequency;

  // Read theta in cycle 4 with the jump correction of the symbol
  assign pass_phase = theta - {correction_unit[14:0], 9'd0};
  assign live_phase = theta + return_sum;

  always_comb begin
    case (loop_enable ? rotation_jump : 2'd0)
      JUMP_PASS: symbol_phase = pass_phase;
      JUMP_LIVE: symbol_phase = live_phase;
      default:   symbol_phase = theta;
    endcase
  end

  assign correction_write = loop_enable && (rotation_jump == JUMP_PASS || rotation_jump == JUMP_LIVE);

  // Fold the phase into the first quadrant of the table
  // Bits 23:22 are the quadrant. In odd quadrants the index runs backwards,
  // which the inverted bits give because the entries sit at the middle of
  // their steps.
  always_ff @(posedge clk) begin
    table_index <= symbol_phase[21:13] ^ {9{symbol_phase[22]}};
    sine_negative <= symbol_phase[23];
    cosine_negative <= symbol_phase[23] ^ symbol_phase[22];
  end

  // Look up the table and form the rotation rows in cycle 5
  logic [4:0] cosine_one;
  logic [4:0] cosine_two;
  logic [4:0] cosine_neg;
  logic [4:0] sine_one;
  logic [4:0] sine_two;
  logic [4:0] sine_neg;
  logic [4:0] cosine_sign;
  logic [4:0] sine_sign;
  logic [4*ROTATION_WIDTH-1:0] rotation_partial_i;
  logic [4*ROTATION_WIDTH-1:0] rotation_partial_q;
  logic [4*ROTATION_WIDTH-1:0] rotation_stage_i;
  logic [4*ROTATION_WIDTH-1:0] rotation_stage_q;
  logic [8:0] stage_cosine;
  logic [8:0] stage_sine;
  logic       stage_cosine_negative;
  logic       stage_sine_negative;
  logic       rotation_clk;

  sincos_table u_table (
    .index  (table_index),
    .cosine (cosine),
    .sine   (sine)
  );

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_cosine (
    .value ({1'b0, cosine}),
    .one   (cosine_one),
    .two   (cosine_two),
    .neg   (cosine_neg)
  );

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_sine (
    .value ({1'b0, sine}),
    .one   (sine_one),
    .two   (sine_two),
    .neg   (sine_neg)
  );

  // Negate a product by the sign of every Booth digit
  assign cosine_sign = cosine_neg ^ {5{cosine_negative}};
  assign sine_sign = sine_neg ^ {5{sine_negative}};

  // Form y_i COS + y_q SIN, stopping at four rows
  booth_sum #(
    .DIGITS    (5),
    .WIDTH     (16),
    .SUM_WIDTH (ROTATION_WIDTH),
    .CONSTANT  (ROTATION_BIAS),
    .OUT_ROWS  (4)
  ) u_rotation_i (
    .one_a          (cosine_one),
    .two_a          (cosine_two),
    .neg_a          (cosine_sign),
    .multiplicand_a (y_i),
    .one_b          (sine_one),
    .two_b          (sine_two),
    .neg_b          (sine_sign),
    .multiplicand_b (y_q),
    .extra          ('0),
    .sums           (rotation_partial_i)
  );

  // Form y_q COS - y_i SIN
  booth_sum #(
    .DIGITS    (5),
    .WIDTH     (16),
    .SUM_WIDTH (ROTATION_WIDTH),
    .CONSTANT  (ROTATION_BIAS),
    .OUT_ROWS  (4)
  ) u_rotation_q (
    .one_a          (cosine_one),
    .two_a          (cosine_two),
    .neg_a          (cosine_sign),
    .multiplicand_a (y_q),
    .one_b          (sine_one),
    .two_b          (sine_two),
    .neg_b          (~sine_sign),
    .multiplicand_b (y_i),
    .extra          ('0),
    .sums           (rotation_partial_q)
  );

  clock_gate u_rotation_gate (
    .clk       (clk),
    .enable    (valid_stage[4]),
    .test_mode (test_mode),
    .gated_clk (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    rotation_stage_i <= rotation_partial_i;
    rotation_stage_q <= rotation_partial_q;
    stage_cosine <= cosine;
    stage_sine <= sine;
    stage_cosine_negative <= cosine_negative;
    stage_sine_negative <= sine_negative;
  end

  // Finish the rotation, scale by 2^-9 and saturate in cycle 6
  logic [2*ROTATION_WIDTH-1:0] rotation_pair_i;
  logic [2*ROTATION_WIDTH-1:0] rotation_pair_q;
  logic [ROTATION_WIDTH-1:0]   rotation_sum_i;
  logic [ROTATION_WIDTH-1:0]   rotation_sum_q;
  logic [8:0] back_cosine;
  logic [8:0] back_sine;
  logic       back_cosine_negative;
  logic       back_sine_negative;
  logic       result_clk;

  csa_tree #(
    .ROWS     (4),
    .WIDTH    (ROTATION_WIDTH),
    .OUT_ROWS (2)
  ) u_rotation_final_i (
    .rows (rotation_stage_i),
    .sums (rotation_pair_i)
  );

  csa_tree #(
    .ROWS     (4),
    .WIDTH    (ROTATION_WIDTH),
    .OUT_ROWS (2)
  ) u_rotation_final_q (
    .rows (rotation_stage_q),
    .sums (rotation_pair_q)
  );

  assign rotation_sum_i = rotation_pair_i[ROTATION_WIDTH-1:0] + rotation_pair_i[2*ROTATION_WIDTH-1:ROTATION_WIDTH];
  assign rotation_sum_q = rotation_pair_q[ROTATION_WIDTH-1:0] + rotation_pair_q[2*ROTATION_WIDTH-1:ROTATION_WIDTH];

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (valid_stage[5]),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    z_i <= (rotation_sum_i[26:24] == {3{rotation_sum_i[24]}}) ? rotation_sum_i[24:9] : {rotation_sum_i[26], {15{~rotation_sum_i[26]}}};
    z_q <= (rotation_sum_q[26:24] == {3{rotation_sum_q[24]}}) ? rotation_sum_q[24:9] : {rotation_sum_q[26], {15{~rotation_sum_q[26]}}};
    back_cosine <= stage_cosine;
    back_sine <= stage_sine;
    back_cosine_negative <= stage_cosine_negative;
    back_sine_negative <= stage_sine_negative;
  end

  // Start the rotate-back in cycle 7, negated and rounded up by 511
  logic [4:0] back_cosine_one;
  logic [4:0] back_cosine_two;
  logic [4:0] back_cosine_neg;
  logic [4:0] back_sine_one;
  logic [4:0] back_sine_two;
  logic [4:0] back_sine_neg;
  logic [4:0] back_cosine_sign;
  logic [4:0] back_sine_sign;
  logic [2*BACK_WIDTH-1:0] back_partial_i;
  logic [2*BACK_WIDTH-1:0] back_partial_q;
  logic [2*BACK_WIDTH-1:0] back_stage_i;
  logic [2*BACK_WIDTH-1:0] back_stage_q;
  logic                    back_clk;

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_back_cosine (
    .value ({1'b0, back_cosine}),
    .one   (back_cosine_one),
    .two   (back_cosine_two),
    .neg   (back_cosine_neg)
  );

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_back_sine (
    .value ({1'b0, back_sine}),
    .one   (back_sine_one),
    .two   (back_sine_two),
    .neg   (back_sine_neg)
  );

  assign back_cosine_sign = back_cosine_neg ^ {5{back_cosine_negative}};
  assign back_sine_sign = back_sine_neg ^ {5{back_sine_negative}};

  // Form -(e_i COS - e_q SIN) + 511
  booth_sum #(
    .DIGITS    (5),
    .WIDTH     (9),
    .SUM_WIDTH (BACK_WIDTH),
    .CONSTANT  (BACK_BIAS)
  ) u_back_i (
    .one_a          (back_cosine_one),
    .two_a          (back_cosine_two),
    .neg_a          (~back_cosine_sign),
    .multiplicand_a (error_i),
    .one_b          (back_sine_one),
    .two_b          (back_sine_two),
    .neg_b          (back_sine_sign),
    .multiplicand_b (error_q),
    .extra          ('0),
    .sums           (back_partial_i)
  );

  // Form -(e_q COS + e_i SIN) + 511
  booth_sum #(
    .DIGITS    (5),
    .WIDTH     (9),
    .SUM_WIDTH (BACK_WIDTH),
    .CONSTANT  (BACK_BIAS)
  ) u_back_q (
    .one_a          (back_cosine_one),
    .two_a          (back_cosine_two),
    .neg_a          (~back_cosine_sign),
    .multiplicand_a (error_q),
    .one_b          (back_sine_one),
    .two_b          (back_sine_two),
    .neg_b          (~back_sine_sign),
    .multiplicand_b (error_i),
    .extra          ('0),
    .sums           (back_partial_q)
  );

  clock_gate u_back_gate (
    .clk       (clk),
    .enable    (valid_stage[6]),
    .test_mode (test_mode),
    .gated_clk (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_stage_i <= back_partial_i;
    back_stage_q <= back_partial_q;
  end

  // Finish the rotate-back, shift by 9 + MU_SHIFT and saturate in cycle 8
  // Every tap slice registers u at the end of the cycle and encodes its own copy.
  logic [BACK_WIDTH-1:0] back_sum_i;
  logic [BACK_WIDTH-1:0] back_sum_q;
  logic signed [10:0]    scaled_i;
  logic signed [10:0]    scaled_q;

  assign back_sum_i = back_stage_i[BACK_WIDTH-1:0] + back_stage_i[2*BACK_WIDTH-1:BACK_WIDTH];
  assign back_sum_q = back_stage_q[BACK_WIDTH-1:0] + back_stage_q[2*BACK_WIDTH-1:BACK_WIDTH];
  assign scaled_i = signed'(back_sum_i[19:9]) >>> mu_shift;
  assign scaled_q = signed'(back_sum_q[19:9]) >>> mu_shift;
  assign update_i = (scaled_i[10:7] == {4{scaled_i[7]}}) ? scaled_i[7:0] : {scaled_i[10], {7{~scaled_i[10]}}};
  assign update_q = (scaled_q[10:7] == {4{scaled_q[7]}}) ? scaled_q[7:0] : {scaled_q[10], {7{~scaled_q[10]}}};

  // Scale the phase error by the loop gains in cycle 8
  logic [23:0] gain;
  logic [23:0] gain_p;
  logic [23:0] gain_i;
  logic [47:0] theta_pair;
  logic [23:0] theta_step;
  logic        gain_clk;

  assign gain = {{3{phase_error[14]}}, phase_error, 6'd0};

  clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (valid_stage[7]),
    .test_mode (test_mode),
    .gated_clk (gain_clk)
  );

  // Hold adaptation from an rx_fclk reset to the next tap load write
  // The new pairing may be one sample off the taps. Once a block has measured
  // the carrier's step, the taps and f keep their values until software has
  // found the pairing and loads a profile. theta runs on at the carrier's
  // step, and the proportional path at half its gain follows the carrier's
  // phase on the right pairing and wanders less on the wrong one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_hold <= 1'b0;
    end else if (tap_load_we) begin
      timing_hold <= 1'b0;
    end else if (rx_reset_seen && advance_valid) begin
      timing_hold <= 1'b1;
    end
  end

  // A symbol in cycle 8 under the timing hold adds no phase error to f, and
  // in cycle 9 it advances theta by the correction unit and half its
  // proportional term.
  logic        coast;
  logic [23:0] theta_rate;

  logic [23:0] gain_held;
  logic [23:0] gain_half;

  assign gain_held = timing_hold ? 24'd0 : gain;
  assign gain_half = timing_hold ? {gain[23], gain[23:1]} : gain;

  always_ff @(posedge gain_clk) begin
    gain_p <= signed'(gain_half) >>> kp_shift;
    gain_i <= signed'(gain_held) >>> ki_shift;
    coast  <= timing_hold;
  end

  assign theta_rate = coast ? correction_unit : frequency;

  // Add theta, the rate and the proportional term in carry-save form first
  csa_tree #(
    .ROWS     (3),
    .WIDTH    (24),
    .OUT_ROWS (2)
  ) u_theta_tree (
    .rows ({gain_p, theta_rate, theta}),
    .sums (theta_pair)
  );

  assign theta_step = theta_pair[23:0] + theta_pair[47:24];

  // Update the NCO on loop writes and jump corrections
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= 24'd0;
      frequency <= 24'd0;
    end else if (loop_write) begin
      theta <= theta_step;
      frequency <= frequency + gain_i;
    end else if (correction_write) begin
      theta <= symbol_phase;
    end
  end

  // Sum the correction unit over live pairs discarded during a replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_sum <= 24'd0;
    end else if (rotation_jump == JUMP_LIVE) begin
      return_sum <= live_discard ? correction_unit : 24'd0;
    end else if (live_discard) begin
      return_sum <= return_sum + correction_unit;
    end
  end

  // Hold the phase step of a live symbol for the block two edges later
  // The step has its own adder beside the theta tree, and the block sum adds
  // it on the next odd edge, to keep a third carry chain out of cycle 9.
  logic [23:0] step;
  logic [23:0] step_hold;
  logic [1:0]  step_stage;

  assign step = frequency + gain_p;

  logic        advance_take;

  assign advance_take = advance_write & ~coast;

  always_ff @(posedge clk) begin
    if (advance_take) begin
      step_hold <= step;
    end
  end

  // Clear the block on a jump, a tap load or a change of the loop settings
  logic [3:0]  kp_last;
  logic [3:0]  ki_last;
  logic        loop_enable_last;
  logic        block_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_last <= 4'd6;
      ki_last <= 4'd12;
      loop_enable_last <= 1'b0;
    end else begin
      kp_last <= kp_shift;
      ki_last <= ki_shift;
      loop_enable_last <= loop_enable;
    end
  end

  assign block_clear = rotation_jump != 2'd0 || tap_load_we || kp_shift != kp_last || ki_shift != ki_last
                       || loop_enable != loop_enable_last;

  // Skip 256 steps after a clear, then average blocks of 512 into the advance
  logic [32:0] advance_sum;
  logic [9:0]  advance_count;
  logic [32:0] block_total;
  logic        block_last;

  assign block_total = advance_sum + {{9{step_hold[23]}}, step_hold};
  assign block_last = advance_count == 10'd767;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_stage <= 2'd0;
      advance_sum <= 33'd0;
      advance_count <= 10'd0;
      advance <= 24'd0;
      advance_valid <= 1'b0;
    end else if (block_clear) begin
      step_stage <= 2'd0;
      advance_sum <= 33'd0;
      advance_count <= 10'd0;
    end else begin
      step_stage <= {step_stage[0], advance_take};
      if (step_stage[1]) begin
        advance_count <= block_last ? 10'd256 : advance_count + 10'd1;
        if (block_last) begin
          advance <= block_total[32:9];
          advance_valid <= 1'b1;
          advance_sum <= 33'd0;
        end else if (advance_count >= 10'd256) begin
          advance_sum <= block_total;
        end
      end
    end
  end

  // Loop updates fall on odd cycles after entry and corrections on even ones
  always_ff @(posedge clk) begin
    if (rst_n) begin
      loop_and_correction_apart: assert (!(loop_write && correction_write));
    end
  end

endmodule
