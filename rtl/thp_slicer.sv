// Modulo fold and slicer

module thp_slicer (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [8:0]  valid_stage,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  output logic [8:0]  error_i,
  output logic [8:0]  error_q,
  output logic [12:0] folded_i,
  output logic [12:0] folded_q,
  output logic [14:0] phase_error
);

  localparam int WIDTH = 16;
  localparam int OFFSET = 2 * (1 << 9) * 5;
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(1 - 2 * OFFSET);

  logic [1:0]  level_i_one;
  logic [1:0]  level_i_two;
  logic [1:0]  level_i_neg;
  logic [1:0]  level_q_one;
  logic [1:0]  level_q_two;
  logic [1:0]  level_q_neg;
  logic [2*WIDTH-1:0] phase_pair;
  logic [WIDTH-1:0]   phase_sum;
  logic               decision_clk;

  // Fold into 13 bits and take the error from the odd level that bits 12:9 decide
  assign error_i = {~z_i[8], z_i[7:0]};
  assign error_q = {~z_q[8], z_q[7:0]};

  // Split d = 2h + 1, so p = 2 (e_q h_i - e_i h_q) + e_q - e_i
  booth_encoder #(
    .WIDTH (4)
  ) u_encode_level_i (
    .value (z_i[12:9]),
    .one   (level_i_one),
    .two   (level_i_two),
    .neg   (level_i_neg)
  );

  booth_encoder #(
    .WIDTH (4)
  ) u_encode_level_q (
    .value (z_q[12:9]),
    .one   (level_q_one),
    .two   (level_q_two),
    .neg   (level_q_neg)
  );

  booth_sum #(
    .DIGITS    (2),
    .WIDTH     (9),
    .SUM_WIDTH (WIDTH),
    .SHIFT     (1),
    .EXTRA     (2),
    .CONSTANT  (BIAS)
  ) u_sum (
    .one_a          (level_i_one),
    .two_a          (level_i_two),
    .neg_a          (level_i_neg),
    .multiplicand_a (error_q),
    .one_b          (level_q_one),
    .two_b          (level_q_two),
    .neg_b          (~level_q_neg),
    .multiplicand_b (error_i),
    .extra          ({WIDTH'(signed'(~error_i)), WIDTH'(signed'(error_q))}),
    .sums           (phase_pair)
  );

  assign phase_sum = phase_pair[WIDTH-1:0] + phase_pair[2*WIDTH-1:WIDTH];

  clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (valid_stage[6]),
    .test_mode (test_mode),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    folded_i <= z_i[12:0];
    folded_q <= z_q[12:0];
    phase_error <= phase_sum[14:0];
  end

endmodule
