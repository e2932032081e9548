// Carrier phase rotator and NCO

module phase_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rotation_jump,
  input  logic        live_discard,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  input  logic [8:0]  error_i,
  input  logic [8:0]  error_q,
  input  logic [3:0]  mu_shift,
  input  logic        loop_write,
  input  logic [14:0] phase_error,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic [15:0] z_i,
  output logic [15:0] z_q,
  output logic [2:0]  u_i_one,
  output logic [2:0]  u_i_two,
  output logic [2:0]  u_i_three,
  output logic [2:0]  u_i_four,
  output logic [2:0]  u_i_neg,
  output logic [2:0]  u_q_one,
  output logic [2:0]  u_q_two,
  output logic [2:0]  u_q_three,
  output logic [2:0]  u_q_four,
  output logic [2:0]  u_q_neg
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
  logic [23:0] return_sum;
  logic [23:0] pass_phase;
  logic [23:0] live_phase;
  logic [23:0] symbol_phase;
  logic        correction_write;
  logic [7:0]  table_index;
  logic [9:0]  cosine;
  logic [9:0]  sine;

  // Read theta in cycle 4 with the jump correction of the symbol
  assign pass_phase = theta - {frequency[14:0], 9'd0};
  assign live_phase = theta + return_sum;

  always_comb begin
    case (rotation_jump)
      JUMP_PASS: symbol_phase = pass_phase;
      JUMP_LIVE: symbol_phase = live_phase;
      default:   symbol_phase = theta;
    endcase
  end

  assign correction_write = rotation_jump == JUMP_PASS || rotation_jump == JUMP_LIVE;

  always_ff @(posedge clk) begin
    table_index <= symbol_phase[23:16];
  end

  // Look up the table and form the rotation rows in cycle 5
  logic [4:0] cosine_one;
  logic [4:0] cosine_two;
  logic [4:0] cosine_neg;
  logic [4:0] sine_one;
  logic [4:0] sine_two;
  logic [4:0] sine_neg;
  logic [4*ROTATION_WIDTH-1:0] rotation_partial_i;
  logic [4*ROTATION_WIDTH-1:0] rotation_partial_q;
  logic [4*ROTATION_WIDTH-1:0] rotation_stage_i;
  logic [4*ROTATION_WIDTH-1:0] rotation_stage_q;
  logic [9:0] stage_cosine;
  logic [9:0] stage_sine;

  sincos_table u_table (
    .index  (table_index),
    .cosine (cosine),
    .sine   (sine)
  );

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_cosine (
    .value (cosine),
    .one   (cosine_one),
    .two   (cosine_two),
    .neg   (cosine_neg)
  );

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_sine (
    .value (sine),
    .one   (sine_one),
    .two   (sine_two),
    .neg   (sine_neg)
  );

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
    .neg_a          (cosine_neg),
    .multiplicand_a (y_i),
    .one_b          (sine_one),
    .two_b          (sine_two),
    .neg_b          (sine_neg),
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
    .neg_a          (cosine_neg),
    .multiplicand_a (y_q),
    .one_b          (sine_one),
    .two_b          (sine_two),
    .neg_b          (~sine_neg),
    .multiplicand_b (y_i),
    .extra          ('0),
    .sums           (rotation_partial_q)
  );

  always_ff @(posedge clk) begin
    rotation_stage_i <= rotation_partial_i;
    rotation_stage_q <= rotation_partial_q;
    stage_cosine <= cosine;
    stage_sine <= sine;
  end

  // Finish the rotation, scale by 2^-9 and saturate in cycle 6
  logic [2*ROTATION_WIDTH-1:0] rotation_pair_i;
  logic [2*ROTATION_WIDTH-1:0] rotation_pair_q;
  logic [ROTATION_WIDTH-1:0]   rotation_sum_i;
  logic [ROTATION_WIDTH-1:0]   rotation_sum_q;
  logic [9:0] back_cosine;
  logic [9:0] back_sine;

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

  always_ff @(posedge clk) begin
    z_i <= (rotation_sum_i[26:24] == {3{rotation_sum_i[24]}}) ? rotation_sum_i[24:9] : {rotation_sum_i[26], {15{~rotation_sum_i[26]}}};
    z_q <= (rotation_sum_q[26:24] == {3{rotation_sum_q[24]}}) ? rotation_sum_q[24:9] : {rotation_sum_q[26], {15{~rotation_sum_q[26]}}};
    back_cosine <= stage_cosine;
    back_sine <= stage_sine;
  end

  // Start the rotate-back in cycle 7, negated and rounded up by 511
  logic [4:0] back_cosine_one;
  logic [4:0] back_cosine_two;
  logic [4:0] back_cosine_neg;
  logic [4:0] back_sine_one;
  logic [4:0] back_sine_two;
  logic [4:0] back_sine_neg;
  logic [2*BACK_WIDTH-1:0] back_partial_i;
  logic [2*BACK_WIDTH-1:0] back_partial_q;
  logic [2*BACK_WIDTH-1:0] back_stage_i;
  logic [2*BACK_WIDTH-1:0] back_stage_q;

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_back_cosine (
    .value (back_cosine),
    .one   (back_cosine_one),
    .two   (back_cosine_two),
    .neg   (back_cosine_neg)
  );

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_back_sine (
    .value (back_sine),
    .one   (back_sine_one),
    .two   (back_sine_two),
    .neg   (back_sine_neg)
  );

  // Form -(e_i COS - e_q SIN) + 511
  booth_sum #(
    .DIGITS    (5),
    .WIDTH     (9),
    .SUM_WIDTH (BACK_WIDTH),
    .CONSTANT  (BACK_BIAS)
  ) u_back_i (
    .one_a          (back_cosine_one),
    .two_a          (back_cosine_two),
    .neg_a          (~back_cosine_neg),
    .multiplicand_a (error_i),
    .one_b          (back_sine_one),
    .two_b          (back_sine_two),
    .neg_b          (back_sine_neg),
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
    .neg_a          (~back_cosine_neg),
    .multiplicand_a (error_q),
    .one_b          (back_sine_one),
    .two_b          (back_sine_two),
    .neg_b          (~back_sine_neg),
    .multiplicand_b (error_i),
    .extra          ('0),
    .sums           (back_partial_q)
  );

  always_ff @(posedge clk) begin
    back_stage_i <= back_partial_i;
    back_stage_q <= back_partial_q;
  end

  // Finish the rotate-back, shift by 9 + MU_SHIFT and saturate in cycle 8
  logic [BACK_WIDTH-1:0] back_sum_i;
  logic [BACK_WIDTH-1:0] back_sum_q;
  logic signed [10:0]    scaled_i;
  logic signed [10:0]    scaled_q;
  logic [7:0]            update_i;
  logic [7:0]            update_q;
  logic [2:0]            update_i_one;
  logic [2:0]            update_i_two;
  logic [2:0]            update_i_three;
  logic [2:0]            update_i_four;
  logic [2:0]            update_i_neg;
  logic [2:0]            update_q_one;
  logic [2:0]            update_q_two;
  logic [2:0]            update_q_three;
  logic [2:0]            update_q_four;
  logic [2:0]            update_q_neg;

  assign back_sum_i = back_stage_i[BACK_WIDTH-1:0] + back_stage_i[2*BACK_WIDTH-1:BACK_WIDTH];
  assign back_sum_q = back_stage_q[BACK_WIDTH-1:0] + back_stage_q[2*BACK_WIDTH-1:BACK_WIDTH];
  assign scaled_i = signed'(back_sum_i[19:9]) >>> mu_shift;
  assign scaled_q = signed'(back_sum_q[19:9]) >>> mu_shift;
  assign update_i = (scaled_i[10:7] == {4{scaled_i[7]}}) ? scaled_i[7:0] : {scaled_i[10], {7{~scaled_i[10]}}};
  assign update_q = (scaled_q[10:7] == {4{scaled_q[7]}}) ? scaled_q[7:0] : {scaled_q[10], {7{~scaled_q[10]}}};

  // Encode u in radix 8 for the update multipliers of every tap
  booth8_encoder #(
    .WIDTH (8)
  ) u_encode_update_i (
    .value (update_i),
    .one   (update_i_one),
    .two   (update_i_two),
    .three (update_i_three),
    .four  (update_i_four),
    .neg   (update_i_neg)
  );

  booth8_encoder #(
    .WIDTH (8)
  ) u_encode_update_q (
    .value (update_q),
    .one   (update_q_one),
    .two   (update_q_two),
    .three (update_q_three),
    .four  (update_q_four),
    .neg   (update_q_neg)
  );

  always_ff @(posedge clk) begin
    u_i_one <= update_i_one;
    u_i_two <= update_i_two;
    u_i_three <= update_i_three;
    u_i_four <= update_i_four;
    u_i_neg <= update_i_neg;
    u_q_one <= update_q_one;
    u_q_two <= update_q_two;
    u_q_three <= update_q_three;
    u_q_four <= update_q_four;
    u_q_neg <= update_q_neg;
  end

  // Scale the phase error by the loop gains in cycle 8
  logic [23:0] gain;
  logic [23:0] gain_p;
  logic [23:0] gain_i;
  logic [47:0] theta_pair;
  logic [23:0] theta_step;

  assign gain = {{3{phase_error[14]}}, phase_error, 6'd0};

  always_ff @(posedge clk) begin
    gain_p <= signed'(gain) >>> kp_shift;
    gain_i <= signed'(gain) >>> ki_shift;
  end

  // Add theta, frequency and the proportional term in carry-save form first
  csa_tree #(
    .ROWS     (3),
    .WIDTH    (24),
    .OUT_ROWS (2)
  ) u_theta_tree (
    .rows ({gain_p, frequency, theta}),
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

  // Sum the frequency over live pairs discarded during a replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_sum <= 24'd0;
    end else if (rotation_jump == JUMP_LIVE) begin
      return_sum <= live_discard ? frequency : 24'd0;
    end else if (live_discard) begin
      return_sum <= return_sum + frequency;
    end
  end

  // Loop updates fall on odd cycles after entry and corrections on even ones
  always_ff @(posedge clk) begin
    if (rst_n) begin
      loop_and_correction_apart: assert (!(loop_write && correction_write));
    end
  end

endmodule
