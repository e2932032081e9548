// Tap accumulator update

module lms_update #(
  parameter logic [23:0] RESET_I = 24'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  u_i_one,
  input  logic [2:0]  u_i_two,
  input  logic [2:0]  u_i_three,
  input  logic [2:0]  u_i_four,
  input  logic [2:0]  u_i_neg,
  input  logic [2:0]  u_q_one,
  input  logic [2:0]  u_q_two,
  input  logic [2:0]  u_q_three,
  input  logic [2:0]  u_q_four,
  input  logic [2:0]  u_q_neg,
  input  logic [9:0]  regressor_i,
  input  logic [9:0]  regressor_q,
  input  logic [11:0] triple_i,
  input  logic [11:0] triple_q,
  input  logic        update_write,
  input  logic        load_write,
  input  logic [31:0] load_data,
  output logic [15:0] tap_i,
  output logic [15:0] tap_q
);

  localparam int DIGITS = 3;
  localparam int WIDTH = 10;
  localparam int SUM_WIDTH = 25;
  localparam int OFFSET = (1 << (WIDTH + 2)) * ((8 ** DIGITS - 1) / 7);
  localparam logic [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'(-OFFSET);

  logic [23:0] accumulator_i;
  logic [23:0] accumulator_q;
  logic [2*SUM_WIDTH-1:0] carry_save_i;
  logic [2*SUM_WIDTH-1:0] carry_save_q;
  logic [SUM_WIDTH-1:0] sum_i;
  logic [SUM_WIDTH-1:0] sum_q;
  logic [23:0] next_i;
  logic [23:0] next_q;
  logic        accumulator_clk;

  // Form a_i + u_i r_i + u_q r_q with the accumulator as one more row
  booth8_sum #(
    .DIGITS    (DIGITS),
    .WIDTH     (WIDTH),
    .SUM_WIDTH (SUM_WIDTH),
    .EXTRA     (1),
    .CONSTANT  (BIAS)
  ) u_sum_i (
    .one_a          (u_i_one),
    .two_a          (u_i_two),
    .three_a        (u_i_three),
    .four_a         (u_i_four),
    .neg_a          (u_i_neg),
    .multiplicand_a (regressor_i),
    .triple_a       (triple_i),
    .one_b          (u_q_one),
    .two_b          (u_q_two),
    .three_b        (u_q_three),
    .four_b         (u_q_four),
    .neg_b          (u_q_neg),
    .multiplicand_b (regressor_q),
    .triple_b       (triple_q),
    .extra          (SUM_WIDTH'(signed'(accumulator_i))),
    .sums           (carry_save_i)
  );

  // Form a_q + u_q r_i - u_i r_q
  booth8_sum #(
    .DIGITS    (DIGITS),
    .WIDTH     (WIDTH),
    .SUM_WIDTH (SUM_WIDTH),
    .EXTRA     (1),
    .CONSTANT  (BIAS)
  ) u_sum_q (
    .one_a          (u_q_one),
    .two_a          (u_q_two),
    .three_a        (u_q_three),
    .four_a         (u_q_four),
    .neg_a          (u_q_neg),
    .multiplicand_a (regressor_i),
    .triple_a       (triple_i),
    .one_b          (u_i_one),
    .two_b          (u_i_two),
    .three_b        (u_i_three),
    .four_b         (u_i_four),
    .neg_b          (~u_i_neg),
    .multiplicand_b (regressor_q),
    .triple_b       (triple_q),
    .extra          (SUM_WIDTH'(signed'(accumulator_q))),
    .sums           (carry_save_q)
  );

  // Resolve the carry-save pair and saturate to 24 bits
  assign sum_i = carry_save_i[SUM_WIDTH-1:0] + carry_save_i[2*SUM_WIDTH-1:SUM_WIDTH];
  assign sum_q = carry_save_q[SUM_WIDTH-1:0] + carry_save_q[2*SUM_WIDTH-1:SUM_WIDTH];
  assign next_i = (sum_i[24] == sum_i[23]) ? sum_i[23:0] : {sum_i[24], {23{~sum_i[24]}}};
  assign next_q = (sum_q[24] == sum_q[23]) ? sum_q[23:0] : {sum_q[24], {23{~sum_q[24]}}};

  // Clock the accumulators on a write and while the reset is held
  // The clear is asynchronous, but a reset that is low from the start has no
  // falling edge, and the clock edges during the reset then apply it. The
  // update keeps its own enable, because test_mode opens the gate.
  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (~rst_n | load_write | update_write),
    .test_mode (test_mode),
    .gated_clk (accumulator_clk)
  );

  // Write a load ahead of an update
  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= RESET_I;
      accumulator_q <= 24'd0;
    end else if (load_write) begin
      accumulator_i <= {load_data[15:0], 8'd0};
      accumulator_q <= {load_data[31:16], 8'd0};
    end else if (update_write) begin
      accumulator_i <= next_i;
      accumulator_q <= next_q;
    end
  end

  assign tap_i = accumulator_i[23:8];
  assign tap_q = accumulator_q[23:8];

endmodule
