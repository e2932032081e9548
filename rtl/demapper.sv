// Max-log bit metric demapper

module demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [12:0] folded_i,
  input  logic [12:0] folded_q,
  input  logic        metric_enable,
  output logic        metric_valid,
  output logic [31:0] metric_data
);

  // Every f between two levels has the decided level as its nearest candidate,
  // and the nearest candidate of the other label value above or below it,
  // chosen by the sign of the error when both are equally far. With q1 and q0
  // the nearest candidates of label bit 1 and 0, floor((D1 - D0) / 2) is then
  // delta * (q1 + q0) + floor(-delta * f / 128) with delta = (q1 - q0) / 2,
  // so each bit takes a slope of -4 to 4 and a constant from a 32-entry table.

  function automatic int gray_label(input int candidate);
    int point;
    int index;
    point = (candidate == -17) ? 15 : (candidate == 17) ? -15 : candidate;
    index = (point + 15) / 2;
    return index ^ (index >> 1);
  endfunction

  function automatic logic [11:0] table_entry(input int index, input int bit_number, input int above);
    int level;
    int own;
    int upper;
    int lower;
    int other;
    int one_point;
    int zero_point;
    int delta;
    level = 2 * index - 15;
    own = (gray_label(level) >> bit_number) & 1;
    upper = 99;
    lower = -99;
    for (int candidate = -17; candidate <= 17; candidate += 2) begin
      if (((gray_label(candidate) >> bit_number) & 1) != own) begin
        if (candidate > level && candidate < upper) begin
          upper = candidate;
        end
        if (candidate < level && candidate > lower) begin
          lower = candidate;
        end
      end
    end
    if (upper == 99) begin
      other = lower;
    end else if (lower == -99) begin
      other = upper;
    end else if (upper - level != level - lower) begin
      other = (upper - level < level - lower) ? upper : lower;
    end else begin
      other = (above != 0) ? upper : lower;
    end
    one_point = (own != 0) ? level : other;
    zero_point = (own != 0) ? other : level;
    delta = (one_point - zero_point) / 2;
    return {4'(-delta), 8'(delta * (one_point + zero_point))};
  endfunction

  logic        stage_enable;
  logic [31:0] metrics;
  logic        lookup_clk;
  logic        metric_clk;

  // Clock the first stage for a symbol that writes a metric, the second for its word
  clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (metric_enable),
    .test_mode (test_mode),
    .gated_clk (lookup_clk)
  );

  clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .test_mode (test_mode),
    .gated_clk (metric_clk)
  );

  for (genvar dimension = 0; dimension < 2; dimension++) begin : g_dimension
    logic signed [12:0] folded;
    logic [4:0]         select;
    logic signed [12:0] stage_folded;
    logic signed [14:0] stage_triple;

    assign folded = (dimension == 0) ? folded_i : folded_q;

    // Index by the decided level and by a positive error
    assign select = {~folded[12], folded[11:9], folded[8] & (|folded[7:0])};

    // Hold f and 3f for the slopes of the second stage
    always_ff @(posedge lookup_clk) begin
      stage_folded <= folded;
      stage_triple <= 15'(folded) + (15'(folded) <<< 1);
    end

    for (genvar b = 0; b < 4; b++) begin : g_bit
      logic [31:0][11:0]  entries;
      logic signed [3:0]  slope;
      logic signed [7:0]  constant;
      logic [2:0]         magnitude;
      logic signed [17:0] multiple;
      logic signed [17:0] total;
      logic signed [10:0] metric;

      for (genvar e = 0; e < 32; e++) begin : g_entry
        assign entries[e] = table_entry(e / 2, b, e % 2);
      end

      // Look up the slope and constant in the first stage
      always_ff @(posedge lookup_clk) begin
        slope <= entries[select][11:8];
        constant <= entries[select][7:0];
      end

      // Select slope times f in the second stage, negating through the carry in
      assign magnitude = slope[3] ? 3'(-slope) : slope[2:0];

      always_comb begin
        case (magnitude)
          3'd1:    multiple = 18'(stage_folded);
          3'd2:    multiple = 18'(stage_folded) <<< 1;
          3'd3:    multiple = 18'(stage_triple);
          3'd4:    multiple = 18'(stage_folded) <<< 2;
          default: multiple = 18'd0;
        endcase
      end

      assign total = (18'(constant) <<< 7) + (multiple ^ {18{slope[3]}}) + 18'(slope[3]);
      assign metric = 11'(total >>> 7);

      // Clamp to -8 to 7
      assign metrics[16*dimension+4*b +: 4] = (metric > 11'sd7) ? 4'sd7 : (metric < -11'sd8) ? -4'sd8 : metric[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      stage_enable <= metric_enable;
      metric_valid <= stage_enable;
    end
  end

  always_ff @(posedge metric_clk) begin
    metric_data <= metrics;
  end

endmodule
