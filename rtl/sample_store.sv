// Sample record and replay

module sample_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        fifo_empty,
    input  logic [39:0] fifo_data,
    output logic        fifo_pop,
    input  logic        rx_running,

    input  logic        slot_last,
    output logic        pair_valid,
    output logic [39:0] pair_data,
    output logic [1:0]  pair_jump,
    output logic        pair_replay,
    output logic        live_discard,

    input  logic        replay_request,
    input  logic [3:0]  replay_passes,
    input  logic        slip_request,
    output logic        command_done,
    output logic        command_refused,

    output logic        replay_busy,
    output logic        record_full,
    output logic        metric_abandon
);

    import demod_pkg::*;

    // Cycles from a marked pair's decision edge to the cycle that abandons the
    // metric block. Its metric suppression keeps new symbols out of the writer
    // for at least 2 * (TAPS/2 - 1) cycles after the pair enters, while the last
    // old symbols leave the equalizer within its metric latency. At 14 the
    // abandon falls in that gap for a latency of 4 to 13 cycles.
    localparam logic [3:0] ABANDON_COUNT = 4'd14;

    logic        slot_first;
    logic        take_live;
    logic        take_discard;
    logic [39:0] live_pair;
    logic [19:0] held_sample;
    logic        held_valid;
    logic        slipped;
    logic [1:0]  jump_pending;

    logic        replaying;
    logic [3:0]  passes_left;
    logic        issuing;
    logic [8:0]  read_address;
    logic [8:0]  read_count;
    logic        read_issue;
    logic        read_first;
    logic        read_last;
    logic [2:0]  read_stage1;
    logic [2:0]  read_stage2;
    logic        replay_output;
    logic        replay_return;

    logic        command_apply;
    logic        replay_accept;
    logic        slip_accept;

    logic [8:0]  write_address;
    logic [9:0]  record_count;
    logic        abandon_armed;
    logic [3:0]  abandon_count;

    logic        buffer_csb;
    logic        buffer_web;
    logic [8:0]  buffer_address;
    logic [19:0] buffer_din0;
    logic [19:0] buffer_din1;
    logic [31:0] buffer_dout0;
    logic [31:0] buffer_dout1;
    logic [19:0] record_sample0;
    logic [19:0] record_sample1;

    // Slot phases
    // Pairs are decided in the first cycle of a slot and presented in the second.
    // Commands and record reads act on the edge that ends the second cycle.
    assign slot_first   = !slot_last;
    assign fifo_pop     = slot_first & !fifo_empty;
    assign take_live    = fifo_pop & !replaying & (held_valid | !slipped);
    assign take_discard = fifo_pop & replaying;

    // Form the pair
    assign live_pair = slipped ? {fifo_data[19:0], held_sample} : fifo_data;

    // Decode commands
    assign command_apply = slot_last & (replay_request | slip_request);
    assign replay_accept = command_apply & replay_request & !replaying & record_full;
    assign slip_accept   = command_apply & slip_request & !replaying;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_done    <= 1'b0;
            command_refused <= 1'b0;
        end else begin
            command_done    <= command_apply;
            command_refused <= command_apply & !replay_accept & !slip_accept;
        end
    end

    // Schedule record reads
    assign read_issue    = slot_last & issuing;
    assign read_first    = (read_count == 9'd0);
    assign read_last     = (read_count == 9'd511) & (passes_left == 4'd1);
    assign replay_output = slot_first & read_stage2[2];
    assign replay_return = replay_output & read_stage2[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replaying    <= 1'b0;
            passes_left  <= 4'd0;
            issuing      <= 1'b0;
            read_address <= 9'd0;
            read_count   <= 9'd0;
        end else begin
            if (replay_accept) begin
                replaying    <= 1'b1;
                passes_left  <= (replay_passes == 4'd0) ? 4'd1 : replay_passes;
                issuing      <= 1'b1;
                read_address <= write_address;
                read_count   <= 9'd0;
            end else if (read_issue) begin
                read_address <= read_address + 9'd1;
                read_count   <= read_count + 9'd1;
                if (read_count == 9'd511) begin
                    passes_left <= passes_left - 4'd1;
                    if (passes_left == 4'd1) begin
                        issuing <= 1'b0;
                    end
                end
            end
            if (replay_return) begin
                replaying <= 1'b0;
            end
        end
    end

    // Track reads to the record output
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_stage1 <= 3'b000;
            read_stage2 <= 3'b000;
        end else if (slot_last) begin
            read_stage1 <= {read_issue, read_first, read_last};
            read_stage2 <= read_stage1;
        end
    end

    // Hold the later sample for slipped pairing
    // A sample held from before an rx_fclk reset is not paired with the new
    // segment: while the core sees the domain in reset the mark clears, and
    // the first FIFO pair after it only loads the held sample.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slipped     <= 1'b0;
            held_sample <= 20'd0;
            held_valid  <= 1'b0;
        end else begin
            if (slip_accept) begin
                slipped <= !slipped;
            end
            if (fifo_pop) begin
                held_sample <= fifo_data[39:20];
            end
            if (!rx_running) begin
                held_valid <= 1'b0;
            end else if (fifo_pop) begin
                held_valid <= 1'b1;
            end
        end
    end

    // Mark jumps
    // A restart mark never replaces a pending return mark, whose phase
    // correction the equalizer still needs.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            jump_pending <= JUMP_RESTART;
        end else if (replay_return) begin
            jump_pending <= JUMP_LIVE;
        end else if (take_live) begin
            jump_pending <= JUMP_NONE;
        end else if ((slip_accept || !rx_running) && jump_pending == JUMP_NONE) begin
            jump_pending <= JUMP_RESTART;
        end
    end

    // Count the record
    // An rx_fclk reset restarts the record as well, since its pairing may
    // have moved by one sample.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_address <= 9'd0;
            record_count  <= 10'd0;
        end else begin
            if (take_live) begin
                write_address <= write_address + 9'd1;
            end
            if (slip_accept || replay_return || (!rx_running && !replaying)) begin
                record_count <= 10'd0;
            end else if (take_live && !record_count[9]) begin
                record_count <= record_count + 10'd1;
            end
        end
    end

    assign record_full = record_count[9];
    assign replay_busy = replaying;

    // Pass pairs to the equalizer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid   <= 1'b0;
            pair_jump    <= JUMP_NONE;
            pair_replay  <= 1'b0;
            live_discard <= 1'b0;
        end else begin
            pair_valid   <= take_live | replay_output;
            live_discard <= take_discard;
            if (take_live) begin
                pair_jump   <= jump_pending;
                pair_replay <= 1'b0;
            end else if (replay_output) begin
                pair_jump   <= read_stage2[1] ? JUMP_PASS : JUMP_NONE;
                pair_replay <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_live) begin
            pair_data <= live_pair;
        end else if (replay_output) begin
            pair_data <= {record_sample1, record_sample0};
        end
    end

    // Time the metric block abandon
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            abandon_armed <= 1'b0;
            abandon_count <= 4'd0;
        end else begin
            if (slip_accept || replay_return) begin
                abandon_armed <= 1'b1;
            end else if (take_live) begin
                abandon_armed <= 1'b0;
            end
            if (take_live && abandon_armed) begin
                abandon_count <= ABANDON_COUNT;
            end else if (abandon_count != 4'd0) begin
                abandon_count <= abandon_count - 4'd1;
            end
        end
    end

    assign metric_abandon = (abandon_count == 4'd1);

    // Drive the sample buffer pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_csb     <= 1'b1;
            buffer_web     <= 1'b1;
            buffer_address <= 9'd0;
            buffer_din0    <= 20'd0;
            buffer_din1    <= 20'd0;
        end else if (take_live) begin
            buffer_csb     <= 1'b0;
            buffer_web     <= 1'b0;
            buffer_address <= write_address;
            buffer_din0    <= live_pair[19:0];
            buffer_din1    <= live_pair[39:20];
        end else if (read_issue) begin
            buffer_csb     <= 1'b0;
            buffer_web     <= 1'b1;
            buffer_address <= read_address;
        end else begin
            buffer_csb <= 1'b1;
        end
    end

    sram_512x32 u_sample_buf0 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (buffer_csb),
        .web       (buffer_web),
        .addr      (buffer_address),
        .din       ({12'd0, buffer_din0}),
        .dout      (buffer_dout0)
    );

    sram_512x32 u_sample_buf1 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (buffer_csb),
        .web       (buffer_web),
        .addr      (buffer_address),
        .din       ({12'd0, buffer_din1}),
        .dout      (buffer_dout1)
    );

    // Register the record at the macro pins
    always_ff @(posedge clk) begin
        record_sample0 <= buffer_dout0[19:0];
        record_sample1 <= buffer_dout1[19:0];
    end

endmodule
