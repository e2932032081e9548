// Metric bank ping-pong

module metric_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         metric_valid,
    input  logic [31:0]  metric_data,
    input  logic         abandon,
    output logic         metric_drop,

    output logic [1:0]   bank_full,
    input  logic         read_enable,
    input  logic         read_bank,
    input  logic [9:0]   read_word,
    input  logic [1:0]   bank_release,
    output logic [127:0] read_data
);

    logic        write_bank;
    logic [9:0]  write_word;
    logic [9:0]  word;
    logic        write_enable;

    logic [3:0]  buffer_csb;
    logic [3:0]  buffer_web;
    logic [8:0]  buffer_address [4];
    logic [3:0][31:0] buffer_din;
    logic [31:0] buffer_dout [4];

    // Start the block again on abandon
    assign word         = abandon ? 10'd0 : write_word;
    assign write_enable = metric_valid & !bank_full[write_bank];
    assign metric_drop  = metric_valid & bank_full[write_bank];

    // Fill a bank and hand it to the decoder side
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            write_word <= 10'd0;
            bank_full  <= 2'b00;
        end else begin
            if (write_enable) begin
                write_word <= word + 10'd1;
                if (word == 10'd1023) begin
                    write_bank <= !write_bank;
                end
            end else if (abandon) begin
                write_word <= 10'd0;
            end
            for (int bank = 0; bank < 2; bank++) begin
                if (write_enable && word == 10'd1023 && write_bank == bank[0]) begin
                    bank_full[bank] <= 1'b1;
                end else if (bank_release[bank]) begin
                    bank_full[bank] <= 1'b0;
                end
            end
        end
    end

    // Drive each macro from the writer or the reader
    // A bank is either being filled or being read out, so the two never meet
    // on one macro.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                buffer_csb[index]     <= 1'b1;
                buffer_web[index]     <= 1'b1;
                buffer_address[index] <= 9'd0;
            end
        end else begin
            for (int index = 0; index < 4; index++) begin
                if (write_enable && {write_bank, word[9]} == 2'(index)) begin
                    buffer_csb[index]     <= 1'b0;
                    buffer_web[index]     <= 1'b0;
                    buffer_address[index] <= word[8:0];
                end else if (read_enable && {read_bank, read_word[9]} == 2'(index)) begin
                    buffer_csb[index]     <= 1'b0;
                    buffer_web[index]     <= 1'b1;
                    buffer_address[index] <= read_word[8:0];
                end else begin
                    buffer_csb[index] <= 1'b1;
                end
            end
        end
    end

    // Clock each macro's write data on its writes and through the reset
    for (genvar index = 0; index < 4; index++) begin : g_din
        logic din_clk;

        clock_gate u_din_gate (
            .clk       (clk),
            .enable    (!rst_n || (write_enable && {write_bank, word[9]} == 2'(index))),
            .test_mode (test_mode),
            .gated_clk (din_clk)
        );

        always_ff @(posedge din_clk) begin
            if (!rst_n) begin
                buffer_din[index] <= 32'd0;
            end else begin
                buffer_din[index] <= metric_data;
            end
        end
    end

    sram_512x32 u_metric_buf0 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (buffer_csb[0]),
        .web       (buffer_web[0]),
        .addr      (buffer_address[0]),
        .din       (buffer_din[0]),
        .dout      (buffer_dout[0])
    );

    sram_512x32 u_metric_buf1 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (buffer_csb[1]),
        .web       (buffer_web[1]),
        .addr      (buffer_address[1]),
        .din       (buffer_din[1]),
        .dout      (buffer_dout[1])
    );

    sram_512x32 u_metric_buf2 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (buffer_csb[2]),
        .web       (buffer_web[2]),
        .addr      (buffer_address[2]),
        .din       (buffer_din[2]),
        .dout      (buffer_dout[2])
    );

    sram_512x32 u_metric_buf3 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (buffer_csb[3]),
        .web       (buffer_web[3]),
        .addr      (buffer_address[3]),
        .din       (buffer_din[3]),
        .dout      (buffer_dout[3])
    );

    // Register read data at the macro pins
    always_ff @(posedge clk) begin
        read_data <= {buffer_dout[3], buffer_dout[2], buffer_dout[1], buffer_dout[0]};
    end

endmodule
