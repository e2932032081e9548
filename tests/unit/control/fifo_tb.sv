// Capture and FIFO bench

`timescale 1ns/1ps

module fifo_tb;

    logic        core_clk = 1'b0;
    logic        rx_fclk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        rx_rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic [9:0]  rx_data = 10'd0;

    logic        rx_clock;
    logic        core_reset_n;
    logic        rx_reset_n;
    logic        pair_write;
    logic [39:0] captured_pair;
    logic        pop = 1'b0;
    logic        empty;
    logic [39:0] read_data;
    logic        overflow;
    logic        rx_running;

    // Stimulus state
    int          sample_next = 0;
    realtime     rx_high = 8.0;
    realtime     rx_low = 8.0;
    int          pop_percent = 100;

    // Scoreboard
    int          errors = 0;
    int          pairs_read = 0;
    int          overflow_pulses = 0;
    int          dropped_pairs = 0;
    bit          have_last = 1'b0;
    int          last_first = 0;
    bit          expect_exact = 1'b0;
    int          expected_first = 0;
    bit          expect_fresh = 1'b0;
    int          fresh_from = 0;
    bit          accounting = 1'b1;

    clock_mux u_clock_mux (
        .functional_clock (rx_fclk),
        .test_clock       (core_clk),
        .test_mode        (test_mode),
        .clock            (rx_clock)
    );

    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_reset_n)
    );

    reset_sync u_rx_reset (
        .clk        (rx_clock),
        .rst_n      (rx_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rx_reset_n)
    );

    rx_capture u_rx_capture (
        .clk        (rx_clock),
        .rst_n      (rx_reset_n),
        .rx_data    (rx_data),
        .pair_write (pair_write),
        .pair_data  (captured_pair)
    );

    sample_fifo u_fifo (
        .test_mode     (1'b0),
        .write_clk     (rx_clock),
        .write_rst_n   (rx_reset_n),
        .pair_write    (pair_write),
        .pair_data     (captured_pair),
        .read_clk      (core_clk),
        .read_rst_n    (core_reset_n),
        .pop           (pop),
        .empty         (empty),
        .read_data     (read_data),
        .overflow      (overflow),
        .write_running (rx_running)
    );

    // Core clock
    always #6.6665 core_clk = !core_clk;

    // Converter clock with a programmable duty cycle
    initial begin
        forever begin
            rx_fclk = 1'b1;
            #(rx_high);
            rx_fclk = 1'b0;
            #(rx_low);
        end
    end

    // Sample n carries n in its 20 bits: I the low half, Q the high half
    always @(posedge rx_fclk) begin
        int captured;
        captured = sample_next;
        #(rx_high / 2);
        rx_data     = 10'(captured >> 10);
        sample_next = captured + 1;
    end

    always @(negedge rx_fclk) begin
        #(rx_low / 2);
        rx_data = 10'(sample_next);
    end

    // Read side
    always @(posedge core_clk) begin
        pop <= ($urandom_range(99) < pop_percent);
    end

    always @(posedge core_clk) begin
        if (overflow) begin
            overflow_pulses++;
        end
        if (pop && !empty) begin
            check_pair(read_data);
        end
    end

    task automatic check_pair(input logic [39:0] pair);
        int first;
        int second;
        first  = int'(pair[19:0]);
        second = int'(pair[39:20]);
        pairs_read++;
        if (second != ((first + 1) & 20'hFFFFF)) begin
            $display("FAIL pair %0d holds samples %0d and %0d, not consecutive", pairs_read, first, second);
            errors++;
        end
        if (expect_exact) begin
            if (first != expected_first) begin
                $display("FAIL first pair after rx_rst_n starts at sample %0d, expected %0d", first, expected_first);
                errors++;
            end
            expect_exact = 1'b0;
        end else if (expect_fresh) begin
            if (first < fresh_from || ((first - last_first) % 2) != 0) begin
                $display("FAIL first pair after core reset starts at %0d (last %0d, fresh from %0d)", first, last_first, fresh_from);
                errors++;
            end
        end else if (have_last) begin
            if (first <= last_first || ((first - last_first) % 2) != 0) begin
                $display("FAIL pair starting at %0d follows %0d", first, last_first);
                errors++;
            end else if (accounting) begin
                dropped_pairs += (first - last_first) / 2 - 1;
            end
        end
        expect_fresh = 1'b0;
        have_last    = 1'b1;
        last_first   = first;
    endtask

    task automatic run_for(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic check_accounting(input string phase);
        if (dropped_pairs != overflow_pulses) begin
            $display("FAIL %s: %0d pairs missing from the stream, %0d overflow pulses", phase, dropped_pairs, overflow_pulses);
            errors++;
        end else begin
            $display("  %s: %0d pairs read, %0d dropped and counted", phase, pairs_read, dropped_pairs);
        end
    endtask

    // Release rx_rst_n away from an edge and note the third rising edge
    task automatic release_rx_reset;
        @(negedge rx_fclk);
        #(rx_low / 3);
        rx_rst_n       = 1'b1;
        expected_first = sample_next + 2;
        expect_exact   = 1'b1;
    endtask

    initial begin
        $display("fifo_tb: start");
        #1;
        core_rst_n = 1'b0;
        rx_rst_n   = 1'b0;
        run_for(20);

        // Test power-up release
        $display("fifo_tb: release of both resets");
        core_rst_n = 1'b1;
        run_for(5);
        release_rx_reset();
        run_for(400);
        if (expect_exact) begin
            $display("FAIL no pair arrived after the rx_fclk reset");
            errors++;
        end
        check_accounting("steady 62.5 MS/s");

        // Test overflow by stalling the reader
        $display("fifo_tb: overflow");
        pop_percent = 0;
        run_for(150);
        pop_percent = 100;
        run_for(200);
        if (overflow_pulses == 0) begin
            $display("FAIL the stalled reader caused no overflow");
            errors++;
        end
        check_accounting("overflow");

        // Test an irregular reader and both duty extremes
        $display("fifo_tb: duty 45 and 55 percent, slow reader");
        rx_high     = 7.2;
        rx_low      = 8.8;
        pop_percent = 45;
        run_for(800);
        rx_high = 8.8;
        rx_low  = 7.2;
        run_for(800);
        rx_high     = 8.0;
        rx_low      = 8.0;
        pop_percent = 100;
        run_for(100);
        check_accounting("duty sweep");

        // Test a core reset alone in mid-traffic
        for (int round = 0; round < 6; round++) begin
            $display("fifo_tb: core reset alone, round %0d", round);
            run_for($urandom_range(40, 7));
            #($urandom_range(12000) / 1000.0);
            core_rst_n = 1'b0;
            accounting = 1'b0;
            #(160.0 + $urandom_range(40));
            core_rst_n   = 1'b1;
            fresh_from   = sample_next - 2;
            expect_fresh = 1'b1;
            run_for(200);
            if (expect_fresh) begin
                $display("FAIL no pair arrived after the core reset");
                errors++;
            end
            if (!rx_running) begin
                $display("FAIL the core sees the rx_fclk domain in reset");
                errors++;
            end
            dropped_pairs   = 0;
            overflow_pulses = 0;
            accounting      = 1'b1;
            run_for(200);
            check_accounting("after core reset");
        end

        // Test an rx_fclk reset alone in mid-traffic
        for (int round = 0; round < 6; round++) begin
            $display("fifo_tb: rx_fclk reset alone, round %0d", round);
            run_for($urandom_range(40, 7));
            #($urandom_range(16000) / 1000.0);
            rx_rst_n   = 1'b0;
            accounting = 1'b0;
            #(128.0 + $urandom_range(40));
            if (rx_running) begin
                $display("FAIL the core did not see the rx_fclk reset");
                errors++;
            end
            release_rx_reset();
            run_for(200);
            if (expect_exact) begin
                $display("FAIL no pair arrived after the rx_fclk reset");
                errors++;
            end
            dropped_pairs   = 0;
            overflow_pulses = 0;
            accounting      = 1'b1;
            run_for(200);
            check_accounting("after rx_fclk reset");
        end

        // Test both resets together
        $display("fifo_tb: both resets");
        run_for(33);
        core_rst_n = 1'b0;
        #3.1;
        rx_rst_n   = 1'b0;
        accounting = 1'b0;
        #170.0;
        core_rst_n = 1'b1;
        #21.0;
        release_rx_reset();
        run_for(200);
        if (expect_exact) begin
            $display("FAIL no pair arrived after both resets");
            errors++;
        end
        dropped_pairs   = 0;
        overflow_pulses = 0;
        accounting      = 1'b1;
        run_for(300);
        check_accounting("after both resets");

        if (pairs_read < 1000) begin
            $display("FAIL only %0d pairs read", pairs_read);
            errors++;
        end
        if (errors == 0) begin
            $display("fifo_tb: %0d pairs checked", pairs_read);
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
