// Max-log bit metric demapper

module demapper (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [31:0] metrics;

  for (genvar dimension = 0; dimension < 2; dimension++) begin : g_dimension
    logic signed [12:0] folded;
    logic [4:0]         select;

    assign folded = (dimension == 0) ? folded_i : folded_q;

    // Index by the decided level and by a positive error
    assign select = {~folded[12], folded[11:9], folded[8] & (|folded[7:0])};

    for (genvar b = 0; b < 4; b++) begin : g_bit
      logic [31:0][11:0]  entries;
      logic signed [3:0]  slope;
      logic signed [7:0]  constant;
      logic signed [16:0] product;
      logic signed [10:0] metric;

      for (genvar e = 0; e < 32; e++) begin : g_entry
        assign entries[e] = table_entry(e / 2, b, e % 2);
      end

      assign slope = entries[select][11:8];
      assign constant = entries[select][7:0];
      assign product = slope * folded;
      assign metric = 11'(constant) + 11'(product >>> 7);

      // Clamp to -8 to 7
      assign metrics[16*dimension+4*b +: 4] = (metric > 11'sd7) ? 4'sd7 : (metric < -11'sd8) ? -4'sd8 : metric[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= metric_enable;
    end
  end

  always_ff @(posedge clk) begin
    metric_data <= metrics;
  end

endmodule
