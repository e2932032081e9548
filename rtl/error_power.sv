// Error power average

module error_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [8:0]  valid_stage,
  input  logic [8:0]  error_i,
  input  logic [8:0]  error_q,
  input  logic        power_write,
  output logic [25:0] power
);

  localparam int WIDTH = 20;
  localparam int OFFSET = 2 * (1 << 9) * 341;
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(-OFFSET);

  logic [4:0]         square_i_one;
  logic [4:0]         square_i_two;
  logic [4:0]         square_i_neg;
  logic [4:0]         square_q_one;
  logic [4:0]         square_q_two;
  logic [4:0]         square_q_neg;
  logic [2*WIDTH-1:0] square_pair;
  logic [2*WIDTH-1:0] square_stage;
  logic [WIDTH-1:0]   square_total;
  logic [17:0]        square_sum;
  logic [51:0]        power_pair;
  logic               square_clk;

  // Square the slicer errors in carry-save form in cycle 7
  booth_encoder #(
    .WIDTH (10)
  ) u_encode_i (
    .value ({error_i[8], error_i}),
    .one   (square_i_one),
    .two   (square_i_two),
    .neg   (square_i_neg)
  );

  booth_encoder #(
    .WIDTH (10)
  ) u_encode_q (
    .value ({error_q[8], error_q}),
    .one   (square_q_one),
    .two   (square_q_two),
    .neg   (square_q_neg)
  );

  booth_sum #(
    .DIGITS    (5),
    .WIDTH     (9),
    .SUM_WIDTH (WIDTH),
    .CONSTANT  (BIAS)
  ) u_squares (
    .one_a          (square_i_one),
    .two_a          (square_i_two),
    .neg_a          (square_i_neg),
    .multiplicand_a (error_i),
    .one_b          (square_q_one),
    .two_b          (square_q_two),
    .neg_b          (square_q_neg),
    .multiplicand_b (error_q),
    .extra          ('0),
    .sums           (square_pair)
  );

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (valid_stage[6]),
    .test_mode (test_mode),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_stage <= square_pair;
  end

  // Resolve the sum of squares in cycle 8
  assign square_total = square_stage[WIDTH-1:0] + square_stage[2*WIDTH-1:WIDTH];

  always_ff @(posedge clk) begin
    square_sum <= square_total[17:0];
  end

  // Leak 1/256 and add in cycle 9
  csa_tree #(
    .ROWS     (4),
    .WIDTH    (26),
    .OUT_ROWS (2),
    .LIVE     ({26'd1, 26'h003ffff, {26{1'b1}}, {26{1'b1}}})
  ) u_power_tree (
    .rows ({26'd1, 26'(square_sum), ~{8'd0, power[25:8]}, power}),
    .sums (power_pair)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 26'd0;
    end else if (power_write) begin
      power <= power_pair[25:0] + power_pair[51:26];
    end
  end

endmodule
