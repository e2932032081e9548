// Sample store bench

`timescale 1ns/1ps

module sample_store_tb;

    import demod_pkg::*;

    logic        clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        core_reset_n;
    logic        sram_reset_n;
    logic        slot_last;

    logic        fifo_empty;
    logic [39:0] fifo_data;
    logic        fifo_pop;
    logic        rx_running = 1'b1;
    logic        pair_valid;
    logic [39:0] pair_data;
    logic [1:0]  pair_jump;
    logic        pair_replay;
    logic        live_discard;
    logic        replay_request = 1'b0;
    logic [3:0]  replay_passes = 4'd0;
    logic        slip_request = 1'b0;
    logic        command_done;
    logic        command_refused;
    logic        replay_busy;
    logic        record_full;
    logic        metric_abandon;

    // Converter-side FIFO model
    logic [39:0] fifo_memory [64];
    int          fifo_head = 0;
    int          fifo_tail = 0;
    int          next_pair = 0;
    int          produce_percent = 42;

    // Reference model
    typedef struct {
        logic [39:0] data;
        logic [1:0]  jump;
    } expected_pair_t;

    expected_pair_t live_queue[$];
    expected_pair_t replay_queue[$];
    logic [39:0]    record[$];
    logic [19:0]    model_held = 20'd0;
    bit             model_slipped = 1'b0;
    logic [1:0]     model_jump = JUMP_RESTART;
    bit             model_replaying = 1'b0;
    int             expected_discards = 0;
    int             seen_discards = 0;
    int             last_replay_cycle = 0;
    bit             abandon_expected = 1'b0;
    bit             abandon_waiting = 1'b0;
    int             marked_cycle = 0;
    int             abandon_seen = 0;
    int             cycle = 0;
    int             errors = 0;
    int             live_checked = 0;
    int             replay_checked = 0;

    // Command results
    bit             last_refused;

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

    // Slot phase as the equalizer drives it
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            slot_last <= 1'b0;
        end else begin
            slot_last <= !slot_last;
        end
    end

    sample_store u_dut (
        .clk             (clk),
        .rst_n           (sram_reset_n),
        .test_mode       (test_mode),
        .fifo_empty      (fifo_empty),
        .fifo_data       (fifo_data),
        .fifo_pop        (fifo_pop),
        .rx_running      (rx_running),
        .slot_last       (slot_last),
        .pair_valid      (pair_valid),
        .pair_data       (pair_data),
        .pair_jump       (pair_jump),
        .pair_replay     (pair_replay),
        .live_discard    (live_discard),
        .replay_request  (replay_request),
        .replay_passes   (replay_passes),
        .slip_request    (slip_request),
        .command_done    (command_done),
        .command_refused (command_refused),
        .replay_busy     (replay_busy),
        .record_full     (record_full),
        .metric_abandon  (metric_abandon)
    );

    assign fifo_empty = (fifo_head == fifo_tail);
    assign fifo_data  = fifo_memory[fifo_head % 64];

    // Pair k holds samples 2k and 2k+1, each numbered in its 20 bits
    function automatic logic [39:0] make_pair(input int index);
        return {20'(2 * index + 1), 20'(2 * index)};
    endfunction

    always @(posedge clk) begin
        if (!core_reset_n) begin
            fifo_head <= fifo_tail;
        end else begin
            if (fifo_pop && !fifo_empty) begin
                fifo_head <= fifo_head + 1;
            end
            if (rx_running && fifo_tail - fifo_head < 8 && $urandom_range(99) < produce_percent) begin
                fifo_memory[fifo_tail % 64] <= make_pair(next_pair);
                fifo_tail <= fifo_tail + 1;
                next_pair <= next_pair + 1;
            end
        end
    end

    // Return a command as the sequencer does
    always @(posedge clk) begin
        if (command_done) begin
            replay_request <= 1'b0;
            slip_request   <= 1'b0;
        end
    end

    function automatic void fail(input string text);
        $display("FAIL cycle %0d: %s", cycle, text);
        errors++;
    endfunction

    function automatic void restart_record();
        record.delete();
    endfunction

    // Check every edge against the model
    always @(posedge clk) begin
        cycle++;
        if (!core_reset_n || !sram_reset_n) begin
            live_queue.delete();
            replay_queue.delete();
            restart_record();
            model_held        = 20'd0;
            model_slipped     = 1'b0;
            model_jump        = JUMP_RESTART;
            model_replaying   = 1'b0;
            abandon_expected  = 1'b0;
            abandon_waiting   = 1'b0;
            expected_discards = 0;
            seen_discards     = 0;
        end else begin
            if (pair_valid && !slot_last) begin
                fail("pair_valid outside the second cycle of a slot");
            end

            // Take command results
            if (command_done) begin
                if (replay_request) begin
                    if (command_refused !== (model_replaying || record.size() < 512)) begin
                        fail($sformatf("replay refused %0b with %0d pairs recorded", command_refused, record.size()));
                    end
                    if (!command_refused) begin
                        model_replaying = 1'b1;
                        for (int pass = 0; pass < ((replay_passes == 0) ? 1 : replay_passes); pass++) begin
                            for (int index = record.size() - 512; index < record.size(); index++) begin
                                replay_queue.push_back('{record[index], (index == record.size() - 512) ? JUMP_PASS : JUMP_NONE});
                            end
                        end
                        last_replay_cycle = 0;
                    end
                end else if (slip_request) begin
                    if (command_refused !== model_replaying) begin
                        fail($sformatf("slip refused %0b while replaying %0b", command_refused, model_replaying));
                    end
                    if (!command_refused) begin
                        model_slipped = !model_slipped;
                        restart_record();
                        if (model_jump == JUMP_NONE) begin
                            model_jump = JUMP_RESTART;
                        end
                        abandon_expected = 1'b1;
                    end
                end
            end

            // Check pairs leaving for the equalizer
            if (pair_valid) begin
                if (pair_replay) begin
                    if (replay_queue.size() == 0) begin
                        fail("replayed pair with none expected");
                    end else begin
                        if (pair_data !== replay_queue[0].data || pair_jump !== replay_queue[0].jump) begin
                            fail($sformatf("replayed pair %h jump %0d, expected %h jump %0d", pair_data, pair_jump, replay_queue[0].data, replay_queue[0].jump));
                        end
                        if (last_replay_cycle != 0 && cycle - last_replay_cycle != 2) begin
                            fail($sformatf("replayed pairs %0d cycles apart", cycle - last_replay_cycle));
                        end
                        last_replay_cycle = cycle;
                        void'(replay_queue.pop_front());
                        replay_checked++;
                        if (replay_queue.size() == 0) begin
                            model_replaying  = 1'b0;
                            model_jump       = JUMP_LIVE;
                            abandon_expected = 1'b1;
                            restart_record();
                        end
                    end
                end else begin
                    if (live_queue.size() == 0) begin
                        fail("live pair with none expected");
                    end else begin
                        if (pair_data !== live_queue[0].data || pair_jump !== live_queue[0].jump) begin
                            fail($sformatf("live pair %h jump %0d, expected %h jump %0d", pair_data, pair_jump, live_queue[0].data, live_queue[0].jump));
                        end
                        if (abandon_waiting && pair_jump != JUMP_NONE) begin
                            marked_cycle    = cycle;
                            abandon_waiting = 1'b0;
                        end
                        void'(live_queue.pop_front());
                        live_checked++;
                    end
                end
            end

            // Compare levels
            // The model learns of an accepted command or a finished replay one
            // edge after the store acts on it, so levels are compared here.
            if (record_full !== (record.size() >= 512)) begin
                fail($sformatf("record_full %0b with %0d pairs recorded", record_full, record.size()));
            end
            if (replay_busy !== model_replaying) begin
                fail($sformatf("replay_busy %0b, model %0b", replay_busy, model_replaying));
            end

            // Time the metric abandon
            if (metric_abandon) begin
                abandon_seen++;
                if (cycle - marked_cycle != 13) begin
                    fail($sformatf("metric abandon %0d cycles after the marked pair entered", cycle - marked_cycle));
                end
            end

            // Count discards
            if (live_discard) begin
                seen_discards++;
            end

            // Follow pops
            if (fifo_pop && !fifo_empty) begin
                if (model_replaying) begin
                    expected_discards++;
                end else begin
                    logic [39:0] formed;
                    formed = model_slipped ? {fifo_data[19:0], model_held} : fifo_data;
                    live_queue.push_back('{formed, model_jump});
                    if (model_jump != JUMP_NONE && abandon_expected) begin
                        abandon_waiting  = 1'b1;
                        abandon_expected = 1'b0;
                    end
                    model_jump = JUMP_NONE;
                    record.push_back(formed);
                end
                model_held = fifo_data[39:20];
            end

            // Follow the converter domain
            if (!rx_running) begin
                if (!model_replaying) begin
                    restart_record();
                end
                if (model_jump == JUMP_NONE) begin
                    model_jump = JUMP_RESTART;
                end
            end
        end
    end

    task automatic run_for(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Drive 1 ns after an edge, away from the sampling edge
    task automatic command(input bit replay, input int passes, input bit expect_refused, input string name);
        @(posedge clk);
        #1;
        replay_passes  = 4'(passes);
        replay_request = replay;
        slip_request   = !replay;
        @(posedge clk);
        while (!command_done) begin
            @(posedge clk);
        end
        last_refused = command_refused;
        if (last_refused != expect_refused) begin
            fail($sformatf("%s: refused %0b, expected %0b", name, last_refused, expect_refused));
        end else if (expect_refused) begin
            $display("  %s: refused", name);
        end else begin
            $display("  %s: accepted", name);
        end
    endtask

    task automatic wait_record_full;
        int guard = 0;
        while (!record_full && guard < 4000) begin
            @(posedge clk);
            guard++;
        end
        if (!record_full) begin
            fail("record never filled");
        end
    endtask

    task automatic wait_replay_end;
        int guard = 0;
        while (replay_busy && guard < 40000) begin
            @(posedge clk);
            guard++;
        end
        run_for(8);
        if (seen_discards != expected_discards) begin
            fail($sformatf("%0d discards flagged, %0d live pairs discarded", seen_discards, expected_discards));
        end
    endtask

    initial begin
        $display("sample_store_tb: start");
        #1;
        core_rst_n = 1'b0;
        run_for(10);
        core_rst_n = 1'b1;
        run_for(10);

        // Test live pairs and the refused early replay
        $display("sample_store_tb: live pairs at 62.5 MS/s");
        command(1'b1, 1, 1'b1, "replay before the record is full");
        wait_record_full();
        $display("  record full after %0d live pairs", live_checked);

        // Test two passes and commands during replay
        $display("sample_store_tb: replay of two passes");
        command(1'b1, 2, 1'b0, "replay 2");
        command(1'b1, 1, 1'b1, "replay during replay");
        command(1'b0, 0, 1'b1, "slip during replay");
        wait_replay_end();
        if (seen_discards != expected_discards || expected_discards == 0) begin
            fail($sformatf("%0d discards flagged, %0d live pairs discarded", seen_discards, expected_discards));
        end else begin
            $display("  %0d live pairs discarded and flagged", seen_discards);
        end
        run_for(200);

        // Test slip there and back
        $display("sample_store_tb: slip");
        command(1'b0, 0, 1'b0, "slip");
        run_for(300);
        command(1'b0, 0, 1'b0, "slip back");
        run_for(300);

        // Test replay at full rate with pass count 0 taken as 1
        $display("sample_store_tb: replay at 75 MS/s, pass count 0");
        produce_percent = 100;
        wait_record_full();
        command(1'b1, 0, 1'b0, "replay 0");
        wait_replay_end();
        run_for(100);

        // Test replay while slipped with three passes
        $display("sample_store_tb: slipped replay of three passes");
        command(1'b0, 0, 1'b0, "slip");
        wait_record_full();
        command(1'b1, 3, 1'b0, "replay 3");
        wait_replay_end();
        run_for(100);

        // Test a converter reset alone
        $display("sample_store_tb: rx_fclk reset");
        #1;
        rx_running = 1'b0;
        run_for(20);
        #1;
        rx_running = 1'b1;
        run_for(30);
        command(1'b1, 1, 1'b1, "replay after rx_fclk reset");

        // Test a core reset in mid-replay
        $display("sample_store_tb: core reset during replay");
        produce_percent = 42;
        wait_record_full();
        command(1'b1, 4, 1'b0, "replay 4");
        run_for(700);
        core_rst_n = 1'b0;
        run_for(12);
        core_rst_n = 1'b1;
        run_for(50);
        if (replay_busy) begin
            fail("replay still busy after core reset");
        end
        wait_record_full();
        command(1'b1, 1, 1'b0, "replay after core reset");
        wait_replay_end();
        run_for(100);

        if (abandon_seen < 4) begin
            fail($sformatf("only %0d metric abandons seen", abandon_seen));
        end
        if (live_checked < 2000 || replay_checked < 3000) begin
            fail($sformatf("only %0d live and %0d replayed pairs checked", live_checked, replay_checked));
        end
        $display("sample_store_tb: %0d live and %0d replayed pairs checked, %0d abandons", live_checked, replay_checked, abandon_seen);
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
