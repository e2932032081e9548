// Radix-4 Booth encoder

module booth_encoder #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two,
  output logic [WIDTH/2-1:0] neg
);

  // Append the implied zero below the LSB
  logic [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  // Encode each overlapping bit triple
  for (genvar j = 0; j < WIDTH / 2; j++) begin : g_digit
    assign one[j] = padded[2*j+1] ^ padded[2*j];
    assign two[j] = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j]) | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
    assign neg[j] = padded[2*j+2];
  end

endmodule
