// AHB-Lite registers

module ahb_regs #(
    parameter int TAPS = 12
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        bus_rst_n,
    input  logic        test_mode,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,

    input  logic        core_rst_n,
    output logic        config_request,
    output demod_pkg::config_t  config_data,
    input  logic        config_acknowledge,
    output logic        command_request,
    output demod_pkg::command_t command_data,
    input  logic        command_acknowledge,
    input  logic        command_refused,
    input  logic [31:0] command_read_data,
    input  logic [2:0]  command_levels,
    output logic        status_request,
    input  logic        status_acknowledge,
    input  demod_pkg::status_t  status_data
);

    import demod_pkg::*;

    // Register offsets, in words
    localparam logic [3:0] REG_ID             = 4'd0;
    localparam logic [3:0] REG_CTRL           = 4'd1;
    localparam logic [3:0] REG_MU             = 4'd2;
    localparam logic [3:0] REG_LOOP_GAIN      = 4'd3;
    localparam logic [3:0] REG_STATUS         = 4'd4;
    localparam logic [3:0] REG_IRQ_ENABLE     = 4'd5;
    localparam logic [3:0] REG_CMD            = 4'd6;
    localparam logic [3:0] REG_TAP_ADDR       = 4'd7;
    localparam logic [3:0] REG_TAP_DATA       = 4'd8;
    localparam logic [3:0] REG_FIFO_OVERFLOWS = 4'd9;
    localparam logic [3:0] REG_METRIC_DROPS   = 4'd10;
    localparam logic [3:0] REG_ERROR_POWER    = 4'd11;

    // Sticky status bits
    localparam int STICKY_FIFO_OVERFLOW = 0;
    localparam int STICKY_TIMING_LOST   = 1;
    localparam int STICKY_CMD_DROPPED   = 2;
    localparam int STICKY_METRIC_DROP   = 3;
    localparam int STICKY_REPLAY_LOST   = 4;

    typedef enum logic [2:0] {
        DATA_IDLE,
        DATA_HOLD,
        DATA_ERROR,
        DATA_ERROR_END,
        DATA_CORE
    } data_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_REQUEST,
        CORE_RELEASE
    } core_state_t;

    logic        transfer;
    logic [3:0]  address_index;
    logic        address_known;
    logic        address_read_only;
    logic        address_bad;
    logic        address_core;

    logic        phase_valid;
    logic        phase_write;
    logic [3:0]  phase_index;
    logic        phase_bad;
    logic        phase_core;
    logic        phase_running;
    data_state_t data_state;
    logic        slave_ready;

    logic        register_write;
    logic        core_running;
    logic        handshake_rst_n;
    logic        config_seen;
    logic        command_seen;
    logic        status_seen;

    logic [1:0]  control;
    logic [3:0]  mu;
    logic [3:0]  kp;
    logic [3:0]  ki;
    logic [4:0]  irq_enable;
    logic [7:0]  tap_address;
    logic [31:0] tap_data;
    logic [4:0]  sticky;
    logic [4:0]  sticky_set;
    logic [4:0]  sticky_shown;
    logic        config_dirty;
    logic        config_pending;
    logic        config_send;

    core_state_t core_state;
    logic        command_valid;
    logic        command_issue;
    logic        command_finish;
    logic        command_fail;
    logic        command_dropped;
    logic        command_complete;
    command_t    command_next;

    status_t     snapshot;
    logic        snapshot_valid;
    logic        snapshot_take;
    logic        snapshot_load;
    logic        request_fresh;
    logic [1:0]  level_next;
    logic        replay_seen;
    logic        replay_ended;

    // Decode the address phase
    assign transfer          = hsel & hready & htrans[1];
    assign address_index     = haddr[5:2];
    assign address_known     = (haddr[11:6] == 6'd0) & (address_index <= REG_ERROR_POWER);
    assign address_read_only = (address_index == REG_ID)
                             | (address_index == REG_FIFO_OVERFLOWS)
                             | (address_index == REG_METRIC_DROPS)
                             | (address_index == REG_ERROR_POWER);
    assign address_bad       = (hsize != 3'd2) | (haddr[1:0] != 2'd0) | !address_known | (hwrite & address_read_only);
    assign address_core      = (address_index == REG_TAP_DATA) | ((address_index == REG_CMD) & hwrite);

    // Mark the rest of the slave out of reset
    always_ff @(posedge hclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            slave_ready <= 1'b0;
        end else begin
            slave_ready <= 1'b1;
        end
    end

    // Address phase and response
    // These flops reset from hresetn itself, so a transfer in the first cycle
    // after the release is held with hreadyout low until the slave is ready.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase_valid   <= 1'b0;
            phase_write   <= 1'b0;
            phase_index   <= 4'd0;
            phase_bad     <= 1'b0;
            phase_core    <= 1'b0;
            phase_running <= 1'b0;
            data_state    <= DATA_IDLE;
            hreadyout     <= 1'b1;
            hresp         <= 1'b0;
        end else if (hreadyout) begin
            phase_valid <= transfer;
            if (transfer) begin
                phase_write   <= hwrite;
                phase_index   <= address_index;
                phase_bad     <= address_bad;
                phase_core    <= address_core;
                phase_running <= core_running;
                if (!slave_ready) begin
                    data_state <= DATA_HOLD;
                    hreadyout  <= 1'b0;
                    hresp      <= 1'b0;
                end else if (address_bad) begin
                    data_state <= DATA_ERROR;
                    hreadyout  <= 1'b0;
                    hresp      <= 1'b1;
                end else if (address_core) begin
                    data_state <= DATA_CORE;
                    hreadyout  <= 1'b0;
                    hresp      <= 1'b0;
                end else begin
                    data_state <= DATA_IDLE;
                    hreadyout  <= 1'b1;
                    hresp      <= 1'b0;
                end
            end else begin
                data_state <= DATA_IDLE;
                hreadyout  <= 1'b1;
                hresp      <= 1'b0;
            end
        end else begin
            case (data_state)
                DATA_HOLD: begin
                    if (slave_ready) begin
                        if (phase_bad) begin
                            data_state <= DATA_ERROR;
                            hresp      <= 1'b1;
                        end else if (phase_core) begin
                            data_state <= DATA_CORE;
                        end else begin
                            data_state <= DATA_IDLE;
                            hreadyout  <= 1'b1;
                        end
                    end
                end
                DATA_ERROR: begin
                    data_state <= DATA_ERROR_END;
                    hreadyout  <= 1'b1;
                end
                default: begin
                    if (command_finish) begin
                        if (command_fail) begin
                            data_state <= DATA_ERROR;
                            hresp      <= 1'b1;
                        end else begin
                            data_state <= DATA_IDLE;
                            hreadyout  <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    // Write registers as an OKAY data phase ends
    assign register_write = hreadyout & !hresp & phase_valid & phase_write & !phase_core;

    always_ff @(posedge hclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            control     <= 2'd0;
            mu          <= 4'd6;
            kp          <= 4'd6;
            ki          <= 4'd12;
            irq_enable  <= 5'd0;
            tap_address <= 8'd0;
        end else if (register_write) begin
            case (phase_index)
                REG_CTRL: begin
                    control <= hwdata[1:0];
                end
                REG_MU: begin
                    mu <= hwdata[3:0];
                end
                REG_LOOP_GAIN: begin
                    kp <= hwdata[3:0];
                    ki <= hwdata[11:8];
                end
                REG_IRQ_ENABLE: begin
                    irq_enable <= hwdata[4:0];
                end
                REG_TAP_ADDR: begin
                    tap_address <= hwdata[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Read registers
    always_comb begin
        case (phase_index)
            REG_ID:             hrdata = {16'hDE0D, 8'h00, 8'(TAPS)};
            REG_CTRL:           hrdata = {30'd0, control};
            REG_MU:             hrdata = {28'd0, mu};
            REG_LOOP_GAIN:      hrdata = {20'd0, ki, 4'd0, kp};
            REG_STATUS:         hrdata = {20'd0, config_pending, !core_running, snapshot.record_full, snapshot.replay_busy, 3'd0, sticky_shown};
            REG_IRQ_ENABLE:     hrdata = {27'd0, irq_enable};
            REG_TAP_ADDR:       hrdata = {24'd0, tap_address};
            REG_TAP_DATA:       hrdata = tap_data;
            REG_FIFO_OVERFLOWS: hrdata = {24'd0, snapshot.fifo_overflows};
            REG_METRIC_DROPS:   hrdata = {16'd0, snapshot.metric_drops};
            REG_ERROR_POWER:    hrdata = {6'd0, snapshot.error_power};
            default:            hrdata = 32'd0;
        endcase
    end

    // Clear the bus side of each handshake while either domain is in reset
    sync_2ff #(.WIDTH(1)) u_core_reset_sync (
        .clk   (hclk),
        .rst_n (bus_rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    // Bypass the core reset copy in test mode, since its synchronizer is in a scan chain
    assign handshake_rst_n = bus_rst_n & (core_running | test_mode);

    // Bring the acknowledges across
    sync_2ff #(.WIDTH(3)) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (handshake_rst_n),
        .d     ({config_acknowledge, command_acknowledge, status_acknowledge}),
        .q     ({config_seen, command_seen, status_seen})
    );

    // Send the configuration
    // Every reset of either domain leaves it dirty, so the core receives the
    // complete configuration again before it adapts or runs a command.
    always_ff @(posedge hclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            config_dirty <= 1'b1;
        end else if (!core_running || (register_write && (phase_index == REG_CTRL || phase_index == REG_MU || phase_index == REG_LOOP_GAIN))) begin
            config_dirty <= 1'b1;
        end else if (!config_request && !config_seen) begin
            config_dirty <= 1'b0;
        end
    end

    assign config_send = handshake_rst_n & !config_request & !config_seen & config_dirty;

    always_ff @(posedge hclk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            config_request <= 1'b0;
        end else if (config_send) begin
            config_request <= 1'b1;
        end else if (config_request && config_seen) begin
            config_request <= 1'b0;
        end
    end

    // Hold the word from request to acknowledge, through a bus reset as well
    // The core may take a request that it saw before its copy of the bus
    // reset clears its synchronizer, so the word has no reset and loads only
    // while the handshake is out of reset and idle.
    always_ff @(posedge hclk) begin
        if (config_send) begin
            config_data.lms_enable  <= control[0];
            config_data.loop_enable <= control[1];
            config_data.mu_shift    <= mu;
            config_data.kp_shift    <= kp;
            config_data.ki_shift    <= ki;
        end
    end

    assign config_pending = config_dirty | config_request;

    // Check the command word
    always_comb begin
        command_next           = '0;
        command_next.profile   = hwdata[6:4];
        command_next.passes    = hwdata[11:8];
        command_next.address   = tap_address;
        command_next.data      = hwdata;
        if (phase_index == REG_TAP_DATA) begin
            command_next.operation = phase_write ? OP_TAP_WRITE : OP_TAP_READ;
        end else begin
            command_next.operation = hwdata[2:0];
        end
    end

    assign command_valid = (phase_index == REG_TAP_DATA) | ((hwdata[3:0] >= 4'd1) & (hwdata[3:0] <= 4'd4));

    // Pass commands and tap store accesses to the core
    // A command waits for a pending configuration, so that it runs with the
    // values written before it. One that was written while the core ran and
    // is cut off by a core reset counts as dropped, whether or not its
    // request had been raised yet.
    always_comb begin
        command_finish  = 1'b0;
        command_fail    = 1'b0;
        command_dropped = 1'b0;
        if (data_state == DATA_CORE) begin
            case (core_state)
                CORE_IDLE: begin
                    if (!core_running || !command_valid) begin
                        command_finish  = 1'b1;
                        command_fail    = 1'b1;
                        command_dropped = !core_running & phase_running;
                    end
                end
                CORE_REQUEST: begin
                    if (!core_running) begin
                        command_finish  = 1'b1;
                        command_fail    = 1'b1;
                        command_dropped = 1'b1;
                    end else if (command_seen) begin
                        command_finish = 1'b1;
                        command_fail   = command_refused;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    assign command_issue = (core_state == CORE_IDLE) & (data_state == DATA_CORE) & !command_finish & !config_pending & !command_seen;

    always_ff @(posedge hclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            core_state <= CORE_IDLE;
            tap_data   <= 32'd0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (command_issue) begin
                        core_state <= CORE_REQUEST;
                    end
                end
                CORE_REQUEST: begin
                    if (!core_running) begin
                        core_state <= CORE_IDLE;
                    end else if (command_seen) begin
                        core_state <= CORE_RELEASE;
                        if (phase_index == REG_TAP_DATA && !phase_write) begin
                            tap_data <= command_read_data;
                        end
                    end
                end
                default: begin
                    if (!command_seen) begin
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge hclk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            command_request <= 1'b0;
        end else if (command_issue) begin
            command_request <= 1'b1;
        end else if (command_seen) begin
            command_request <= 1'b0;
        end
    end

    // Hold the command word from request to acknowledge, through a bus reset
    // as well, like the configuration word
    always_ff @(posedge hclk) begin
        if (handshake_rst_n && command_issue) begin
            command_data <= command_next;
        end
    end

    // Take status snapshots back to back
    // A command answer carries the level bits it leaves behind. A snapshot
    // whose request overlaps a command in flight may show the core before or
    // after the command, so its level bits are not taken. An answer without
    // the core's mark comes from a core that a reset has cleared, and nothing
    // of it is taken.
    assign snapshot_take    = status_request & status_seen;
    assign snapshot_load    = snapshot_take & status_data.answered;
    assign command_complete = (core_state == CORE_REQUEST) & core_running & command_seen;

    // Pick the level bits that this edge loads
    always_comb begin
        level_next = {snapshot.replay_busy, snapshot.record_full};
        if (command_complete) begin
            level_next = command_levels[1:0];
        end else if (snapshot_load && request_fresh) begin
            level_next = {status_data.replay_busy, status_data.record_full};
        end
    end

    always_ff @(posedge hclk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            status_request <= 1'b0;
            snapshot       <= '0;
            snapshot_valid <= 1'b0;
            request_fresh  <= 1'b0;
        end else begin
            snapshot.replay_busy <= level_next[1];
            snapshot.record_full <= level_next[0];
            if (command_issue) begin
                request_fresh <= 1'b0;
            end
            if (snapshot_take) begin
                status_request <= 1'b0;
            end else if (!status_request && !status_seen) begin
                status_request <= 1'b1;
                request_fresh  <= (core_state != CORE_REQUEST) & !command_issue;
            end
            if (snapshot_load) begin
                snapshot.fifo_overflows <= status_data.fifo_overflows;
                snapshot.metric_drops   <= status_data.metric_drops;
                snapshot.error_power    <= status_data.error_power;
                snapshot.timing_lost    <= status_data.timing_lost;
                snapshot.replay_lost    <= status_data.replay_lost;
                snapshot_valid          <= 1'b1;
            end
            // A command answer carries the loss toggle with the levels
            if (command_complete) begin
                snapshot.replay_lost <= command_levels[2];
            end
        end
    end

    // Keep the replay level through a core reset
    // The snapshot clears on the edge at which the slave sees a core reset.
    // This copy clears a cycle later, so that a replay ended by the reset,
    // even one whose acknowledge arrived on that edge, shows as lost from
    // the same edge.
    always_ff @(posedge hclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            replay_seen <= 1'b0;
        end else begin
            replay_seen <= core_running & level_next[1];
        end
    end

    assign replay_ended = replay_seen & !core_running;

    // Set sticky bits on changed counts
    // The first snapshot after either reset only sets the reference.
    always_comb begin
        sticky_set                       = 5'd0;
        sticky_set[STICKY_FIFO_OVERFLOW] = snapshot_load & snapshot_valid & (status_data.fifo_overflows != snapshot.fifo_overflows);
        sticky_set[STICKY_TIMING_LOST]   = snapshot_load & snapshot_valid & (status_data.timing_lost != snapshot.timing_lost);
        sticky_set[STICKY_CMD_DROPPED]   = command_dropped;
        sticky_set[STICKY_METRIC_DROP]   = snapshot_load & snapshot_valid & (status_data.metric_drops != snapshot.metric_drops);
        sticky_set[STICKY_REPLAY_LOST]   = snapshot_valid & ((snapshot_load & (status_data.replay_lost != snapshot.replay_lost))
                                                           | (command_complete & (command_levels[2] != snapshot.replay_lost)));
    end

    // Show a replay ended by the core reset from the edge that clears its level
    // The register takes the bit one cycle later, and a write of 1 in that
    // cycle clears it, as for a bit that was set on the edge before.
    assign sticky_shown = sticky | {replay_ended, 4'd0};

    always_ff @(posedge hclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            sticky <= 5'd0;
            irq    <= 1'b0;
        end else begin
            if (register_write && phase_index == REG_STATUS) begin
                sticky <= (sticky_shown & ~hwdata[4:0]) | sticky_set;
            end else begin
                sticky <= sticky_shown | sticky_set;
            end
            irq <= |(sticky_shown & irq_enable);
        end
    end

endmodule
