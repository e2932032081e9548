// Test clock mux

module clock_mux (
    input  logic functional_clock,
    input  logic test_clock,
    input  logic test_mode,
    output logic clock
);

    // Keep the select in one kit cell so that synthesis cannot split it into gates
    sky130_fd_sc_hd__mux2_2 u_mux (
        .A0 (functional_clock),
        .A1 (test_clock),
        .S  (test_mode),
        .X  (clock)
    );

endmodule
