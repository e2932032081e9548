// FFE tap slice

module tap_slice #(
  parameter logic [23:0] RESET_I = 24'd0
) (
  input  logic        clk,
  input  logic        update_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        product_load,
  input  logic [4:0]  x_i_one,
  input  logic [4:0]  x_i_two,
  input  logic [4:0]  x_i_neg,
  input  logic [4:0]  x_q_one,
  input  logic [4:0]  x_q_two,
  input  logic [4:0]  x_q_neg,
  input  logic [7:0]  update_i,
  input  logic [7:0]  update_q,
  input  logic [9:0]  regressor_i,
  input  logic [9:0]  regressor_q,
  input  logic [11:0] triple_i,
  input  logic [11:0] triple_q,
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
  logic                   product_clk;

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
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= carry_save_i;
    product_q <= carry_save_q;
  end

  // Register this slice's own copy of u at the end of cycle 8
  // Flat synthesis would merge the ten equal copies into one register whose
  // outputs cross the band, so keep them. The flow places each copy with its
  // slice.
  logic [7:0] update_i_copy;
  logic [7:0] update_q_copy;

  (* keep *)
  always_ff @(posedge update_clk) begin
    update_i_copy <= update_i;
    update_q_copy <= update_q;
  end

  // Encode the copy in radix 8 in cycle 9
  logic [2:0] update_i_one;
  logic [2:0] update_i_two;
  logic [2:0] update_i_three;
  logic [2:0] update_i_four;
  logic [2:0] update_i_neg;
  logic [2:0] update_q_one;
  logic [2:0] update_q_two;
  logic [2:0] update_q_three;
  logic [2:0] update_q_four;
  logic [2:0] update_q_neg;

  booth8_encoder #(
    .WIDTH (8)
  ) u_encode_update_i (
    .value (update_i_copy),
    .one   (update_i_one),
    .two   (update_i_two),
    .three (update_i_three),
    .four  (update_i_four),
    .neg   (update_i_neg)
  );

  booth8_encoder #(
    .WIDTH (8)
  ) u_encode_update_q (
    .value (update_q_copy),
    .one   (update_q_one),
    .two   (update_q_two),
    .three (update_q_three),
    .four  (update_q_four),
    .neg   (update_q_neg)
  );

  // Hold the accumulators and their update
  lms_update #(
    .RESET_I (RESET_I)
  ) u_lms (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .u_i_one      (update_i_one),
    .u_i_two      (update_i_two),
    .u_i_three    (update_i_three),
    .u_i_four     (update_i_four),
    .u_i_neg      (update_i_neg),
    .u_q_one      (update_q_one),
    .u_q_two      (update_q_two),
    .u_q_three    (update_q_three),
    .u_q_four     (update_q_four),
    .u_q_neg      (update_q_neg),
    .regressor_i  (regressor_i),
    .regressor_q  (regressor_q),
    .triple_i     (triple_i),
    .triple_q     (triple_q),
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
