// Scan flush bench

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    localparam int PREFIX = 64;
    localparam int TAIL = 256;
    localparam int SHOWN = 4;

    logic       clock = 1'b0;
    logic [7:0] scan_in = 8'h00;
    logic [7:0] scan_out;
    logic       dec_valid;
    logic [31:0] dec_data;
    logic       dec_block_start;
    logic [31:0] hrdata;
    logic       hreadyout;
    logic       hresp;
    logic       irq;

    int         delay [CHAINS];
    bit         inverted [CHAINS];
    bit         sent [CHAINS][MAX_CYCLES];
    logic       seen [CHAINS][MAX_CYCLES];
    int         compared [CHAINS];
    int         mismatches [CHAINS];
    int         cycles;
    int         longest;
    int         failed_chains;
    logic       expected;
    int         number;
    int         flag;
    int         actual;

    // Shift mode: core_clk and hclk in phase, rx_fclk flops on core_clk through the test mux
    demod dut (
        .core_clk        (clock),
        .core_rst_n      (1'b1),
        .rx_rst_n        (1'b1),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .rx_fclk         (1'b0),
        .rx_data         (10'h000),
        .dec_ready       (1'b0),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_block_start (dec_block_start),
        .hclk            (clock),
        .hresetn         (1'b1),
        .hsel            (1'b0),
        .haddr           (12'h000),
        .htrans          (2'b00),
        .hwrite          (1'b0),
        .hsize           (3'b010),
        .hburst          (3'b000),
        .hprot           (4'b0000),
        .hmastlock       (1'b0),
        .hready          (1'b1),
        .hwdata          (32'h0000_0000),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .irq             (irq)
    );

    // 40 ns shift clock
    always #20 clock = ~clock;

    // Fill each chain's stream: 0011 repeated, then a pseudo-random tail of its own seed
    // The prefix repeats every four cycles, so only the tail pins the delay
    // and tells the chains apart.
    task automatic make_patterns();
        logic [15:0] lfsr;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
            for (int t = 0; t < cycles; t++) begin
                if (t < PREFIX) begin
                    sent[chain][t] = (t % 4) >= 2;
                end else begin
                    sent[chain][t] = lfsr[0];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end
            end
        end
    endtask

    // Find the delay that the output of a failing chain does follow, if any
    function automatic int matching_delay(int chain);
        int found;
        bit same;
        found = -1;
        for (int candidate = 0; candidate + 64 <= cycles && found < 0; candidate++) begin
            same = 1;
            for (int t = candidate; t < cycles && same; t++) begin
                if (seen[chain][t] !== (sent[chain][t - candidate] ^ inverted[chain])) begin
                    same = 0;
                end
            end
            if (same) begin
                found = candidate;
            end
        end
        return found;
    endfunction

    initial begin
        $timeformat(-9, 0, " ns", 0);

        // Chain delays from the netlist trace
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("delay%0d=%%d", chain), number) ||
                !$value$plusargs($sformatf("inverted%0d=%%d", chain), flag)) begin
                $display("scan_flush: no +delay%0d or +inverted%0d given", chain, chain);
                $display("SCAN FLUSH FAIL");
                $finish;
            end
            delay[chain] = number;
            inverted[chain] = flag != 0;
            if (delay[chain] > longest) begin
                longest = delay[chain];
            end
        end
        cycles = longest + TAIL;
        if (cycles > MAX_CYCLES) begin
            $display("scan_flush: %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
            $display("SCAN FLUSH FAIL");
            $finish;
        end
        make_patterns();
        $display("scan_flush: shifting %0d cycles into 8 chains, longest delay %0d", cycles, longest);

        // Change scan_in 5 ns after each rising edge and sample scan_out 5 ns before the next
        for (int t = 0; t < cycles; t++) begin
            @(posedge clock);
            #5;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain][t];
            end
            #30;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][t] = scan_out[chain];
                if (t >= delay[chain]) begin
                    expected = sent[chain][t - delay[chain]] ^ inverted[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= SHOWN) begin
                            $display("scan_flush: %t chain %0d cycle %0d: scan_out %b, expected %b",
                                     $realtime, chain, t, scan_out[chain], expected);
                        end
                    end
                end
            end
            if ((t + 1) % 200 == 0) begin
                $display("scan_flush: %t, %0d of %0d cycles shifted", $realtime, t + 1, cycles);
            end
        end

        // Summary by chain
        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (compared[chain] == 0 || mismatches[chain] != 0) begin
                actual = matching_delay(chain);
                failed_chains++;
                if (actual >= 0) begin
                    $display("scan_flush: chain %0d delay %0d: %0d of %0d bits wrong, output follows delay %0d  FAIL",
                             chain, delay[chain], mismatches[chain], compared[chain], actual);
                end else begin
                    $display("scan_flush: chain %0d delay %0d: %0d of %0d bits wrong  FAIL",
                             chain, delay[chain], mismatches[chain], compared[chain]);
                end
            end else begin
                $display("scan_flush: chain %0d delay %0d: %0d bits match  ok", chain, delay[chain], compared[chain]);
            end
        end
        if (failed_chains == 0) begin
            $display("SCAN FLUSH PASS");
        end else begin
            $display("scan_flush: %0d of %0d chains failed", failed_chains, CHAINS);
            $display("SCAN FLUSH FAIL");
        end
        $finish;
    end

endmodule
