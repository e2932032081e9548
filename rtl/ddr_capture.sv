// Converter capture flops

module ddr_capture (
    input  logic       clk,
    input  logic [9:0] rx_data,
    output logic [9:0] rise_sample,
    output logic [9:0] fall_sample
);

    // Take I on the rising edge
    always_ff @(posedge clk) begin
        rise_sample <= rx_data;
    end

    // Take Q on the falling edge
    always_ff @(negedge clk) begin
        fall_sample <= rx_data;
    end

endmodule
