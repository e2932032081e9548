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
  input  logic        config_load,
  input  logic        lms_enable,
  input  logic        rx_reset_seen,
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
  logic [8:0] replay_stage;
  logic [3:0][1:0] jump_stage;
  logic [3:0] slot_history;
  logic [2:0] load_age;
  logic [2:0] pairs_in_window;
  logic       symbol_write;
  logic       update_arm;
  logic       update_load;
  logic       update_allowed;
  logic       loop_write;
  logic       advance_write;
  logic       regressor_late;
  logic       timing_hold;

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
      replay_stage <= {replay_stage[7:0], entry & pair_replay};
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
  // Each tap slice registers the arming itself.
  assign update_arm = valid_stage[7] & ~suppressed_stage[7] & ~tap_load_we & (load_age <= 3'd1);

  // Load the cycle-8 update registers of an armed symbol while LMS is on or may turn on
  // A configuration loaded at the end of cycle 8 sets the LMS_ENABLE that
  // cycle 9 uses, so its load strobe opens the gate as well.
  assign update_load = update_arm & (lms_enable | config_load);

  // Decide the cycle-9 writes of the symbol in stage 8
  assign pairs_in_window = 3'(slot_history[0]) + 3'(slot_history[1]) + 3'(slot_history[2]) + 3'(slot_history[3]);
  assign symbol_write = valid_stage[8] & ~suppressed_stage[8];
  assign update_allowed = lms_enable & ~timing_hold & (pairs_in_window >= 3'd3) & ~tap_save_active & ~tap_load_we;
  assign loop_write = symbol_write & loop_enable;
  assign advance_write = loop_write & ~replay_stage[8];

  // Filter in cycles 1 to 4 and update the taps in cycle 9
  logic [7:0]  update_i;
  logic [7:0]  update_q;
  logic [15:0] y_i;
  logic [15:0] y_q;

  ffe #(
    .TAPS (TAPS)
  ) u_ffe (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .entry          (entry),
    .valid_stage    (valid_stage),
    .pair_data      (pair_data),
    .update_i       (update_i),
    .update_q       (update_q),
    .update_arm     (update_arm),
    .update_load    (update_load),
    .update_allowed (update_allowed),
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
    .test_mode     (test_mode),
    .valid_stage   (valid_stage),
    .rotation_jump (jump_stage[3]),
    .live_discard  (live_discard),
    .y_i           (y_i),
    .y_q           (y_q),
    .error_i       (error_i),
    .error_q       (error_q),
    .mu_shift      (mu_shift),
    .loop_enable   (loop_enable),
    .rx_reset_seen (rx_reset_seen),
    .timing_hold   (timing_hold),
    .loop_write    (loop_write),
    .advance_write (advance_write),
    .tap_load_we   (tap_load_we),
    .phase_error   (phase_error),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .z_i           (z_i),
    .z_q           (z_q),
    .update_i      (update_i),
    .update_q      (update_q)
  );

  // Fold, slice and take the errors in cycle 7
  thp_slicer u_slicer (
    .clk         (clk),
    .test_mode   (test_mode),
    .valid_stage (valid_stage),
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
    .test_mode   (test_mode),
    .valid_stage (valid_stage),
    .error_i     (error_i),
    .error_q     (error_q),
    .power_write (symbol_write),
    .power       (error_power)
  );

  // Demap the live symbols that passed the jump suppression
  demapper u_demapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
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
