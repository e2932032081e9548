// Converter port driver
`timescale 1ns/1ps
module converter_driver (
  input  logic       core_clk,
  output logic       rx_fclk,
  output logic [9:0] rx_data,
  output logic       rx_rst_n
);
  localparam int MAX_SAMPLES = 16384;

  bit [19:0] samples [MAX_SAMPLES];
  int        sample_count = 0;

  bit     running = 0;
  bit     locked = 0;
  longint high_fs = 64'd8000000;
  longint low_fs = 64'd8000000;
  longint phase_ps = 0;
  longint rising_edges = 0;
  longint offset = 0;
  longint stop_index = -1;
  longint release_edge = 0;
  longint edge_fs = 0;

  // Load the source data
  task automatic use_stream(input bit [19:0] stream[$]);
    sample_count = stream.size();
    foreach (stream[n]) samples[n] = stream[n];
  endtask

  function automatic bit [19:0] sample_at(longint rising);
    longint index;
    index = rising + offset;
    if (sample_count == 0) return 20'($urandom);
    index = index % sample_count;
    if (index < 0) index += sample_count;
    return samples[index];
  endfunction

  function automatic longint sample_index(longint rising);
    return rising + offset;
  endfunction

  // Set up a free clock
  task automatic set_free(input real period_ns, input real duty);
    high_fs = longint'(period_ns * duty * 1.0e6);
    low_fs = longint'(period_ns * 1.0e6) - high_fs;
    locked = 0;
    running = 1;
  endtask

  // Follow core_clk from its own half periods at a fixed phase
  task automatic set_locked(input int high_ps, input int low_ps, input int phase);
    high_fs = longint'(high_ps) * 1000;
    low_fs = longint'(low_ps) * 1000;
    phase_ps = phase;
    locked = 1;
    running = 1;
  endtask

  task automatic stop_after(input longint index);
    stop_index = index;
  endtask

  function automatic longint now_fs();
    return longint'($realtime * 1.0e6 + 0.5);
  endfunction

  task automatic wait_until(input longint time_fs);
    longint delta;
    delta = time_fs - now_fs();
    if (delta > 0) #(real'(delta) / 1.0e6);
  endtask

  // Drive the clock and the DDR data
  initial begin
    rx_fclk = 0;
    rx_data = 0;
    rx_rst_n = 1;
    #0.1;
    rx_rst_n = 0;
    wait (running);
    if (locked) begin
      @(posedge core_clk);
      #(real'(phase_ps) / 1000.0);
    end
    edge_fs = now_fs();
    forever begin
      bit [19:0] current;

      rx_fclk = 1;
      rising_edges++;
      current = sample_at(rising_edges);
      if (stop_index >= 0 && sample_index(rising_edges) >= stop_index) begin
        running = 0;
        stop_index = -1;
        wait (running);
        if (locked) begin
          @(posedge core_clk);
          #(real'(phase_ps) / 1000.0);
        end
        edge_fs = now_fs();
      end
      wait_until(edge_fs + high_fs / 2);
      rx_data = current[19:10];
      edge_fs += high_fs;
      wait_until(edge_fs);

      rx_fclk = 0;
      wait_until(edge_fs + low_fs / 2);
      current = sample_at(rising_edges + 1);
      rx_data = current[9:0];
      edge_fs += low_fs;
      wait_until(edge_fs);
    end
  end

  // Control the reset
  task automatic assert_reset();
    rx_rst_n = 0;
  endtask

  // Release in the low phase so that the third rising edge after it is unambiguous
  task automatic release_reset(input longint first_sample);
    @(negedge rx_fclk);
    wait_until(now_fs() + low_fs / 4);
    offset = first_sample - (rising_edges + 3);
    release_edge = rising_edges;
    rx_rst_n = 1;
  endtask

  // Pulse the reset so that pairing restarts on a sample of the given parity
  task automatic pulse_reset(input real length_ns, input bit parity, input real skew_ns);
    longint cycles;
    longint first;
    cycles = ($rtoi(length_ns * 1.0e6) + high_fs + low_fs - 1) / (high_fs + low_fs);
    @(negedge rx_fclk);
    first = rising_edges + cycles + 3 + offset;
    if (first[0] != parity) @(negedge rx_fclk);
    wait_until(now_fs() + low_fs / 4 + longint'(skew_ns * 1.0e6));
    rx_rst_n = 0;
    #(length_ns);
    release_edge = rising_edges;
    rx_rst_n = 1;
  endtask

  // Pulse the reset now
  task automatic pulse_reset_now(input real length_ns);
    rx_rst_n = 0;
    #(length_ns);
    release_edge = rising_edges;
    rx_rst_n = 1;
  endtask

  function automatic longint first_paired_sample();
    return release_edge + 3 + offset;
  endfunction

  task automatic wait_rising_modulo(input int modulus, input int remainder);
    do @(posedge rx_fclk); while ((rising_edges % modulus) != remainder);
  endtask
endmodule
