// Lockstep against release 2.0

module demod #(
    parameter int TAPS = 10
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        rx_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        rx_fclk,
    input  logic [9:0]  rx_data,

    input  logic        dec_ready,
    output logic        dec_valid,
    output logic [31:0] dec_data,
    output logic        dec_block_start,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic        hmastlock,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq
);

    logic [7:0]  release_scan_out;
    logic        release_dec_valid;
    logic [31:0] release_dec_data;
    logic        release_dec_block_start;
    logic [31:0] release_hrdata;
    logic        release_hreadyout;
    logic        release_hresp;
    logic        release_irq;

    // Design under test, which drives the bench
    design_demod #(.TAPS(TAPS)) u_design (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .rx_rst_n        (rx_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .rx_fclk         (rx_fclk),
        .rx_data         (rx_data),
        .dec_ready       (dec_ready),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_block_start (dec_block_start),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hburst          (hburst),
        .hprot           (hprot),
        .hmastlock       (hmastlock),
        .hready          (hready),
        .hwdata          (hwdata),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .irq             (irq)
    );

    // Release 2.0 on the same inputs
    release20_demod #(.TAPS(TAPS)) u_release20 (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .rx_rst_n        (rx_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (release_scan_out),
        .rx_fclk         (rx_fclk),
        .rx_data         (rx_data),
        .dec_ready       (dec_ready),
        .dec_valid       (release_dec_valid),
        .dec_data        (release_dec_data),
        .dec_block_start (release_dec_block_start),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hburst          (hburst),
        .hprot           (hprot),
        .hmastlock       (hmastlock),
        .hready          (hready),
        .hwdata          (hwdata),
        .hrdata          (release_hrdata),
        .hreadyout       (release_hreadyout),
        .hresp           (release_hresp),
        .irq             (release_irq)
    );

    // Compare every output at every edge of every clock
    // The first check sees the values that the edge samples, the second one
    // 1 ps later sees what the edge left.
    longint compared = 0;

    task automatic compare(input string moment);
        compared++;
        if (scan_out !== release_scan_out) begin
            $fatal(1, "lockstep: scan_out differs %s at %0t ps: %h, release 2.0 %h", moment, $time, scan_out, release_scan_out);
        end
        if (dec_valid !== release_dec_valid) begin
            $fatal(1, "lockstep: dec_valid differs %s at %0t ps: %b, release 2.0 %b", moment, $time, dec_valid, release_dec_valid);
        end
        if (dec_data !== release_dec_data) begin
            $fatal(1, "lockstep: dec_data differs %s at %0t ps: %h, release 2.0 %h", moment, $time, dec_data, release_dec_data);
        end
        if (dec_block_start !== release_dec_block_start) begin
            $fatal(1, "lockstep: dec_block_start differs %s at %0t ps: %b, release 2.0 %b", moment, $time, dec_block_start, release_dec_block_start);
        end
        if (hrdata !== release_hrdata) begin
            $fatal(1, "lockstep: hrdata differs %s at %0t ps: %h, release 2.0 %h", moment, $time, hrdata, release_hrdata);
        end
        if (hreadyout !== release_hreadyout) begin
            $fatal(1, "lockstep: hreadyout differs %s at %0t ps: %b, release 2.0 %b", moment, $time, hreadyout, release_hreadyout);
        end
        if (hresp !== release_hresp) begin
            $fatal(1, "lockstep: hresp differs %s at %0t ps: %b, release 2.0 %b", moment, $time, hresp, release_hresp);
        end
        if (irq !== release_irq) begin
            $fatal(1, "lockstep: irq differs %s at %0t ps: %b, release 2.0 %b", moment, $time, irq, release_irq);
        end
    endtask

    always @(core_clk) begin
        compare("at a core_clk edge");
        #0.001;
        compare("after a core_clk edge");
    end

    always @(rx_fclk) begin
        compare("at an rx_fclk edge");
        #0.001;
        compare("after an rx_fclk edge");
    end

    always @(hclk) begin
        compare("at an hclk edge");
        #0.001;
        compare("after an hclk edge");
    end

    // Report the count so that a run that compared nothing shows
    final begin
        $display("lockstep: %0d comparisons, no difference", compared);
    end

endmodule
