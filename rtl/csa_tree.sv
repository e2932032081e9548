// Carry-save compressor tree

module csa_tree #(
  parameter int                        ROWS     = 3,
  parameter int                        WIDTH    = 8,
  parameter int                        OUT_ROWS = 2,
  parameter logic [ROWS*WIDTH-1:0]     LIVE     = '1
) (
  input  logic [ROWS*WIDTH-1:0]     rows,
  output logic [OUT_ROWS*WIDTH-1:0] sums
);

  // Each level turns every group of three rows into a sum row and a carry
  // row, word by word, as in Wallace's scheme. Bits that LIVE marks as
  // constant zero are tied off, and synthesis removes the adders they would
  // feed. The result is modulo 2^WIDTH.

  localparam int MAX_LEVELS = 16;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      if (count > OUT_ROWS) begin
        count = 2 * (count / 3) + (count % 3);
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > OUT_ROWS && levels < MAX_LEVELS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    logic [COUNT*WIDTH-1:0] level_rows;

    if (l == 0) begin : g_gather
      // Tie off constant-zero bits
      assign level_rows = rows & LIVE;
    end else begin : g_compress
      localparam int BELOW = rows_at(l - 1);
      localparam int GROUPS = BELOW / 3;
      localparam int PASS = BELOW % 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] d;

        assign a = g_level[l-1].level_rows[(3*g)*WIDTH +: WIDTH];
        assign b = g_level[l-1].level_rows[(3*g+1)*WIDTH +: WIDTH];
        assign d = g_level[l-1].level_rows[(3*g+2)*WIDTH +: WIDTH];
        assign level_rows[(2*g)*WIDTH +: WIDTH] = a ^ b ^ d;
        assign level_rows[(2*g+1)*WIDTH +: WIDTH] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (d[WIDTH-2:0] & (a[WIDTH-2:0] ^ b[WIDTH-2:0]))), 1'b0};
      end

      for (genvar k = 0; k < PASS; k++) begin : g_pass
        assign level_rows[(2*GROUPS+k)*WIDTH +: WIDTH] = g_level[l-1].level_rows[(3*GROUPS+k)*WIDTH +: WIDTH];
      end
    end
  end

  // Pad to OUT_ROWS rows
  localparam int FINAL = rows_at(LEVELS);

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_out_row
    if (r < FINAL) begin : g_row
      assign sums[r*WIDTH +: WIDTH] = g_level[LEVELS].level_rows[r*WIDTH +: WIDTH];
    end else begin : g_zero
      assign sums[r*WIDTH +: WIDTH] = '0;
    end
  end

endmodule
