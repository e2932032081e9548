// Booth partial-product rows of a two-product sum

module booth_pair_rows #(
  parameter int DIGITS    = 5,
  parameter int WIDTH     = 16,
  parameter int SUM_WIDTH = 27
) (
  input  logic [DIGITS-1:0]               one_a,
  input  logic [DIGITS-1:0]               two_a,
  input  logic [DIGITS-1:0]               neg_a,
  input  logic [WIDTH-1:0]                multiplicand_a,
  input  logic [DIGITS-1:0]               one_b,
  input  logic [DIGITS-1:0]               two_b,
  input  logic [DIGITS-1:0]               neg_b,
  input  logic [WIDTH-1:0]                multiplicand_b,
  output logic [(2*DIGITS+1)*SUM_WIDTH-1:0] rows
);

  // Each row is held as its value plus 2^WIDTH, so every row is positive and
  // needs no sign extension. The sum of the rows is the two products plus
  // 2^(WIDTH+1) * (4^DIGITS - 1) / 3, which the caller removes with one
  // constant row.

  logic [WIDTH:0] wide_a;
  logic [WIDTH:0] wide_b;

  assign wide_a = {multiplicand_a[WIDTH-1], multiplicand_a};
  assign wide_b = {multiplicand_b[WIDTH-1], multiplicand_b};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [WIDTH:0] select_a;
    logic [WIDTH:0] select_b;
    logic [WIDTH:0] signed_a;
    logic [WIDTH:0] signed_b;
    logic [WIDTH:0] offset_a;
    logic [WIDTH:0] offset_b;
    logic [SUM_WIDTH-1:0] row_a;
    logic [SUM_WIDTH-1:0] row_b;

    // Select 0, 1 or 2 times the multiplicand and invert for a negative digit
    assign select_a = ({(WIDTH+1){one_a[j]}} & wide_a) | ({(WIDTH+1){two_a[j]}} & {wide_a[WIDTH-1:0], 1'b0});
    assign select_b = ({(WIDTH+1){one_b[j]}} & wide_b) | ({(WIDTH+1){two_b[j]}} & {wide_b[WIDTH-1:0], 1'b0});
    assign signed_a = select_a ^ {(WIDTH+1){neg_a[j]}};
    assign signed_b = select_b ^ {(WIDTH+1){neg_b[j]}};

    // Flip the sign bit to add 2^WIDTH, then place the row at 4^j
    assign offset_a = {~signed_a[WIDTH], signed_a[WIDTH-1:0]};
    assign offset_b = {~signed_b[WIDTH], signed_b[WIDTH-1:0]};

    if (j == 0) begin : g_first
      assign row_a = SUM_WIDTH'(offset_a);
      assign row_b = SUM_WIDTH'(offset_b);
    end else begin : g_later
      // Complete the negation of the previous digit in a free bit below the row
      assign row_a = (SUM_WIDTH'(offset_a) << (2 * j)) | (SUM_WIDTH'(neg_a[j-1]) << (2 * j - 2));
      assign row_b = (SUM_WIDTH'(offset_b) << (2 * j)) | (SUM_WIDTH'(neg_b[j-1]) << (2 * j - 2));
    end

    assign rows[j*SUM_WIDTH +: SUM_WIDTH] = row_a;
    assign rows[(DIGITS+j)*SUM_WIDTH +: SUM_WIDTH] = row_b;
  end

  // Complete the negation of both top digits in one sparse row
  assign rows[2*DIGITS*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'({neg_a[DIGITS-1] & neg_b[DIGITS-1], neg_a[DIGITS-1] ^ neg_b[DIGITS-1]}) << (2 * DIGITS - 2);

endmodule
