// Equalizer trace testbench

module equalizer_trace_tb;

  parameter int TAPS = 12;

  localparam int MAX_CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_last;
  logic        pair_valid;
  logic [39:0] pair_data;
  logic [1:0]  pair_jump;
  logic        pair_replay;
  logic        live_discard;
  logic [3:0]  mu_shift = 4'd6;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic        loop_enable;
  logic        tap_load_we;
  logic [3:0]  tap_load_index;
  logic [31:0] tap_load_data;
  logic        tap_save_active;
  logic [31:0] tap_read_data;
  logic        metric_valid;
  logic [31:0] metric_data;
  logic [25:0] error_power;

  always #5 clk = ~clk;

  equalizer #(
    .TAPS (TAPS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .slot_last       (slot_last),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_jump       (pair_jump),
    .pair_replay     (pair_replay),
    .live_discard    (live_discard),
    .config_load     (1'b0),
    .lms_enable      (1'b1),
    .loop_enable     (loop_enable),
    .mu_shift        (mu_shift),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .tap_load_we     (tap_load_we),
    .tap_load_index  (tap_load_index),
    .tap_load_data   (tap_load_data),
    .tap_save_active (tap_save_active),
    .tap_read_index  (4'd0),
    .tap_read_data   (tap_read_data),
    .metric_valid    (metric_valid),
    .metric_data     (metric_data),
    .error_power     (error_power)
  );

  logic [15:0] dut_tap_i [TAPS];
  logic [15:0] dut_tap_q [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_probe
    assign dut_tap_i[k] = dut.u_ffe.tap_i[k];
    assign dut_tap_q[k] = dut.u_ffe.tap_q[k];
  end

  // Stimulus and the symbols in flight
  logic [95:0] stimulus [MAX_CYCLES];
  int cycles = 0;
  int cycle = 0;
  int trace_file;
  int written = 0;
  string stimulus_path;
  string trace_path;

  typedef struct {
    int entry;
    string text;
  } symbol_t;

  symbol_t symbols [$];

  // Apply the inputs of a cycle, either after the falling edge or, with
  // +flop_inputs, from flops on the rising edge before it as the sample store
  // drives them, which checks that the gated delay line takes the old value
  logic [95:0] word = '0;
  logic [95:0] next_word = '0;
  bit          flop_inputs = 1'b0;

  always_ff @(posedge clk) begin
    next_word <= word;
  end

  assign pair_data = flop_inputs ? next_word[39:0] : word[39:0];
  assign pair_valid = flop_inputs ? next_word[40] : word[40];
  assign pair_jump = flop_inputs ? next_word[42:41] : word[42:41];
  assign pair_replay = flop_inputs ? next_word[43] : word[43];
  assign live_discard = flop_inputs ? next_word[44] : word[44];
  assign tap_load_we = flop_inputs ? next_word[45] : word[45];
  assign tap_load_index = flop_inputs ? next_word[49:46] : word[49:46];
  assign tap_load_data = flop_inputs ? next_word[81:50] : word[81:50];
  assign tap_save_active = flop_inputs ? next_word[82] : word[82];
  assign kp_shift = flop_inputs ? next_word[86:83] : word[86:83];
  assign ki_shift = flop_inputs ? next_word[90:87] : word[90:87];
  assign loop_enable = flop_inputs ? next_word[91] : word[91];

  task automatic apply(input int index);
    word = (index >= 0 && index < cycles) ? stimulus[index] : '0;
  endtask

  // Record each symbol at the cycles where its values stand in the registers
  always @(posedge clk) begin
    if (rst_n) begin
      if (slot_last != cycle[0]) begin
        $display("equalizer_trace_tb: slot phase differs from the cycle count at cycle %0d", cycle);
        $finish;
      end
      foreach (symbols[n]) begin
        int k;
        k = cycle - symbols[n].entry;
        case (k)
          4: symbols[n].text = {symbols[n].text, $sformatf(" theta=%0d", dut.u_rotator.symbol_phase)};
          5: symbols[n].text = {symbols[n].text, $sformatf(" y_i=%0d y_q=%0d table_index=%0d sine_negative=%0d cosine_negative=%0d", signed'(dut.u_ffe.y_i), signed'(dut.u_ffe.y_q), dut.u_rotator.table_index, dut.u_rotator.sine_negative, dut.u_rotator.cosine_negative)};
          7: symbols[n].text = {symbols[n].text, $sformatf(" z_i=%0d z_q=%0d d_i=%0d d_q=%0d e_i=%0d e_q=%0d", signed'(dut.u_rotator.z_i), signed'(dut.u_rotator.z_q), 2 * signed'(dut.u_rotator.z_i[12:9]) + 1, 2 * signed'(dut.u_rotator.z_q[12:9]) + 1, signed'(dut.error_i), signed'(dut.error_q))};
          8: symbols[n].text = {symbols[n].text, $sformatf(" f_i=%0d f_q=%0d p=%0d u_i=%0d u_q=%0d", signed'(dut.folded_i), signed'(dut.folded_q), signed'(dut.u_slicer.phase_error), signed'(dut.update_i), signed'(dut.update_q))};
          9: symbols[n].text = {symbols[n].text, $sformatf(" suppressed=%0d bubbles=%0d tap_written=%0d loop_written=%0d", dut.suppressed_stage[8], 4 - dut.pairs_in_window, dut.u_ffe.update_write[0], dut.loop_write)};
          10: begin
            symbols[n].text = {symbols[n].text, $sformatf(" metric_valid=%0d metric=%0d power=%0d freq=%0d advance=%0d taps=", metric_valid, metric_data, error_power, signed'(dut.u_rotator.frequency), signed'(dut.u_rotator.advance))};
            for (int j = 0; j < TAPS; j++) begin
              symbols[n].text = {symbols[n].text, $sformatf("%0d,%0d;", signed'(dut_tap_i[j]), signed'(dut_tap_q[j]))};
            end
            $fdisplay(trace_file, "%s", symbols[n].text);
            written++;
          end
          default: begin
          end
        endcase
      end
      while (symbols.size() > 0 && cycle - symbols[0].entry >= 10) begin
        void'(symbols.pop_front());
      end
      if (pair_valid && slot_last) begin
        symbol_t symbol;
        symbol.entry = cycle;
        symbol.text = $sformatf("entry=%0d jump=%0d replay=%0d", cycle, pair_jump, pair_replay);
        symbols.push_back(symbol);
      end
      cycle++;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("equalizer_trace_tb: needs +stimulus=, +trace= and +cycles=");
      $finish;
    end
    void'($value$plusargs("mu=%d", mu_shift));
    flop_inputs = $test$plusargs("flop_inputs");
    if (cycles > MAX_CYCLES) begin
      $display("equalizer_trace_tb: %0d cycles exceed the stimulus memory", cycles);
      $finish;
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $display("equalizer_trace_tb: cannot write %s", trace_path);
      $finish;
    end
    $display("equalizer_trace_tb: TAPS %0d, %0d cycles from %s, mu %0d, loop settings from the stimulus, inputs from %s", TAPS, cycles, stimulus_path, mu_shift, flop_inputs ? "flops" : "the falling edge");

    // Release the reset on a falling edge so that cycle 0 ends at the next rising edge
    repeat (2) @(negedge clk);
    apply(flop_inputs ? 0 : -1);
    @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < cycles + 12; c++) begin
      apply(flop_inputs ? c + 1 : c);
      @(negedge clk);
    end
    $fclose(trace_file);
    $display("equalizer_trace_tb: %0d symbols written to %s", written, trace_path);
    $finish;
  end

endmodule
