// FFE tap slice

module tap_slice #(
  parameter logic [23:0] RESET_I = 24'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  x_i_one,
  input  logic [4:0]  x_i_two,
  input  logic [4:0]  x_i_neg,
  input  logic [4:0]  x_q_one,
  input  logic [4:0]  x_q_two,
  input  logic [4:0]  x_q_neg,
  input  logic [3:0]  u_i_one,
  input  logic [3:0]  u_i_two,
  input  logic [3:0]  u_i_neg,
  input  logic [3:0]  u_q_one,
  input  logic [3:0]  u_q_two,
  input  logic [3:0]  u_q_neg,
  input  logic [9:0]  regressor_i,
  input  logic [9:0]  regressor_q,
  input  logic        update_write,
  input  logic        load_write,
  input  logic [31:0] load_data,
  output logic [15:0] tap_i,
  output logic [15:0] tap_q,
  output logic [53:0] product_i,
  output logic [53:0] product_q
);

  localparam int DIGITS = 5;
  localparam int WIDTH = 16;
  localparam int SUM_WIDTH = 27;
  logic [2*SUM_WIDTH-1:0] carry_save_i;
  logic [2*SUM_WIDTH-1:0] carry_save_q;

  // Multiply the encoded samples with the live tap registers
  booth_sum #(
    .DIGITS    (DIGITS),
    .WIDTH     (WIDTH),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_sum_i (
    .one_a          (x_i_one),
    .two_a          (x_i_two),
    .neg_a          (x_i_neg),
    .multiplicand_a (tap_i),
    .one_b          (x_q_one),
    .two_b          (x_q_two),
    .neg_b          (~x_q_neg),
    .multiplicand_b (tap_q),
    .extra          ('0),
    .sums           (carry_save_i)
  );

  booth_sum #(
    .DIGITS    (DIGITS),
    .WIDTH     (WIDTH),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_sum_q (
    .one_a          (x_q_one),
    .two_a          (x_q_two),
    .neg_a          (x_q_neg),
    .multiplicand_a (tap_i),
    .one_b          (x_i_one),
    .two_b          (x_i_two),
    .neg_b          (x_i_neg),
    .multiplicand_b (tap_q),
    .extra          ('0),
    .sums           (carry_save_q)
  );

  // Register the carry-save pair at the end of cycle 2
  always_ff @(posedge clk) begin
    product_i <= carry_save_i;
    product_q <= carry_save_q;
  end

  // Hold the accumulators and their update
  lms_update #(
    .RESET_I (RESET_I)
  ) u_lms (
    .clk          (clk),
    .rst_n        (rst_n),
    .u_i_one      (u_i_one),
    .u_i_two      (u_i_two),
    .u_i_neg      (u_i_neg),
    .u_q_one      (u_q_one),
    .u_q_two      (u_q_two),
    .u_q_neg      (u_q_neg),
    .regressor_i  (regressor_i),
    .regressor_q  (regressor_q),
    .update_write (update_write),
    .load_write   (load_write),
    .load_data    (load_data),
    .tap_i        (tap_i),
    .tap_q        (tap_q)
  );

  // Check that the product after an update reads the new tap
  localparam logic [SUM_WIDTH-1:0] OFFSET = SUM_WIDTH'(2 * (1 << WIDTH) * ((4 ** DIGITS - 1) / 3));

  logic monitor_written;

  function automatic logic signed [SUM_WIDTH-1:0] decode(input logic [4:0] one, input logic [4:0] two, input logic [4:0] neg);
    logic signed [SUM_WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (one[j] || two[j]) begin
        value += (neg[j] ? -1 : 1) * (two[j] ? 2 : 1) * (4 ** j);
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    monitor_written <= update_write & ~load_write;
  end

  always_ff @(posedge clk) begin
    if (rst_n && monitor_written) begin
      first_product_reads_update_i: assert (carry_save_i[SUM_WIDTH-1:0] + carry_save_i[2*SUM_WIDTH-1:SUM_WIDTH] - OFFSET == SUM_WIDTH'(SUM_WIDTH'(signed'(tap_i)) * decode(x_i_one, x_i_two, x_i_neg) - SUM_WIDTH'(signed'(tap_q)) * decode(x_q_one, x_q_two, x_q_neg)));
      first_product_reads_update_q: assert (carry_save_q[SUM_WIDTH-1:0] + carry_save_q[2*SUM_WIDTH-1:SUM_WIDTH] - OFFSET == SUM_WIDTH'(SUM_WIDTH'(signed'(tap_i)) * decode(x_q_one, x_q_two, x_q_neg) + SUM_WIDTH'(signed'(tap_q)) * decode(x_i_one, x_i_two, x_i_neg)));
    end
  end

endmodule
