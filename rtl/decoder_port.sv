// Decoder port read-out

module decoder_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,
    input  logic         test_mode,

    input  logic [1:0]   bank_full,
    output logic         read_enable,
    output logic         read_bank,
    output logic [9:0]   read_word,
    output logic [1:0]   bank_release,
    input  logic [127:0] read_data,

    input  logic         dec_ready,
    output logic         dec_valid,
    output logic [31:0]  dec_data,
    output logic         dec_block_start
);

    // Read pipeline stage: valid, first word, last word, buffer
    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic [1:0] buffer;
    } read_tag_t;

    read_tag_t   issue_tag;
    read_tag_t   pin_tag;
    read_tag_t   macro_tag;
    read_tag_t   data_tag;

    logic [3:0][32:0] skid;
    logic [1:0]  skid_head;
    logic [1:0]  skid_tail;
    logic [2:0]  skid_count;
    logic [2:0]  in_flight;
    logic [3:0]  outstanding;
    logic        output_free;
    logic        skid_push;
    logic        skid_pop;
    logic [32:0] incoming;
    logic        data_clk;

    // Count words owed to the output
    // Five places (output register and four skid entries) cover the three
    // reads in flight, so a full bank streams one word a cycle.
    assign in_flight   = 3'(pin_tag.valid) + 3'(macro_tag.valid) + 3'(data_tag.valid);
    assign outstanding = 4'(skid_count) + 4'(dec_valid) + 4'(in_flight);
    assign read_enable = bank_full[read_bank] & (outstanding < 4'd5);

    assign issue_tag.valid  = read_enable;
    assign issue_tag.first  = (read_word == 10'd0);
    assign issue_tag.last   = (read_word == 10'd1023);
    assign issue_tag.buffer = {read_bank, read_word[9]};

    // Walk the banks in turn
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            read_bank <= 1'b0;
            read_word <= 10'd0;
        end else if (read_enable) begin
            read_word <= read_word + 10'd1;
            if (read_word == 10'd1023) begin
                read_bank <= !read_bank;
            end
        end
    end

    // Follow reads through the macro
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            pin_tag   <= '0;
            macro_tag <= '0;
            data_tag  <= '0;
        end else begin
            pin_tag   <= issue_tag;
            macro_tag <= pin_tag;
            data_tag  <= macro_tag;
        end
    end

    // Free a bank after its last word
    assign bank_release[0] = data_tag.valid & data_tag.last & !data_tag.buffer[1];
    assign bank_release[1] = data_tag.valid & data_tag.last & data_tag.buffer[1];

    // Select the arriving word
    assign incoming = {data_tag.first, read_data[32 * data_tag.buffer +: 32]};

    // Skid entries
    assign output_free = !dec_valid | dec_ready;
    assign skid_pop    = output_free & (skid_count != 3'd0);
    assign skid_push   = data_tag.valid & !(output_free & (skid_count == 3'd0));

    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            skid_head  <= 2'd0;
            skid_tail  <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (skid_push) begin
                skid_tail <= skid_tail + 2'd1;
            end
            if (skid_pop) begin
                skid_head <= skid_head + 2'd1;
            end
            skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
        end
    end

    // Write the tail slot on every arrival, so that dec_ready only moves pointers
    // Each entry keeps its write enable, because test_mode opens the gate.
    for (genvar index = 0; index < 4; index++) begin : g_skid
        logic skid_write;
        logic skid_clk;

        assign skid_write = data_tag.valid && skid_tail == 2'(index);

        clock_gate u_skid_gate (
            .clk       (clk),
            .enable    (skid_write),
            .test_mode (test_mode),
            .gated_clk (skid_clk)
        );

        always_ff @(posedge skid_clk) begin
            if (skid_write) begin
                skid[index] <= incoming;
            end
        end
    end

    // Output register
    // The valid and block start flops clear at once on a core reset, so the
    // port goes quiet before the synchronous reset reaches the read-out.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid       <= 1'b0;
            dec_block_start <= 1'b0;
        end else if (output_free) begin
            if (skid_count != 3'd0) begin
                dec_valid       <= 1'b1;
                dec_block_start <= skid[skid_head][32];
            end else begin
                dec_valid       <= data_tag.valid;
                dec_block_start <= data_tag.valid & data_tag.first;
            end
        end
    end

    // Clock the data register while a word is waiting
    // The gate leaves out output_free, because dec_ready comes from a port
    // late in the cycle. The register keeps its whole enable, for that and
    // because test_mode opens the gate.
    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (skid_count != 3'd0 || data_tag.valid),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (output_free) begin
            if (skid_count != 3'd0) begin
                dec_data <= skid[skid_head][31:0];
            end else if (data_tag.valid) begin
                dec_data <= incoming[31:0];
            end
        end
    end

endmodule
