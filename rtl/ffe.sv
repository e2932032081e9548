// Fractionally spaced FFE

module ffe #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        entry,
  input  logic [8:0]  valid_stage,
  input  logic [39:0] pair_data,
  input  logic [7:0]  update_i,
  input  logic [7:0]  update_q,
  input  logic        update_arm,
  input  logic        update_load,
  input  logic        update_allowed,
  input  logic        regressor_late,
  input  logic        tap_load_we,
  input  logic [3:0]  tap_load_index,
  input  logic [31:0] tap_load_data,
  input  logic [3:0]  tap_read_index,
  output logic [31:0] tap_read_data,
  output logic [15:0] y_i,
  output logic [15:0] y_q
);

  localparam int LINE = TAPS + 8;
  localparam int SLICE_WIDTH = 27;
  localparam int SUM_WIDTH = 30;
  localparam int TREE_ROWS = 2 * TAPS + 1;
  localparam longint OFFSET = longint'(TAPS) * 2 * (1 << 16) * 341;
  localparam logic [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'(-OFFSET);
  localparam logic [TREE_ROWS*SUM_WIDTH-1:0] TREE_LIVE = {BIAS, {(2*TAPS){SUM_WIDTH'({SLICE_WIDTH{1'b1}})}}};

  logic                      line_clk;
  logic                      encode_clk;
  logic                      tree_clk;
  logic                      output_clk;
  logic [LINE-1:0][9:0]      line_i;
  logic [LINE-1:0][9:0]      line_q;
  logic [TAPS-1:0][4:0]      x_i_one;
  logic [TAPS-1:0][4:0]      x_i_two;
  logic [TAPS-1:0][4:0]      x_i_neg;
  logic [TAPS-1:0][4:0]      x_q_one;
  logic [TAPS-1:0][4:0]      x_q_two;
  logic [TAPS-1:0][4:0]      x_q_neg;
  logic [TAPS-1:0][9:0]      regressor_i;
  logic [TAPS-1:0][9:0]      regressor_q;
  logic [TAPS-1:0][11:0]     triple_i;
  logic [TAPS-1:0][11:0]     triple_q;
  logic [TAPS-1:0]           update_armed;
  logic [TAPS-1:0]           update_write;
  logic [TAPS-1:0][15:0]     tap_i;
  logic [TAPS-1:0][15:0]     tap_q;
  logic [TAPS-1:0][53:0]     product_i;
  logic [TAPS-1:0][53:0]     product_q;
  logic [TREE_ROWS*SUM_WIDTH-1:0] rows_i;
  logic [TREE_ROWS*SUM_WIDTH-1:0] rows_q;
  logic [2*SUM_WIDTH-1:0]    carry_save_i;
  logic [2*SUM_WIDTH-1:0]    carry_save_q;
  logic [2*SUM_WIDTH-1:0]    tree_i;
  logic [2*SUM_WIDTH-1:0]    tree_q;
  logic [SUM_WIDTH-1:0]      sum_i;
  logic [SUM_WIDTH-1:0]      sum_q;

  // Shift a pair into the delay line, holding it in a bubble
  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (entry),
    .test_mode (test_mode),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_i <= {line_i[LINE-3:0], pair_data[9:0], pair_data[29:20]};
    line_q <= {line_q[LINE-3:0], pair_data[19:10], pair_data[39:30]};
  end

  // Encode the window samples in cycle 1
  // The line moves only when a pair enters, so in any other cycle the
  // encodings would reload the values that they hold.
  clock_gate u_encode_gate (
    .clk       (clk),
    .enable    (valid_stage[0]),
    .test_mode (test_mode),
    .gated_clk (encode_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_encode
    logic [4:0] one_i;
    logic [4:0] two_i;
    logic [4:0] neg_i;
    logic [4:0] one_q;
    logic [4:0] two_q;
    logic [4:0] neg_q;

    booth_encoder #(
      .WIDTH (10)
    ) u_encode_i (
      .value (line_i[k]),
      .one   (one_i),
      .two   (two_i),
      .neg   (neg_i)
    );

    booth_encoder #(
      .WIDTH (10)
    ) u_encode_q (
      .value (line_q[k]),
      .one   (one_q),
      .two   (two_q),
      .neg   (neg_q)
    );

    always_ff @(posedge encode_clk) begin
      x_i_one[k] <= one_i;
      x_i_two[k] <= two_i;
      x_i_neg[k] <= neg_i;
      x_q_one[k] <= one_q;
      x_q_two[k] <= two_q;
      x_q_neg[k] <= neg_q;
    end
  end

  // Form the tap products in cycle 2 and update the taps in cycle 9
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    // Pick the regressor in cycle 8, before the last pair of the window moves the
    // line: x[k+6] now becomes x[k+8] or stays x[k+6] in cycle 9, and x[k+4]
    // becomes x[k+6] after one bubble earlier in the window.
    logic [9:0] pick_i;
    logic [9:0] pick_q;

    assign pick_i = regressor_late ? line_i[k+6] : line_i[k+4];
    assign pick_q = regressor_late ? line_q[k+6] : line_q[k+4];

    // Clock the update registers only for an armed symbol
    logic update_clk;

    clock_gate u_update_gate (
      .clk       (clk),
      .enable    (update_load),
      .test_mode (test_mode),
      .gated_clk (update_clk)
    );

    // Form three times the regressor for the radix-8 update multiplier
    always_ff @(posedge update_clk) begin
      regressor_i[k] <= pick_i;
      regressor_q[k] <= pick_q;
      triple_i[k] <= 12'(signed'(pick_i)) + {pick_i[9], pick_i, 1'b0};
      triple_q[k] <= 12'(signed'(pick_q)) + {pick_q[9], pick_q, 1'b0};
    end

    // Arm this tap's update at the end of cycle 8
    // Each tap keeps its own register, as for u, so that the enable of its
    // 48 accumulator flops is formed inside the slice in cycle 9.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_armed[k] <= 1'b0;
      end else begin
        update_armed[k] <= update_arm;
      end
    end

    assign update_write[k] = update_armed[k] & update_allowed;

    tap_slice #(
      .RESET_I ((k == TAPS / 2) ? 24'h400000 : 24'h000000)
    ) u_slice (
      .clk          (clk),
      .update_clk   (update_clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .product_load (valid_stage[1]),
      .x_i_one      (x_i_one[k]),
      .x_i_two      (x_i_two[k]),
      .x_i_neg      (x_i_neg[k]),
      .x_q_one      (x_q_one[k]),
      .x_q_two      (x_q_two[k]),
      .x_q_neg      (x_q_neg[k]),
      .update_i     (update_i),
      .update_q     (update_q),
      .regressor_i  (regressor_i[k]),
      .regressor_q  (regressor_q[k]),
      .triple_i     (triple_i[k]),
      .triple_q     (triple_q[k]),
      .update_write (update_write[k]),
      .load_write   (tap_load_we && tap_load_index == 4'(k)),
      .load_data    (tap_load_data),
      .tap_i        (tap_i[k]),
      .tap_q        (tap_q[k]),
      .product_i    (product_i[k]),
      .product_q    (product_q[k])
    );

    assign rows_i[2*k*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(product_i[k][SLICE_WIDTH-1:0]);
    assign rows_i[(2*k+1)*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(product_i[k][2*SLICE_WIDTH-1:SLICE_WIDTH]);
    assign rows_q[2*k*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(product_q[k][SLICE_WIDTH-1:0]);
    assign rows_q[(2*k+1)*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(product_q[k][2*SLICE_WIDTH-1:SLICE_WIDTH]);
  end

  // Remove the slice offsets with one constant row
  assign rows_i[2*TAPS*SUM_WIDTH +: SUM_WIDTH] = BIAS;
  assign rows_q[2*TAPS*SUM_WIDTH +: SUM_WIDTH] = BIAS;

  // Compress across the taps in cycle 3
  csa_tree #(
    .ROWS     (TREE_ROWS),
    .WIDTH    (SUM_WIDTH),
    .OUT_ROWS (2),
    .LIVE     (TREE_LIVE)
  ) u_tree_i (
    .rows (rows_i),
    .sums (carry_save_i)
  );

  csa_tree #(
    .ROWS     (TREE_ROWS),
    .WIDTH    (SUM_WIDTH),
    .OUT_ROWS (2),
    .LIVE     (TREE_LIVE)
  ) u_tree_q (
    .rows (rows_q),
    .sums (carry_save_q)
  );

  clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (valid_stage[2]),
    .test_mode (test_mode),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_i <= carry_save_i;
    tree_q <= carry_save_q;
  end

  // Add, scale by 2^-10 and saturate in cycle 4
  assign sum_i = tree_i[SUM_WIDTH-1:0] + tree_i[2*SUM_WIDTH-1:SUM_WIDTH];
  assign sum_q = tree_q[SUM_WIDTH-1:0] + tree_q[2*SUM_WIDTH-1:SUM_WIDTH];

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (valid_stage[3]),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    y_i <= (sum_i[29:25] == {5{sum_i[25]}}) ? sum_i[25:10] : {sum_i[29], {15{~sum_i[29]}}};
    y_q <= (sum_q[29:25] == {5{sum_q[25]}}) ? sum_q[25:10] : {sum_q[29], {15{~sum_q[29]}}};
  end

  // Read one tap for a profile save
  always_comb begin
    tap_read_data = 32'd0;
    for (int k = 0; k < TAPS; k++) begin
      if (tap_read_index == 4'(k)) begin
        tap_read_data = {tap_q[k], tap_i[k]};
      end
    end
  end

  // Monitor the loop latency for the assertions below
  logic [8:0]           monitor_entries;
  logic [TAPS-1:0][9:0] monitor_window_i;
  logic [TAPS-1:0][9:0] monitor_window_q;
  logic [6:0][TAPS-1:0][9:0] monitor_used_i;
  logic [6:0][TAPS-1:0][9:0] monitor_used_q;

  function automatic logic [9:0] decode(input logic [4:0] one, input logic [4:0] two, input logic [4:0] neg);
    int value;
    value = 0;
    for (int j = 0; j < 5; j++) begin
      if (one[j] || two[j]) begin
        value += (neg[j] ? -1 : 1) * (two[j] ? 2 : 1) * (4 ** j);
      end
    end
    return 10'(value);
  endfunction

  always_ff @(posedge clk) begin
    monitor_entries <= {monitor_entries[7:0], entry};
    monitor_window_i <= line_i[TAPS-1:0];
    monitor_window_q <= line_q[TAPS-1:0];
    for (int k = 0; k < TAPS; k++) begin
      monitor_used_i[0][k] <= decode(x_i_one[k], x_i_two[k], x_i_neg[k]);
      monitor_used_q[0][k] <= decode(x_q_one[k], x_q_two[k], x_q_neg[k]);
    end
    for (int n = 1; n < 7; n++) begin
      monitor_used_i[n] <= monitor_used_i[n-1];
      monitor_used_q[n] <= monitor_used_q[n-1];
    end
  end

  logic monitor_window_match;
  logic monitor_regressor_match;

  always_comb begin
    monitor_window_match = 1'b1;
    monitor_regressor_match = 1'b1;
    for (int k = 0; k < TAPS; k++) begin
      monitor_window_match &= decode(x_i_one[k], x_i_two[k], x_i_neg[k]) == monitor_window_i[k];
      monitor_window_match &= decode(x_q_one[k], x_q_two[k], x_q_neg[k]) == monitor_window_q[k];
      monitor_regressor_match &= regressor_i[k] == monitor_used_i[6][k];
      monitor_regressor_match &= regressor_q[k] == monitor_used_q[6][k];
    end
  end

  // Arm the assertions once a reset has been seen
  // The initial value matters only in simulation, where a random start can
  // leave rst_n high at the first edge before the reset takes effect.
  logic monitor_armed = 1'b0;

  always_ff @(posedge clk) begin
    monitor_armed <= monitor_armed | ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst_n && monitor_armed) begin
      // A symbol's product stage multiplies the window that the line held one cycle earlier
      if (monitor_entries[1]) begin
        product_reads_last_window: assert (monitor_window_match);
      end

      // An update writes at the end of cycle 9 after its pair entered
      if (|update_write) begin
        update_in_cycle_nine: assert (monitor_entries[8]);
      end

      // Every tap writes the same update
      update_in_every_tap: assert (update_write == '0 || update_write == '1);

      // The regressor is the sample that the same tap multiplied for the symbol
      if (|update_write) begin
        regressor_matches_product: assert (monitor_regressor_match);
      end
    end
  end

endmodule
