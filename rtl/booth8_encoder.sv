// Radix-8 Booth encoder

module booth8_encoder #(
  parameter int WIDTH  = 8,
  parameter int DIGITS = (WIDTH + 2) / 3
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] three,
  output logic [DIGITS-1:0] four,
  output logic [DIGITS-1:0] neg
);

  // Extend the sign over the top digit and append the implied zero below the LSB
  logic [3*DIGITS:0] padded;

  assign padded = {{(3*DIGITS-WIDTH){value[WIDTH-1]}}, value, 1'b0};

  // Encode each overlapping group of four bits into a digit of -4 to 4
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [3:0] group;

    assign group = padded[3*j +: 4];
    assign one[j] = (group == 4'b0001) | (group == 4'b0010) | (group == 4'b1101) | (group == 4'b1110);
    assign two[j] = (group == 4'b0011) | (group == 4'b0100) | (group == 4'b1011) | (group == 4'b1100);
    assign three[j] = (group == 4'b0101) | (group == 4'b0110) | (group == 4'b1001) | (group == 4'b1010);
    assign four[j] = (group == 4'b0111) | (group == 4'b1000);
    assign neg[j] = group[3];
  end

endmodule
