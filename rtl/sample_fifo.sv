// Sample pair FIFO

module sample_fifo (
    input  logic        test_mode,
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        pair_write,
    input  logic [39:0] pair_data,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        pop,
    output logic        empty,
    output logic [39:0] read_data,
    output logic        overflow,
    output logic        write_running
);

    logic [7:0][39:0] entries;

    logic       read_running;
    logic       write_side_rst_n;
    logic       write_enabled;
    logic       accept;
    logic       full;
    logic [3:0] write_binary;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_synced;
    logic [3:0] read_gray_late;
    logic       overflow_toggle;

    logic       read_side_rst_n;
    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic [3:0] read_gray;
    logic [3:0] write_gray_synced;
    logic [3:0] write_gray_late;
    logic       overflow_synced;
    logic       overflow_late;
    logic       overflow_seen;

    // Clear the write side while either domain is in reset
    // The view of the core reset restarts from reset with the rx_fclk domain,
    // which keeps the write side cleared for the first pair that the capture
    // forms after its reset.
    sync_2ff #(.WIDTH(1)) u_read_reset_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_rst_n),
        .q     (read_running)
    );

    // Bypass the other side's reset copy in test mode, since its synchronizer is in a scan chain
    assign write_side_rst_n = write_rst_n & (read_running | test_mode);

    // Bring the read pointer across
    sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_side_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // Compare against a pointer one cycle older than the reset view
    // A pointer cleared by the other domain's reset then never arrives ahead
    // of the synchronized reset that clears this side as well.
    always_ff @(posedge write_clk or negedge write_side_rst_n) begin
        if (!write_side_rst_n) begin
            read_gray_late <= '0;
        end else begin
            read_gray_late <= read_gray_synced;
        end
    end

    assign full              = (write_gray == {~read_gray_late[3:2], read_gray_late[1:0]});
    assign accept            = pair_write & write_enabled & !full;
    assign write_binary_next = write_binary + 4'd1;

    // Advance the write pointer
    always_ff @(posedge write_clk or negedge write_side_rst_n) begin
        if (!write_side_rst_n) begin
            write_enabled <= 1'b0;
            write_binary  <= '0;
            write_gray    <= '0;
        end else begin
            write_enabled <= 1'b1;
            if (accept) begin
                write_binary <= write_binary_next;
                write_gray   <= write_binary_next ^ (write_binary_next >> 1);
            end
        end
    end

    // Drop whole pairs on overflow
    always_ff @(posedge write_clk or negedge write_side_rst_n) begin
        if (!write_side_rst_n) begin
            overflow_toggle <= 1'b0;
        end else if (pair_write && write_enabled && full) begin
            overflow_toggle <= !overflow_toggle;
        end
    end

    // Store pairs, clocking each entry only when it is written
    // The entry keeps its write enable, because test_mode opens the gate.
    for (genvar index = 0; index < 8; index++) begin : g_entry
        logic entry_write;
        logic entry_clk;

        assign entry_write = accept && write_binary[2:0] == 3'(index);

        clock_gate u_entry_gate (
            .clk       (write_clk),
            .enable    (entry_write),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (entry_write) begin
                entries[index] <= pair_data;
            end
        end
    end

    // Clear the read side while either domain is in reset
    sync_2ff #(.WIDTH(1)) u_write_reset_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_rst_n),
        .q     (write_running)
    );

    assign read_side_rst_n = read_rst_n & (write_running | test_mode);

    // Bring the write pointer and overflow toggle across
    sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_side_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    sync_2ff #(.WIDTH(1)) u_overflow_sync (
        .clk   (read_clk),
        .rst_n (read_side_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_synced)
    );

    // Delay both one cycle behind the reset view
    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
        if (!read_side_rst_n) begin
            write_gray_late <= '0;
            overflow_late   <= 1'b0;
            overflow_seen   <= 1'b0;
        end else begin
            write_gray_late <= write_gray_synced;
            overflow_late   <= overflow_synced;
            overflow_seen   <= overflow_late;
        end
    end

    assign empty            = (read_gray == write_gray_late);
    assign read_binary_next = read_binary + 4'd1;

    // Advance the read pointer
    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
        if (!read_side_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (pop && !empty) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    assign read_data = entries[read_binary[2:0]];
    assign overflow  = overflow_late ^ overflow_seen;

endmodule
