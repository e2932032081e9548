// Decoder port sink
`timescale 1ns/1ps
module decoder_sink (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dec_valid,
  input  logic [31:0] dec_data,
  input  logic        dec_block_start,
  output logic        dec_ready
);
  localparam int BLOCK = 1024;

  int        ready_percent = 100;
  bit        stall = 0;
  bit        alternate = 0;
  longint    cycle = 0;
  int        errors = 0;

  bit [31:0] words [$];
  int        block_first [$];
  int        block_length [$];
  longint    block_cycle [$];
  realtime   block_time [$];
  bit        block_cut [$];

  bit        waiting = 0;
  bit [31:0] held_data = 0;
  bit        held_start = 0;
  bit        reset_seen = 0;
  int        reset_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL [%0.3f us] decoder port: %s", $realtime / 1000.0, message);
  endfunction

  // Drive the ready pattern
  initial dec_ready = 0;

  always @(negedge core_clk) begin
    if (alternate) dec_ready <= !stall && !dec_ready;
    else dec_ready <= !stall && ($urandom_range(99) < ready_percent);
  end

  always @(negedge core_rst_n) begin
    reset_seen = 1;
    if (block_first.size() > 0) block_cut[block_cut.size() - 1] = 1;
  end

  // Take words and check the protocol
  always @(posedge core_clk) begin
    cycle++;
    reset_edges = core_rst_n ? 0 : reset_edges + 1;

    if (reset_edges > 4 && dec_valid) fail("dec_valid high while core_rst_n is low");

    if (waiting && !reset_seen) begin
      if (!dec_valid) fail("dec_valid fell before the word was taken");
      else if (dec_data != held_data || dec_block_start != held_start)
        fail($sformatf("word changed while dec_ready was low (%08h to %08h)", held_data, dec_data));
    end

    if (dec_valid && dec_ready) accept(dec_data, dec_block_start);

    waiting = dec_valid && !dec_ready;
    held_data = dec_data;
    held_start = dec_block_start;
    reset_seen = !core_rst_n;
  end

  function automatic void accept(bit [31:0] data, bit start);
    int open;
    open = block_first.size() - 1;
    if (start) begin
      if (open >= 0 && block_length[open] != BLOCK && !block_cut[open])
        fail($sformatf("block %0d ended after %0d words", open, block_length[open]));
      block_first.push_back(words.size());
      block_length.push_back(0);
      block_cycle.push_back(cycle);
      block_time.push_back($realtime);
      block_cut.push_back(0);
      open++;
    end else if (open < 0) begin
      fail("word before the first block start");
      return;
    end else if (block_cut[open] && core_rst_n) begin
      fail("word without block start after a core reset");
      return;
    end else if (block_length[open] >= BLOCK) begin
      fail($sformatf("block %0d longer than %0d words", open, BLOCK));
      return;
    end
    words.push_back(data);
    block_length[open]++;
  endfunction

  // Report blocks
  function automatic int blocks();
    return block_first.size();
  endfunction

  function automatic bit complete(int block);
    return block < block_first.size() && block_length[block] == BLOCK && !block_cut[block];
  endfunction

  function automatic int complete_blocks_from(int block);
    int count = 0;
    for (int b = block; b < block_first.size(); b++) if (complete(b)) count++;
    return count;
  endfunction

  function automatic bit [31:0] word(int block, int index);
    return words[block_first[block] + index];
  endfunction
endmodule
