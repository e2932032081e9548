// Bus, handshake and command bench

`timescale 1ns/1ps

module control_tb;

    // Register offsets
    localparam logic [11:0] ID             = 12'h000;
    localparam logic [11:0] CTRL           = 12'h004;
    localparam logic [11:0] MU             = 12'h008;
    localparam logic [11:0] LOOP_GAIN      = 12'h00C;
    localparam logic [11:0] STATUS         = 12'h010;
    localparam logic [11:0] IRQ_ENABLE     = 12'h014;
    localparam logic [11:0] CMD            = 12'h018;
    localparam logic [11:0] TAP_ADDR       = 12'h01C;
    localparam logic [11:0] TAP_DATA       = 12'h020;
    localparam logic [11:0] FIFO_OVERFLOWS = 12'h024;
    localparam logic [11:0] METRIC_DROPS   = 12'h028;
    localparam logic [11:0] ERROR_POWER    = 12'h02C;

    localparam int TAPS = 12;

    logic        core_clk = 1'b0;
    logic        rx_fclk = 1'b0;
    logic        hclk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        rx_rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;
    logic [9:0]  rx_data = 10'd0;
    logic        dec_ready = 1'b1;
    logic        dec_valid;
    logic [31:0] dec_data;
    logic        dec_block_start;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;

    realtime     rx_half = 8.0;
    int          errors = 0;
    int          checks = 0;

    demod #(.TAPS(TAPS)) u_dut (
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
        .hburst          (3'd0),
        .hprot           (4'd0),
        .hmastlock       (1'b0),
        .hready          (hreadyout),
        .hwdata          (hwdata),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .irq             (irq)
    );

    // Clocks
    always #6.6665 core_clk = !core_clk;
    always #10.0 hclk = !hclk;

    initial begin
        forever begin
            #(rx_half);
            rx_fclk = !rx_fclk;
        end
    end

    // Converter data
    always @(rx_fclk) begin
        #(rx_half / 2);
        rx_data = 10'($urandom);
    end

    function automatic void fail(input string text);
        $display("FAIL %0t: %s", $realtime, text);
        errors++;
    endfunction

    function automatic void expect_true(input bit condition, input string text);
        checks++;
        if (!condition) begin
            fail(text);
        end
    endfunction

    function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
        checks++;
        if (seen !== wanted) begin
            fail($sformatf("%s read %h, expected %h", what, seen, wanted));
        end
    endfunction

    // Drive bus inputs 1 ns after an edge, away from the sampling edge
    task automatic tick;
        @(posedge hclk);
        #1;
    endtask

    // One transfer, address phase then data phase
    // Responses are sampled at the edge. An ERROR must take two cycles, the
    // first with hreadyout low.
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                            output logic [31:0] read_data, output bit error, output int waits);
        bit ready;
        bit previous_error;
        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = write;
        hsize  = size;
        do begin
            @(posedge hclk);
            ready = hreadyout;
            #1;
        end while (!ready);
        hsel           = 1'b0;
        htrans         = 2'b00;
        hwdata         = write ? data : 32'hDEAD_BEEF;
        waits          = -1;
        previous_error = 1'b0;
        error          = 1'b0;
        do begin
            previous_error = error;
            @(posedge hclk);
            ready     = hreadyout;
            error     = hresp;
            read_data = hrdata;
            #1;
            waits++;
            if (waits > 20000) begin
                fail("transfer never completed");
                break;
            end
        end while (!ready);
        if (error && (!previous_error || waits == 0)) begin
            fail($sformatf("ERROR on %h without its first cycle", address));
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
        logic [31:0] unused;
        bit          error;
        int          waits;
        transfer(1'b1, address, data, 3'd2, unused, error, waits);
        checks++;
        if (error != expect_error) begin
            fail($sformatf("write %h to %h: error %0b, expected %0b", data, address, error, expect_error));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
        bit error;
        int waits;
        transfer(1'b0, address, 32'd0, 3'd2, data, error, waits);
        checks++;
        if (error != expect_error) begin
            fail($sformatf("read of %h: error %0b, expected %0b", address, error, expect_error));
        end
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read_register(address, data);
        expect_equal($sformatf("register %h", address), data & mask, wanted & mask);
    endtask

    task automatic command(input logic [31:0] word, input bit expect_error, input string name);
        write_register(CMD, word, expect_error);
        if (expect_error) begin
            $display("  %s: ERROR as expected", name);
        end else begin
            $display("  %s: OKAY", name);
        end
    endtask

    task automatic wait_status(input int bit_index, input bit level, input int limit = 20000);
        logic [31:0] data;
        int          tries = 0;
        read_register(STATUS, data);
        while (data[bit_index] != level && tries < limit) begin
            read_register(STATUS, data);
            tries++;
        end
        if (data[bit_index] != level) begin
            fail($sformatf("STATUS bit %0d never became %0b", bit_index, level));
        end
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) tick();
    endtask

    task automatic write_profile(input int profile, input int seed);
        for (int k = 0; k < TAPS; k++) begin
            write_register(TAP_ADDR, 32 * profile + k);
            write_register(TAP_DATA, {16'(seed + 3 * k), 16'(seed - 7 * k)});
        end
    endtask

    task automatic check_profile(input int profile, input int seed, input string what);
        logic [31:0] data;
        for (int k = 0; k < TAPS; k++) begin
            write_register(TAP_ADDR, 32 * profile + k);
            read_register(TAP_DATA, data);
            expect_equal($sformatf("%s word %0d", what, k), data, {16'(seed + 3 * k), 16'(seed - 7 * k)});
        end
    endtask

    // Watch the bus while hresetn is low
    always @(posedge hclk) begin
        if (!hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
            fail("slave not OKAY and ready while hresetn is low");
        end
    end

    initial begin
        logic [31:0] data;
        logic [31:0] first_read;
        bit          error;
        int          waits;
        int          dropped;
        int          completed;

        $timeformat(-9, 1, " ns", 12);
        $display("control_tb: start");
        #1;
        rx_rst_n   = 1'b0;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        #200;
        rx_rst_n   = 1'b1;
        core_rst_n = 1'b1;
        tick();
        hresetn = 1'b1;
        hclk_cycles(4);

        // Test register reset values
        $display("control_tb: reset values");
        check_register(ID, 32'hDE0D_0000 | TAPS);
        check_register(CTRL, 32'h0);
        check_register(MU, 32'h6);
        check_register(LOOP_GAIN, 32'h0C06);
        check_register(IRQ_ENABLE, 32'h0);
        check_register(TAP_ADDR, 32'h0);
        check_register(CMD, 32'h0);
        wait_status(11, 1'b0);
        check_register(STATUS, 32'h0, 32'h0000_0C0F);

        // Test ERROR responses and that they change nothing
        $display("control_tb: ERROR responses");
        transfer(1'b0, MU, 32'd0, 3'd0, data, error, waits);
        expect_true(error, "byte read was not refused");
        transfer(1'b1, MU, 32'd9, 3'd1, data, error, waits);
        expect_true(error, "halfword write was not refused");
        transfer(1'b1, MU + 12'd1, 32'd9, 3'd2, data, error, waits);
        expect_true(error, "misaligned write was not refused");
        read_register(12'h030, data, 1'b1);
        read_register(12'h800, data, 1'b1);
        write_register(ID, 32'h1234, 1'b1);
        write_register(FIFO_OVERFLOWS, 32'h1, 1'b1);
        write_register(METRIC_DROPS, 32'h1, 1'b1);
        write_register(ERROR_POWER, 32'h1, 1'b1);
        check_register(MU, 32'h6);
        check_register(ID, 32'hDE0D_0000 | TAPS);

        // Test IDLE and BUSY transfers
        $display("control_tb: IDLE and BUSY");
        for (int kind = 0; kind < 2; kind++) begin
            hsel   = 1'b1;
            haddr  = MU;
            htrans = 2'(kind);
            hwrite = 1'b1;
            tick();
            hsel   = 1'b0;
            htrans = 2'b00;
            hwdata = 32'd3;
            repeat (2) begin
                @(posedge hclk);
                expect_true(hreadyout && !hresp, "IDLE or BUSY transfer got a wait or ERROR");
                #1;
            end
        end
        check_register(MU, 32'h6);

        // Test configuration transfer
        $display("control_tb: configuration");
        write_register(MU, 32'h3);
        write_register(LOOP_GAIN, 32'h0A05);
        check_register(STATUS, 32'h800, 32'h800);
        wait_status(11, 1'b0);
        expect_equal("core mu_shift", 32'(u_dut.u_core_control.mu_shift), 32'h3);
        expect_equal("core kp_shift", 32'(u_dut.u_core_control.kp_shift), 32'h5);
        expect_equal("core ki_shift", 32'(u_dut.u_core_control.ki_shift), 32'hA);

        // Test read after write in back-to-back transfers
        $display("control_tb: pipelined write then read");
        hsel   = 1'b1;
        haddr  = TAP_ADDR;
        htrans = 2'b10;
        hwrite = 1'b1;
        tick();
        hwrite = 1'b0;
        hwdata = 32'h5A;
        tick();
        hsel   = 1'b0;
        htrans = 2'b00;
        @(posedge hclk);
        expect_equal("TAP_ADDR read after write", hrdata, 32'h5A);
        expect_true(hreadyout && !hresp, "pipelined read was not OKAY without wait");
        #1;

        // Test indirect tap store access
        $display("control_tb: tap store window");
        write_profile(2, 100);
        check_profile(2, 100, "profile 2");
        write_register(TAP_ADDR, 32 * 2);
        transfer(1'b0, TAP_DATA, 32'd0, 3'd2, data, error, waits);
        $display("  TAP_DATA read took %0d wait states", waits);
        expect_true(waits >= 3, $sformatf("TAP_DATA read took only %0d wait states", waits));

        // Test LOAD then SAVE through the equalizer taps
        $display("control_tb: LOAD and SAVE");
        command(32'h0000_0022, 1'b0, "LOAD 2");
        command(32'h0000_0051, 1'b0, "SAVE 5");
        check_profile(5, 100, "profile 5 after LOAD 2 and SAVE 5");
        command(32'h0000_0000, 1'b1, "opcode 0");
        command(32'h0000_0007, 1'b1, "opcode 7");

        // Test SLIP and REPLAY refusals
        $display("control_tb: SLIP and REPLAY");
        wait_status(9, 1'b1);
        command(32'h0000_0004, 1'b0, "SLIP");
        check_register(STATUS, 32'h0, 32'h200);
        command(32'h0000_0103, 1'b1, "REPLAY before RECORD_FULL");
        wait_status(9, 1'b1);
        command(32'h0000_0203, 1'b0, "REPLAY 2");
        check_register(STATUS, 32'h100, 32'h100);
        command(32'h0000_0004, 1'b1, "SLIP during replay");
        command(32'h0000_0103, 1'b1, "REPLAY during replay");
        command(32'h0000_0022, 1'b0, "LOAD 2 during replay");
        wait_status(8, 1'b0);

        // Test FIFO overflow count and its interrupt
        $display("control_tb: FIFO overflow");
        write_register(IRQ_ENABLE, 32'hF);
        rx_half = 4.0;
        hclk_cycles(200);
        rx_half = 8.0;
        hclk_cycles(20);
        read_register(FIFO_OVERFLOWS, data);
        expect_true(data != 0, "FIFO_OVERFLOWS still 0 after overrunning the FIFO");
        check_register(STATUS, 32'h1, 32'h1);
        expect_true(irq, "irq low with FIFO_OVERFLOW set and enabled");
        write_register(STATUS, 32'h1);
        check_register(STATUS, 32'h0, 32'h1);
        hclk_cycles(2);
        expect_true(!irq, "irq still high after clearing FIFO_OVERFLOW");

        // Test TIMING_LOST on an rx_fclk reset alone
        $display("control_tb: rx_fclk reset alone");
        rx_rst_n = 1'b0;
        #150;
        rx_rst_n = 1'b1;
        hclk_cycles(30);
        check_register(STATUS, 32'h2, 32'h2);
        check_register(STATUS, 32'h0, 32'h200);
        write_register(STATUS, 32'h2);

        // Test a core reset alone with the bus idle
        $display("control_tb: core reset alone, bus idle");
        core_rst_n = 1'b0;
        hclk_cycles(3);
        wait_status(10, 1'b1);
        check_register(FIFO_OVERFLOWS, 32'h0);
        command(32'h0000_0004, 1'b1, "SLIP with the core in reset");
        write_register(TAP_ADDR, 32 * 2);
        read_register(TAP_DATA, data, 1'b1);
        check_register(STATUS, 32'hC00, 32'hC04);
        #200;
        core_rst_n = 1'b1;
        wait_status(10, 1'b0);
        wait_status(11, 1'b0);
        expect_equal("core mu_shift after core reset", 32'(u_dut.u_core_control.mu_shift), 32'h3);
        check_register(MU, 32'h3);
        check_profile(2, 100, "profile 2 after core reset");

        // Test a core reset at every point of a pending SAVE
        // The taps hold profile 2 before the reset and the centre spike after
        // it, so a SAVE that ran after the release would leave spike words in
        // profile 3. Words from before the reset may be partly saved.
        $display("control_tb: core reset during a command");
        dropped   = 0;
        completed = 0;
        for (int delay = 0; delay < 60; delay++) begin
            write_profile(3, 500);
            write_register(CMD, 32'h0000_0022);
            fork
                begin
                    transfer(1'b1, CMD, 32'h0000_0031, 3'd2, data, error, waits);
                end
                begin
                    #(delay * 7.0);
                    core_rst_n = 1'b0;
                    #180;
                    core_rst_n = 1'b1;
                end
            join
            read_register(STATUS, data);
            checks++;
            if (data[2] != error) begin
                fail($sformatf("SAVE ended with error %0b and CMD_DROPPED %0b", error, data[2]));
            end
            write_register(STATUS, 32'h4);
            if (error) begin
                dropped++;
            end else begin
                completed++;
            end
            wait_status(11, 1'b0);
            hclk_cycles(100);
            for (int k = 0; k < TAPS; k++) begin
                logic [31:0] profile_word;
                logic [31:0] tap_word;
                write_register(TAP_ADDR, 32 * 3 + k);
                read_register(TAP_DATA, data);
                profile_word = {16'(500 + 3 * k), 16'(500 - 7 * k)};
                tap_word     = {16'(100 + 3 * k), 16'(100 - 7 * k)};
                checks++;
                if (data !== profile_word && data !== tap_word) begin
                    fail($sformatf("reset %0d ns into SAVE left profile 3 word %0d at %h", delay * 7, k, data));
                end
                if (!error && data !== tap_word) begin
                    fail($sformatf("completed SAVE left profile 3 word %0d at %h", k, data));
                end
            end
        end
        $display("  %0d commands dropped with ERROR, %0d completed", dropped, completed);
        expect_true(dropped != 0 && completed != 0, "the reset sweep missed either outcome");

        // Test hresetn alone with a command pending
        // The tap store write completes in the core and its acknowledge is lost.
        $display("control_tb: hresetn during a command");
        write_register(CTRL, 32'h0);
        write_register(MU, 32'h2);
        wait_status(11, 1'b0);
        write_register(TAP_ADDR, 32 * 6);
        fork
            begin
                transfer(1'b1, TAP_DATA, 32'hCAFE_F00D, 3'd2, data, error, waits);
            end
            begin
                hclk_cycles(4);
                hresetn = 1'b0;
            end
        join
        hclk_cycles(10);
        expect_equal("core mu_shift during hresetn", 32'(u_dut.u_core_control.mu_shift), 32'h2);

        // Test the first transfer after the release
        tick();
        hresetn = 1'b1;
        hsel    = 1'b1;
        haddr   = TAP_ADDR;
        htrans  = 2'b10;
        hwrite  = 1'b1;
        hsize   = 3'd2;
        tick();
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = 32 * 6;
        waits  = 0;
        @(posedge hclk);
        while (!hreadyout) begin
            waits++;
            #1;
            @(posedge hclk);
        end
        expect_true(!hresp, "first transfer after hresetn got ERROR");
        #1;
        $display("  first transfer after hresetn held for %0d cycles", waits);
        expect_true(waits != 0, "first transfer after hresetn was not held");
        check_register(TAP_ADDR, 32 * 6);
        check_register(MU, 32'h6);
        wait_status(11, 1'b0);
        expect_equal("core mu_shift after hresetn", 32'(u_dut.u_core_control.mu_shift), 32'h6);
        read_register(TAP_DATA, data);
        expect_equal("tap store word written across hresetn", data, 32'hCAFE_F00D);

        // Test metric drops with a stalled decoder
        $display("control_tb: metric drops");
        write_register(IRQ_ENABLE, 32'h8);
        dec_ready = 1'b0;
        wait_status(3, 1'b1, 40000);
        read_register(METRIC_DROPS, data);
        expect_true(data != 0, "METRIC_DROPS still 0");
        expect_true(irq, "irq low with METRIC_DROP set and enabled");
        dec_ready = 1'b1;
        hclk_cycles(20);

        $display("control_tb: %0d checks", checks);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
