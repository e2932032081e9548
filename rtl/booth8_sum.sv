// Sum of two radix-8 Booth products in carry-save form

module booth8_sum #(
  parameter int                   DIGITS    = 3,
  parameter int                   WIDTH     = 10,
  parameter int                   SUM_WIDTH = 25,
  parameter int                   EXTRA     = 1,
  parameter logic [SUM_WIDTH-1:0] CONSTANT  = '0
) (
  input  logic [DIGITS-1:0]          one_a,
  input  logic [DIGITS-1:0]          two_a,
  input  logic [DIGITS-1:0]          three_a,
  input  logic [DIGITS-1:0]          four_a,
  input  logic [DIGITS-1:0]          neg_a,
  input  logic [WIDTH-1:0]           multiplicand_a,
  input  logic [WIDTH+1:0]           triple_a,
  input  logic [DIGITS-1:0]          one_b,
  input  logic [DIGITS-1:0]          two_b,
  input  logic [DIGITS-1:0]          three_b,
  input  logic [DIGITS-1:0]          four_b,
  input  logic [DIGITS-1:0]          neg_b,
  input  logic [WIDTH-1:0]           multiplicand_b,
  input  logic [WIDTH+1:0]           triple_b,
  input  logic [EXTRA*SUM_WIDTH-1:0] extra,
  output logic [2*SUM_WIDTH-1:0]     sums
);

  // Each row holds its multiple plus 2^(WIDTH+1), so no row needs sign
  // extension. CONSTANT must remove 2^(WIDTH+2) (8^DIGITS - 1) / 7 for the two
  // products. The sign of every digit but the last is completed by a bit in
  // the free low part of the next row, and the two last ones share a sparse row.

  localparam int MULTIPLE = WIDTH + 2;
  localparam int PRODUCT_ROWS = 2 * DIGITS;
  localparam int ROWS = PRODUCT_ROWS + 1 + EXTRA + 1;

  typedef logic [ROWS*SUM_WIDTH-1:0] mask_t;

  // Mark the bits that can be nonzero in each row
  function automatic mask_t live_bits();
    mask_t mask;
    mask = '0;
    for (int j = 0; j < DIGITS; j++) begin
      for (int i = 0; i < MULTIPLE; i++) begin
        if (3 * j + i < SUM_WIDTH) begin
          mask[j * SUM_WIDTH + 3 * j + i] = 1'b1;
          mask[(DIGITS + j) * SUM_WIDTH + 3 * j + i] = 1'b1;
        end
      end
      if (j > 0) begin
        mask[j * SUM_WIDTH + 3 * j - 3] = 1'b1;
        mask[(DIGITS + j) * SUM_WIDTH + 3 * j - 3] = 1'b1;
      end
    end
    mask[PRODUCT_ROWS * SUM_WIDTH + 3 * DIGITS - 3] = 1'b1;
    mask[PRODUCT_ROWS * SUM_WIDTH + 3 * DIGITS - 2] = 1'b1;
    for (int r = 0; r < EXTRA; r++) begin
      mask[(PRODUCT_ROWS + 1 + r) * SUM_WIDTH +: SUM_WIDTH] = '1;
    end
    mask[(ROWS - 1) * SUM_WIDTH +: SUM_WIDTH] = CONSTANT;
    return mask;
  endfunction

  localparam mask_t LIVE = live_bits();

  logic [MULTIPLE-1:0]       single_a;
  logic [MULTIPLE-1:0]       single_b;
  logic [ROWS*SUM_WIDTH-1:0] rows;

  assign single_a = MULTIPLE'(signed'(multiplicand_a));
  assign single_b = MULTIPLE'(signed'(multiplicand_b));

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [MULTIPLE-1:0] select_a;
    logic [MULTIPLE-1:0] select_b;
    logic [MULTIPLE-1:0] signed_a;
    logic [MULTIPLE-1:0] signed_b;
    logic [MULTIPLE-1:0] offset_a;
    logic [MULTIPLE-1:0] offset_b;

    // Select 0 to 4 times the multiplicand and invert for a negative digit
    assign select_a = ({MULTIPLE{one_a[j]}} & single_a) | ({MULTIPLE{two_a[j]}} & (single_a << 1)) | ({MULTIPLE{three_a[j]}} & triple_a) | ({MULTIPLE{four_a[j]}} & (single_a << 2));
    assign select_b = ({MULTIPLE{one_b[j]}} & single_b) | ({MULTIPLE{two_b[j]}} & (single_b << 1)) | ({MULTIPLE{three_b[j]}} & triple_b) | ({MULTIPLE{four_b[j]}} & (single_b << 2));
    assign signed_a = select_a ^ {MULTIPLE{neg_a[j]}};
    assign signed_b = select_b ^ {MULTIPLE{neg_b[j]}};

    // Flip the sign bit to add 2^(WIDTH+1), then place the row at 8^j
    assign offset_a = {~signed_a[MULTIPLE-1], signed_a[MULTIPLE-2:0]};
    assign offset_b = {~signed_b[MULTIPLE-1], signed_b[MULTIPLE-2:0]};

    if (j == 0) begin : g_first
      assign rows[j*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(offset_a);
      assign rows[(DIGITS+j)*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(offset_b);
    end else begin : g_later
      assign rows[j*SUM_WIDTH +: SUM_WIDTH] = (SUM_WIDTH'(offset_a) << (3 * j)) | (SUM_WIDTH'(neg_a[j-1]) << (3 * j - 3));
      assign rows[(DIGITS+j)*SUM_WIDTH +: SUM_WIDTH] = (SUM_WIDTH'(offset_b) << (3 * j)) | (SUM_WIDTH'(neg_b[j-1]) << (3 * j - 3));
    end
  end

  // Complete both last digits in one sparse row, then append the extra rows and the constant
  assign rows[PRODUCT_ROWS*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'({neg_a[DIGITS-1] & neg_b[DIGITS-1], neg_a[DIGITS-1] ^ neg_b[DIGITS-1]}) << (3 * DIGITS - 3);
  assign rows[(PRODUCT_ROWS+1)*SUM_WIDTH +: EXTRA*SUM_WIDTH] = extra;
  assign rows[(ROWS-1)*SUM_WIDTH +: SUM_WIDTH] = CONSTANT;

  csa_tree #(
    .ROWS     (ROWS),
    .WIDTH    (SUM_WIDTH),
    .OUT_ROWS (2),
    .LIVE     (LIVE)
  ) u_tree (
    .rows (rows),
    .sums (sums)
  );

endmodule
