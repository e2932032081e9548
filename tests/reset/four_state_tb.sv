// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_HALF = 13.333 / 2.0;
    localparam real RX_HALF = 16.0 / 2.0;
    localparam real BUS_HALF = 20.0 / 2.0;

    logic        core_clk = 1'b0;
    logic        rx_fclk = 1'b0;
    logic        hclk = 1'b0;
    logic        core_rst_n;
    logic        rx_rst_n;
    logic        hresetn;

    logic [7:0]  scan_out;
    logic        dec_valid;
    logic [31:0] dec_data;
    logic        dec_block_start;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;

    int          reset_ns = 400;  // the longest minimum is 160 ns
    int          check_cycles = 3000;
    bit          skip_reset = 0;
    int          unknown_samples = 0;
    int          samples = 0;
    int          words = 0;
    int          block_starts = 0;
    bit          checking = 0;

    demod dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .rx_rst_n        (rx_rst_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out),
        .rx_fclk         (rx_fclk),
        .rx_data         (10'h0a5),
        .dec_ready       (1'b1),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_block_start (dec_block_start),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (1'b0),
        .haddr           (12'h000),
        .htrans          (2'b00),
        .hwrite          (1'b0),
        .hsize           (3'b010),
        .hburst          (3'b000),
        .hprot           (4'b0011),
        .hmastlock       (1'b0),
        .hready          (1'b1),
        .hwdata          (32'h0000_0000),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .irq             (irq)
    );

    // Clocks
    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RX_HALF) rx_fclk = ~rx_fclk;
    always #(BUS_HALF) hclk = ~hclk;

    // Control outputs by index
    localparam int OUTPUTS = 6;
    int    unknown_by_output [OUTPUTS];

    function automatic string name_of(int index);
        case (index)
            0: return "dec_valid";
            1: return "dec_block_start";
            2: return "scan_out";
            3: return "hreadyout";
            4: return "hresp";
            default: return "irq";
        endcase
    endfunction

    // Count one unknown sample, and show the first few
    task automatic report(int index, logic [7:0] value);
        unknown_samples++;
        unknown_by_output[index]++;
        if (unknown_samples <= 20) begin
            if (name_of(index) == "scan_out") begin
                $display("four_state: %t %s = %b", $realtime, name_of(index), value);
            end else begin
                $display("four_state: %t %s = %b", $realtime, name_of(index), value[0]);
            end
        end
    endtask

    // Sample each output in the middle of its own clock cycle
    always @(negedge core_clk) begin
        if (checking) begin
            samples += 3;
            if ($isunknown(dec_valid)) report(0, {7'd0, dec_valid});
            if ($isunknown(dec_block_start)) report(1, {7'd0, dec_block_start});
            if ($isunknown(scan_out)) report(2, scan_out);
            if (dec_valid === 1'b1) words++;
            if (dec_valid === 1'b1 && dec_block_start === 1'b1) block_starts++;
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            samples += 3;
            if ($isunknown(hreadyout)) report(3, {7'd0, hreadyout});
            if ($isunknown(hresp)) report(4, {7'd0, hresp});
            if ($isunknown(irq)) report(5, {7'd0, irq});
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        void'($value$plusargs("reset_ns=%d", reset_ns));
        void'($value$plusargs("check_cycles=%d", check_cycles));
        skip_reset = $test$plusargs("skip_reset");

        // Assert every reset with the clocks running
        // The resets start unknown rather than low, so that a run with
        // +skip_reset sees no reset edge at time zero.
        if (skip_reset) begin
            $display("four_state: resets held high from the start");
            {core_rst_n, rx_rst_n, hresetn} = 3'b111;
        end else begin
            $display("four_state: resets asserted for %0d ns", reset_ns);
            {core_rst_n, rx_rst_n, hresetn} = 3'b000;
        end
        #(reset_ns);

        // Release the asynchronous resets apart from any edge
        rx_rst_n = 1'b1;
        #3.1;
        core_rst_n = 1'b1;

        // Release hresetn just after an hclk edge, as the system does
        @(posedge hclk);
        #2;
        hresetn = 1'b1;
        $display("four_state: %t all resets released, checking %0d core_clk cycles", $realtime, check_cycles);

        checking = 1;
        for (int cycle = 1; cycle <= check_cycles; cycle++) begin
            @(posedge core_clk);
            if (cycle % 500 == 0) begin
                $display("four_state: %t, %0d cycles after release, %0d unknown of %0d samples, %0d words, %0d block starts",
                         $realtime, cycle, unknown_samples, samples, words, block_starts);
            end
        end
        checking = 0;

        $display("four_state: control outputs dec_valid=%b dec_block_start=%b hreadyout=%b hresp=%b irq=%b scan_out=%b",
                 dec_valid, dec_block_start, hreadyout, hresp, irq, scan_out);
        if (samples == 0) begin
            $display("four_state: no sample was taken");
            $display("FOUR STATE FAIL");
        end else if (unknown_samples != 0) begin
            for (int index = 0; index < OUTPUTS; index++) begin
                if (unknown_by_output[index] != 0) begin
                    $display("four_state: %s unknown in %0d samples", name_of(index), unknown_by_output[index]);
                end
            end
            $display("four_state: %0d of %0d samples unknown", unknown_samples, samples);
            $display("FOUR STATE FAIL");
        end else begin
            $display("four_state: %0d samples, none unknown", samples);
            $display("FOUR STATE PASS");
        end
        $finish;
    end

endmodule
