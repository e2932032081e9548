// Equalizer path

module equalizer #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        slot_last,
  input  logic        pair_valid,
  input  logic [39:0] pair_data,
  input  logic [1:0]  pair_jump,
  input  logic        pair_replay,
  input  logic        live_discard,
  input  logic        lms_enable,
  input  logic        loop_enable,
  input  logic [3:0]  mu_shift,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic        tap_load_we,
  input  logic [3:0]  tap_load_index,
  input  logic [31:0] tap_load_data,
  input  logic        tap_save_active,
  input  logic [3:0]  tap_read_index,
  output logic [31:0] tap_read_data,
  output logic        metric_valid,
  output logic [31:0] metric_data,
  output logic [25:0] error_power
);

  localparam int FILL = TAPS / 2 - 1;

  logic       entry;
  logic [2:0] fill_left;
  logic       entry_suppressed;
  logic [8:0] valid_stage;
  logic [8:0] suppressed_stage;
  logic [7:0] replay_stage;
  logic [3:0][1:0] jump_stage;
  logic [3:0] slot_history;
  logic [2:0] load_age;
  logic [2:0] pairs_in_window;
  logic       symbol_write;
  logic       update_armed;
  logic       update_write;
  logic       loop_write;
  logic       regressor_late;

  // Alternate the slot phase every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last <= 1'b0;
    end else begin
      slot_last <= ~slot_last;
    end
  end

  assign entry = pair_valid & slot_last;

  // Suppress the first TAPS/2 - 1 symbols after a jump
  assign entry_suppressed = (pair_jump != 2'd0) ? (FILL > 0) : (fill_left != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_left <= 3'(FILL);
    end else if (entry) begin
      if (pair_jump != 2'd0) begin
        fill_left <= 3'(FILL - 1);
      end else if (fill_left != 3'd0) begin
        fill_left <= fill_left - 3'd1;
      end
    end
  end

  // Carry each symbol's token down the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      suppressed_stage <= '0;
      replay_stage <= '0;
      jump_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:0], entry};
      suppressed_stage <= {suppressed_stage[7:0], entry & entry_suppressed};
      replay_stage <= {replay_stage[6:0], entry & pair_replay};
      jump_stage <= {jump_stage[2:0], entry ? pair_jump : 2'd0};
    end
  end

  // Record which of the last four slots brought a pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_history <= '0;
    end else if (slot_last) begin
      slot_history <= {slot_history[2:0], pair_valid};
    end
  end

  // Count down the cycles in which a load write drops an update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_age <= 3'd0;
    end else if (tap_load_we) begin
      load_age <= 3'd7;
    end else if (load_age != 3'd0) begin
      load_age <= load_age - 3'd1;
    end
  end

  // Select the regressor in cycle 8 from the pairs already in the window
  assign regressor_late = slot_history[2:0] == 3'b111;

  // Arm the tap update in cycle 8 unless a load fell in cycles 2 to 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_armed <= 1'b0;
    end else begin
      update_armed <= valid_stage[7] & ~suppressed_stage[7] & ~tap_load_we & (load_age <= 3'd1);
    end
  end

  // Decide the cycle-9 writes of the symbol in stage 8
  assign pairs_in_window = 3'(slot_history[0]) + 3'(slot_history[1]) + 3'(slot_history[2]) + 3'(slot_history[3]);
  assign symbol_write = valid_stage[8] & ~suppressed_stage[8];
  assign update_write = update_armed & lms_enable & (pairs_in_window >= 3'd3) & ~tap_save_active & ~tap_load_we;
  assign loop_write = symbol_write & loop_enable;

  // Filter in cycles 1 to 4 and update the taps in cycle 9
  logic [2:0]  u_i_one;
  logic [2:0]  u_i_two;
  logic [2:0]  u_i_three;
  logic [2:0]  u_i_four;
  logic [2:0]  u_i_neg;
  logic [2:0]  u_q_one;
  logic [2:0]  u_q_two;
  logic [2:0]  u_q_three;
  logic [2:0]  u_q_four;
  logic [2:0]  u_q_neg;
  logic [15:0] y_i;
  logic [15:0] y_q;

  ffe #(
    .TAPS (TAPS)
  ) u_ffe (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .entry          (entry),
    .pair_data      (pair_data),
    .u_i_one        (u_i_one),
    .u_i_two        (u_i_two),
    .u_i_three      (u_i_three),
    .u_i_four       (u_i_four),
    .u_i_neg        (u_i_neg),
    .u_q_one        (u_q_one),
    .u_q_two        (u_q_two),
    .u_q_three      (u_q_three),
    .u_q_four       (u_q_four),
    .u_q_neg        (u_q_neg),
    .update_write   (update_write),
    .regressor_late (regressor_late),
    .tap_load_we    (tap_load_we),
    .tap_load_index (tap_load_index),
    .tap_load_data  (tap_load_data),
    .tap_read_index (tap_read_index),
    .tap_read_data  (tap_read_data),
    .y_i            (y_i),
    .y_q            (y_q)
  );

  // Rotate in cycles 5 and 6, rotate back in cycles 7 and 8
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [8:0]  error_i;
  logic [8:0]  error_q;
  logic [12:0] folded_i;
  logic [12:0] folded_q;
  logic [14:0] phase_error;

  phase_rotator u_rotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .rotation_jump (jump_stage[3]),
    .live_discard  (live_discard),
    .y_i           (y_i),
    .y_q           (y_q),
    .error_i       (error_i),
    .error_q       (error_q),
    .mu_shift      (mu_shift),
    .loop_write    (loop_write),
    .phase_error   (phase_error),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .z_i           (z_i),
    .z_q           (z_q),
    .u_i_one       (u_i_one),
    .u_i_two       (u_i_two),
    .u_i_three     (u_i_three),
    .u_i_four      (u_i_four),
    .u_i_neg       (u_i_neg),
    .u_q_one       (u_q_one),
    .u_q_two       (u_q_two),
    .u_q_three     (u_q_three),
    .u_q_four      (u_q_four),
    .u_q_neg       (u_q_neg)
  );

  // Fold, slice and take the errors in cycle 7
  thp_slicer u_slicer (
    .clk         (clk),
    .z_i         (z_i),
    .z_q         (z_q),
    .error_i     (error_i),
    .error_q     (error_q),
    .folded_i    (folded_i),
    .folded_q    (folded_q),
    .phase_error (phase_error)
  );

  error_power u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .error_i     (error_i),
    .error_q     (error_q),
    .power_write (symbol_write),
    .power       (error_power)
  );

  // Demap the live symbols that passed the jump suppression
  demapper u_demapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .folded_i      (folded_i),
    .folded_q      (folded_q),
    .metric_enable (valid_stage[7] & ~suppressed_stage[7] & ~replay_stage[7]),
    .metric_valid  (metric_valid),
    .metric_data   (metric_data)
  );

  // A pair enters only at the end of a slot
  always_ff @(posedge clk) begin
    if (rst_n) begin
      pair_only_at_slot_end: assert (!pair_valid || slot_last);
    end
  end

endmodule
