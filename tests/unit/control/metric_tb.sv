// Metric buffer and decoder port bench

`timescale 1ns/1ps

module metric_tb;

    logic         clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         test_mode = 1'b0;
    logic         core_reset_n;
    logic         sram_reset_n;

    logic         metric_valid = 1'b0;
    logic [31:0]  metric_data = 32'd0;
    logic         abandon = 1'b0;
    logic         metric_drop;
    logic [1:0]   bank_full;
    logic         read_enable;
    logic         read_bank;
    logic [9:0]   read_word;
    logic [1:0]   bank_release;
    logic [127:0] read_data;
    logic         dec_ready = 1'b1;
    logic         dec_valid;
    logic [31:0]  dec_data;
    logic         dec_block_start;

    // Stimulus controls
    int           metric_gap = 2;
    int           ready_percent = 100;
    int           next_symbol = 1;

    // Reference model
    int           building[$];
    int           expected[$];
    int           complete_blocks = 0;
    int           released_banks = 0;
    int           word_in_block = 0;
    int           words_checked = 0;
    int           blocks_checked = 0;
    int           drops = 0;
    int           errors = 0;
    int           cycle = 0;
    int           run_length = 0;
    int           longest_run = 0;
    logic         held_valid = 1'b0;
    logic [31:0]  held_data;
    logic         held_start;

    always #6.6665 clk = !clk;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_reset_n)
    );

    reset_sync #(.SYNC_ASSERT(1'b1)) u_sram_reset (
        .clk        (clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .rst_sync_n (sram_reset_n)
    );

    metric_buffer u_metric_buffer (
        .clk          (clk),
        .rst_n        (sram_reset_n),
        .test_mode    (test_mode),
        .metric_valid (metric_valid),
        .metric_data  (metric_data),
        .abandon      (abandon),
        .metric_drop  (metric_drop),
        .bank_full    (bank_full),
        .read_enable  (read_enable),
        .read_bank    (read_bank),
        .read_word    (read_word),
        .bank_release (bank_release),
        .read_data    (read_data)
    );

    decoder_port u_decoder_port (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .sync_rst_n      (sram_reset_n),
        .test_mode       (test_mode),
        .bank_full       (bank_full),
        .read_enable     (read_enable),
        .read_bank       (read_bank),
        .read_word       (read_word),
        .bank_release    (bank_release),
        .read_data       (read_data),
        .dec_ready       (dec_ready),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_block_start (dec_block_start)
    );

    function automatic void fail(input string text);
        $display("FAIL cycle %0d: %s", cycle, text);
        errors++;
    endfunction

    // Metric source, one symbol every metric_gap cycles
    always @(posedge clk) begin
        if (!sram_reset_n) begin
            metric_valid <= 1'b0;
        end else begin
            metric_valid <= (metric_gap != 0) && (cycle % metric_gap == 0);
            metric_data  <= next_symbol;
            if ((metric_gap != 0) && (cycle % metric_gap == 0)) begin
                next_symbol <= next_symbol + 1;
            end
        end
    end

    // Decoder
    always @(posedge clk) begin
        dec_ready <= ($urandom_range(99) < ready_percent);
    end

    // Check every edge
    always @(posedge clk) begin
        cycle++;
        if (!core_reset_n && cycle > 1) begin
            if (dec_valid) begin
                fail("dec_valid high during core reset");
            end
        end
        if (!core_reset_n || !sram_reset_n) begin
            building.delete();
            expected.delete();
            complete_blocks = 0;
            released_banks  = 0;
            word_in_block   = 0;
            held_valid      = 1'b0;
        end else begin
            // Outputs hold while the decoder stalls
            if (held_valid && (dec_valid !== 1'b1 || dec_data !== held_data || dec_block_start !== held_start)) begin
                fail("output changed while dec_ready was low");
            end
            held_valid = dec_valid && !dec_ready;
            held_data  = dec_data;
            held_start = dec_block_start;

            // Words leaving
            if (dec_valid && dec_ready) begin
                run_length++;
                if (run_length > longest_run) begin
                    longest_run = run_length;
                end
                if (expected.size() == 0) begin
                    fail($sformatf("word %0d delivered with none expected", dec_data));
                end else begin
                    if (dec_data !== expected[0]) begin
                        fail($sformatf("word %0d delivered, expected %0d", dec_data, expected[0]));
                    end
                    void'(expected.pop_front());
                end
                if (dec_block_start !== (word_in_block == 0)) begin
                    fail($sformatf("block start %0b on word %0d of a block", dec_block_start, word_in_block));
                end
                word_in_block = (word_in_block + 1) % 1024;
                if (word_in_block == 0) begin
                    blocks_checked++;
                end
                words_checked++;
            end else begin
                run_length = 0;
            end

            // Symbols arriving
            if (abandon) begin
                building.delete();
            end
            if (metric_valid) begin
                if (metric_drop) begin
                    drops++;
                    if (complete_blocks - released_banks != 2) begin
                        fail($sformatf("symbol dropped with %0d banks waiting (bank_full %b, write bank %0d word %0d, read bank %0d word %0d)",
                                       complete_blocks - released_banks, bank_full, u_metric_buffer.write_bank, u_metric_buffer.write_word,
                                       read_bank, read_word));
                    end
                end else begin
                    building.push_back(int'(metric_data));
                    if (building.size() == 1024) begin
                        expected = {expected, building};
                        building.delete();
                        complete_blocks++;
                    end
                end
            end else if (metric_drop) begin
                fail("drop without a symbol");
            end

            // Banks freed, after the symbol of this cycle was placed
            released_banks += int'(bank_release[0]) + int'(bank_release[1]);
        end
    end

    task automatic run_for(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Drive 1 ns after an edge, away from the sampling edge
    task automatic pulse_abandon;
        @(posedge clk);
        #1;
        abandon = 1'b1;
        @(posedge clk);
        #1;
        abandon = 1'b0;
    endtask

    initial begin
        $display("metric_tb: start");
        #1;
        core_rst_n = 1'b0;
        run_for(10);
        core_rst_n = 1'b1;
        run_for(10);

        // Test full rate with the decoder always ready
        $display("metric_tb: full rate, decoder ready");
        run_for(9000);
        if (longest_run < 1024) begin
            fail($sformatf("longest run of words is %0d, a block should stream one word a cycle", longest_run));
        end
        $display("  %0d blocks, longest run %0d words", blocks_checked, longest_run);

        // Test back-pressure without drops
        $display("metric_tb: random back-pressure");
        ready_percent = 60;
        run_for(12000);
        if (drops != 0) begin
            fail($sformatf("%0d drops with the decoder 60 percent ready", drops));
        end
        $display("  %0d blocks", blocks_checked);

        // Test drops with a stalled decoder
        $display("metric_tb: stalled decoder");
        ready_percent = 0;
        run_for(7000);
        if (drops == 0) begin
            fail("stalled decoder caused no drops");
        end
        ready_percent = 100;
        run_for(7000);
        $display("  %0d symbols dropped, %0d blocks", drops, blocks_checked);

        // Test abandon of a partial block
        $display("metric_tb: abandon");
        run_for(700);
        pulse_abandon();
        run_for(500);
        metric_gap = 3;
        pulse_abandon();
        run_for(1500);
        pulse_abandon();
        run_for(8000);
        metric_gap = 2;
        $display("  %0d blocks", blocks_checked);

        // Test core reset during read-out
        $display("metric_tb: core reset");
        ready_percent = 50;
        run_for(4300);
        #3.3;
        core_rst_n = 1'b0;
        #1.0;
        if (dec_valid) begin
            fail("dec_valid still high after core_rst_n fell");
        end
        #160.0;
        core_rst_n = 1'b1;
        ready_percent = 80;
        run_for(9000);
        $display("  %0d blocks", blocks_checked);

        if (blocks_checked < 15) begin
            fail($sformatf("only %0d blocks checked", blocks_checked));
        end
        $display("metric_tb: %0d words in %0d blocks checked, %0d drops", words_checked, blocks_checked, drops);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
