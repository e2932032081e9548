// Core control and status

module core_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,
    input  logic        bus_rst_n,
    input  logic        test_mode,

    input  logic        config_request,
    input  demod_pkg::config_t  config_data,
    output logic        config_acknowledge,
    input  logic        command_request,
    input  demod_pkg::command_t command_data,
    output logic        command_acknowledge,
    output logic        command_refused,
    output logic [31:0] command_read_data,
    output logic [2:0]  command_levels,
    input  logic        status_request,
    output logic        status_acknowledge,
    output demod_pkg::status_t  status_data,

    output logic        config_load,
    output logic        lms_enable,
    output logic        loop_enable,
    output logic [3:0]  mu_shift,
    output logic [3:0]  kp_shift,
    output logic [3:0]  ki_shift,
    output logic        rx_reset_seen,

    output logic        replay_request,
    output logic [3:0]  replay_passes,
    output logic        slip_request,
    input  logic        store_done,
    input  logic        store_refused,
    output logic        tap_start,
    output logic [2:0]  tap_operation,
    output logic [2:0]  tap_profile,
    output logic [7:0]  tap_address,
    output logic [31:0] tap_write_data,
    input  logic        tap_done,
    input  logic [31:0] tap_read_data,

    input  logic        fifo_overflow,
    input  logic        metric_drop,
    input  logic        rx_running,
    input  logic        replay_busy,
    input  logic        record_full,
    input  logic [25:0] error_power
);

    import demod_pkg::*;

    typedef enum logic [2:0] {
        RUN_IDLE,
        RUN_TAP,
        RUN_STORE,
        RUN_RESPOND,
        RUN_ACKNOWLEDGE
    } run_state_t;

    logic       bus_running;
    logic       handshake_rst_n;
    logic       config_seen;
    logic       command_seen;
    logic       status_seen;
    logic       config_arrived;

    run_state_t run_state;
    command_t   current;
    logic       abandoned;
    logic       refused;

    logic [7:0]  fifo_overflows;
    logic [15:0] metric_drops;
    logic [3:0]  timing_lost;
    logic        rx_was_running;
    logic        replay_loss;
    logic        replay_lost;
    logic        replay_active;

    // Clear the core side of each handshake while either domain is in reset
    sync_2ff #(.WIDTH(1)) u_bus_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_rst_n),
        .q     (bus_running)
    );

    // Bypass the bus reset copy in test mode, since its synchronizer is in a scan chain
    assign handshake_rst_n = rst_n & (bus_running | test_mode);

    // Bring the requests across
    sync_2ff #(.WIDTH(3)) u_request_sync (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     ({config_request, command_request, status_request}),
        .q     ({config_seen, command_seen, status_seen})
    );

    // Take the configuration
    // The registers keep their values through a bus reset, and the enables
    // stay low after a core reset until the first configuration arrives.
    assign config_load = config_seen & !config_acknowledge;

    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            config_acknowledge <= 1'b0;
        end else begin
            config_acknowledge <= config_seen;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_arrived <= 1'b0;
            lms_enable     <= 1'b0;
            loop_enable    <= 1'b0;
            mu_shift       <= 4'd6;
            kp_shift       <= 4'd6;
            ki_shift       <= 4'd12;
        end else if (config_load) begin
            config_arrived <= 1'b1;
            lms_enable     <= config_data.lms_enable;
            loop_enable    <= config_data.loop_enable;
            mu_shift       <= config_data.mu_shift;
            kp_shift       <= config_data.kp_shift;
            ki_shift       <= config_data.ki_shift;
        end
    end

    // Count status events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_overflows <= 8'd0;
            metric_drops   <= 16'd0;
            timing_lost    <= 4'd0;
            rx_was_running <= 1'b0;
        end else begin
            rx_was_running <= rx_running;
            if (fifo_overflow) begin
                fifo_overflows <= fifo_overflows + 8'd1;
            end
            if (metric_drop) begin
                metric_drops <= metric_drops + 16'd1;
            end
            if (rx_reset_seen) begin
                timing_lost <= timing_lost + 4'd1;
            end
        end
    end

    // Tell the equalizer of each rx_fclk reset that the core sees while it runs
    assign rx_reset_seen = rx_was_running & !rx_running;

    // Flag replays that lost pairs
    // A FIFO drop or an rx_fclk reset in any cycle of a replay marks it, and
    // a marked replay flips replay_lost in the cycle after it ends. The
    // replay is reported as running until then, so that no snapshot shows
    // its end without its loss.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_loss <= 1'b0;
            replay_lost <= 1'b0;
        end else begin
            replay_loss <= replay_busy & (replay_loss | fifo_overflow | !rx_running);
            if (replay_loss && !replay_busy) begin
                replay_lost <= !replay_lost;
            end
        end
    end

    assign replay_active = replay_busy | replay_loss;

    // Answer status snapshots
    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            status_acknowledge <= 1'b0;
        end else begin
            status_acknowledge <= status_seen;
        end
    end

    // Hold the answer through a core reset
    // core_rst_n is asynchronous to hclk, and a clear inside the bus side's
    // capture window would resolve bit by bit. Only the mark clears, from the
    // synchronous copy of the reset, and the bus side discards an answer
    // without it.
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            status_data.answered <= 1'b0;
        end else if (status_seen && !status_acknowledge) begin
            status_data.fifo_overflows <= fifo_overflows;
            status_data.metric_drops   <= metric_drops;
            status_data.error_power    <= error_power;
            status_data.timing_lost    <= timing_lost;
            status_data.replay_busy    <= replay_active;
            status_data.record_full    <= record_full;
            status_data.replay_lost    <= replay_lost;
            status_data.answered       <= 1'b1;
        end
    end

    // Run one command at a time
    // A request that falls before the command finishes was cleared by a bus
    // reset: the command still completes, and no acknowledge is raised.
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            run_state <= RUN_IDLE;
            current   <= '0;
            abandoned <= 1'b0;
            refused   <= 1'b0;
            tap_start <= 1'b0;
        end else begin
            tap_start <= 1'b0;
            if (run_state != RUN_IDLE && !command_seen) begin
                abandoned <= 1'b1;
            end
            case (run_state)
                RUN_IDLE: begin
                    abandoned <= 1'b0;
                    refused   <= 1'b0;
                    if (command_seen && !command_acknowledge && config_arrived) begin
                        current <= command_data;
                        case (command_data.operation)
                            OP_SAVE, OP_LOAD, OP_TAP_WRITE, OP_TAP_READ: begin
                                run_state <= RUN_TAP;
                                tap_start <= 1'b1;
                            end
                            OP_REPLAY, OP_SLIP: begin
                                run_state <= RUN_STORE;
                            end
                            default: begin
                                run_state <= RUN_RESPOND;
                                refused   <= 1'b1;
                            end
                        endcase
                    end
                end
                RUN_TAP: begin
                    if (tap_done) begin
                        run_state <= RUN_RESPOND;
                    end
                end
                RUN_STORE: begin
                    if (store_done) begin
                        run_state <= RUN_RESPOND;
                        refused   <= store_refused;
                    end
                end
                RUN_RESPOND: begin
                    run_state <= (abandoned || !command_seen) ? RUN_IDLE : RUN_ACKNOWLEDGE;
                end
                default: begin
                    if (!command_seen) begin
                        run_state <= RUN_IDLE;
                    end
                end
            endcase
        end
    end

    assign replay_request = (run_state == RUN_STORE) & (current.operation == OP_REPLAY);
    assign slip_request   = (run_state == RUN_STORE) & (current.operation == OP_SLIP);
    assign replay_passes  = current.passes;
    assign tap_operation  = current.operation;
    assign tap_profile    = current.profile;
    assign tap_address    = current.address;
    assign tap_write_data = current.data;

    // Hold the answer while acknowledged
    // The answer register has no reset. An acknowledge already on its way to
    // hclk when a core reset starts still completes the read, and it must
    // carry the word that was read rather than a cleared one.
    always_ff @(posedge clk) begin
        if (run_state == RUN_TAP && tap_done) begin
            command_read_data <= tap_read_data;
        end
    end

    // Return the levels and the refusal the command leaves behind
    // Like the status answer, these hold through a core reset. The replay
    // loss toggle goes with the levels, so that an answer that shows a
    // replay's end also shows its loss.
    always_ff @(posedge clk) begin
        if (run_state == RUN_RESPOND) begin
            command_levels  <= {replay_lost, replay_active, record_full};
            command_refused <= refused;
        end
    end

    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            command_acknowledge <= 1'b0;
        end else begin
            command_acknowledge <= (run_state == RUN_ACKNOWLEDGE) & command_seen;
        end
    end

endmodule
