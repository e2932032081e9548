// Converter capture and pairing

module rx_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [9:0]  rx_data,
    output logic        pair_write,
    output logic [39:0] pair_data
);

    logic [9:0]  rise_sample;
    logic [9:0]  fall_sample;
    logic [9:0]  sample_i;
    logic [9:0]  sample_q;
    logic [19:0] earlier_sample;
    logic        later;

    // Capture cluster
    ddr_capture u_ddr (
        .clk         (clk),
        .rx_data     (rx_data),
        .rise_sample (rise_sample),
        .fall_sample (fall_sample)
    );

    // Retime to the rising edge
    always_ff @(posedge clk) begin
        sample_i <= rise_sample;
        sample_q <= fall_sample;
    end

    // Pairing phase
    // The pair completed on the second edge out of reset holds stale capture
    // data. The FIFO refuses it, because its write side stays cleared for three
    // edges after the reset releases, so pairing starts with the I of the
    // third edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            later <= 1'b0;
        end else begin
            later <= !later;
        end
    end

    // Hold the earlier sample
    always_ff @(posedge clk) begin
        if (!later) begin
            earlier_sample <= {sample_q, sample_i};
        end
    end

    // Write one pair every other cycle
    assign pair_write = later;
    assign pair_data  = {sample_q, sample_i, earlier_sample};

endmodule
