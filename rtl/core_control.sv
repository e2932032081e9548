// Core control and status

module core_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,
    input  logic        bus_rst_n,

    input  logic        config_request,
    input  demod_pkg::config_t  config_data,
    output logic        config_acknowledge,
    input  logic        command_request,
    input  demod_pkg::command_t command_data,
    output logic        command_acknowledge,
    output logic        command_refused,
    output logic [31:0] command_read_data,
    output logic [1:0]  command_levels,
    input  logic        status_request,
    output logic        status_acknowledge,
    output demod_pkg::status_t  status_data,

    output logic        lms_enable,
    output logic        loop_enable,
    output logic [3:0]  mu_shift,
    output logic [3:0]  kp_shift,
    output logic [3:0]  ki_shift,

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

    // Clear the core side of each handshake while either domain is in reset
    sync_2ff #(.WIDTH(1)) u_bus_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_rst_n),
        .q     (bus_running)
    );

    assign handshake_rst_n = rst_n & bus_running;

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
        end else if (config_seen && !config_acknowledge) begin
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
            if (rx_was_running && !rx_running) begin
                timing_lost <= timing_lost + 4'd1;
            end
        end
    end

    // Answer status snapshots
    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            status_acknowledge <= 1'b0;
        end else begin
            status_acknowledge <= status_seen;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_data <= '0;
        end else if (status_seen && !status_acknowledge) begin
            status_data.fifo_overflows <= fifo_overflows;
            status_data.metric_drops   <= metric_drops;
            status_data.error_power    <= error_power;
            status_data.timing_lost    <= timing_lost;
            status_data.replay_busy    <= replay_busy;
            status_data.record_full    <= record_full;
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

    // Return the levels the command leaves behind
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_levels <= 2'b00;
        end else if (run_state == RUN_RESPOND) begin
            command_levels <= {replay_busy, record_full};
        end
    end

    assign command_refused = refused;

    always_ff @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            command_acknowledge <= 1'b0;
        end else begin
            command_acknowledge <= (run_state == RUN_ACKNOWLEDGE) & command_seen;
        end
    end

endmodule
