// Sum of two Booth products in carry-save form

module booth_sum #(
  parameter int                   DIGITS    = 5,
  parameter int                   WIDTH     = 16,
  parameter int                   SUM_WIDTH = 27,
  parameter int                   SHIFT     = 0,
  parameter int                   EXTRA     = 0,
  parameter logic [SUM_WIDTH-1:0] CONSTANT  = '0,
  parameter int                   OUT_ROWS  = 2
) (
  input  logic [DIGITS-1:0]                     one_a,
  input  logic [DIGITS-1:0]                     two_a,
  input  logic [DIGITS-1:0]                     neg_a,
  input  logic [WIDTH-1:0]                      multiplicand_a,
  input  logic [DIGITS-1:0]                     one_b,
  input  logic [DIGITS-1:0]                     two_b,
  input  logic [DIGITS-1:0]                     neg_b,
  input  logic [WIDTH-1:0]                      multiplicand_b,
  input  logic [((EXTRA > 0) ? EXTRA : 1)*SUM_WIDTH-1:0] extra,
  output logic [OUT_ROWS*SUM_WIDTH-1:0]         sums
);

  // The sum is 2^SHIFT (a b + c d) plus the EXTRA rows plus CONSTANT, where
  // CONSTANT must also remove the 2^(WIDTH+1) (4^DIGITS - 1) / 3 that the
  // positive rows of booth_pair_rows carry, shifted by SHIFT.

  localparam int PRODUCT_ROWS = 2 * DIGITS + 1;
  localparam int ROWS = PRODUCT_ROWS + EXTRA + 1;

  typedef logic [ROWS*SUM_WIDTH-1:0] mask_t;

  // Mark the bits that can be nonzero in each row
  function automatic mask_t live_bits();
    mask_t mask;
    mask = '0;
    for (int j = 0; j < DIGITS; j++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        if (2 * j + i + SHIFT < SUM_WIDTH) begin
          mask[j * SUM_WIDTH + 2 * j + i + SHIFT] = 1'b1;
          mask[(DIGITS + j) * SUM_WIDTH + 2 * j + i + SHIFT] = 1'b1;
        end
      end
      if (j > 0) begin
        mask[j * SUM_WIDTH + 2 * j - 2 + SHIFT] = 1'b1;
        mask[(DIGITS + j) * SUM_WIDTH + 2 * j - 2 + SHIFT] = 1'b1;
      end
    end
    mask[2 * DIGITS * SUM_WIDTH + 2 * DIGITS - 2 + SHIFT] = 1'b1;
    mask[2 * DIGITS * SUM_WIDTH + 2 * DIGITS - 1 + SHIFT] = 1'b1;
    for (int r = 0; r < EXTRA; r++) begin
      mask[(PRODUCT_ROWS + r) * SUM_WIDTH +: SUM_WIDTH] = '1;
    end
    mask[(ROWS - 1) * SUM_WIDTH +: SUM_WIDTH] = CONSTANT;
    return mask;
  endfunction

  localparam mask_t LIVE = live_bits();

  logic [PRODUCT_ROWS*SUM_WIDTH-1:0] product_rows;
  logic [ROWS*SUM_WIDTH-1:0]         rows;

  booth_pair_rows #(
    .DIGITS    (DIGITS),
    .WIDTH     (WIDTH),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_rows (
    .one_a          (one_a),
    .two_a          (two_a),
    .neg_a          (neg_a),
    .multiplicand_a (multiplicand_a),
    .one_b          (one_b),
    .two_b          (two_b),
    .neg_b          (neg_b),
    .multiplicand_b (multiplicand_b),
    .rows           (product_rows)
  );

  // Shift the product rows, then append the extra rows and the constant
  for (genvar r = 0; r < PRODUCT_ROWS; r++) begin : g_shift
    assign rows[r*SUM_WIDTH +: SUM_WIDTH] = product_rows[r*SUM_WIDTH +: SUM_WIDTH] << SHIFT;
  end

  if (EXTRA > 0) begin : g_extra
    assign rows[PRODUCT_ROWS*SUM_WIDTH +: EXTRA*SUM_WIDTH] = extra;
  end

  assign rows[(ROWS-1)*SUM_WIDTH +: SUM_WIDTH] = CONSTANT;

  csa_tree #(
    .ROWS     (ROWS),
    .WIDTH    (SUM_WIDTH),
    .OUT_ROWS (OUT_ROWS),
    .LIVE     (LIVE)
  ) u_tree (
    .rows (rows),
    .sums (sums)
  );

endmodule
