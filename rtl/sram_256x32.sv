// 256 x 32 SRAM wrapper

module sram_256x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        csb,
    input  logic        web,
    input  logic [7:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout
);

    logic select_n;
    logic macro_clk;

    // Deselect while scan shifts
    assign select_n = csb | test_mode;

    // Clock the macro only when it is selected
    clock_gate u_macro_gate (
        .clk       (clk),
        .enable    (!csb),
        .test_mode (test_mode),
        .gated_clk (macro_clk)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (macro_clk),
        .csb0   (select_n),
        .web0   (web),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (din),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

endmodule
