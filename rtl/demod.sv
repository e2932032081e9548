// Receive demodulator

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

    import demod_pkg::*;

    logic         rx_clock;
    logic         core_reset_n;
    logic         core_sync_reset_n;
    logic         rx_reset_n;
    logic         bus_reset_n;

    logic         pair_write;
    logic [39:0]  captured_pair;
    logic         fifo_pop;
    logic         fifo_empty;
    logic [39:0]  fifo_data;
    logic         fifo_overflow;
    logic         rx_running;

    logic         slot_last;
    logic         pair_valid;
    logic [39:0]  pair_data;
    logic [1:0]   pair_jump;
    logic         pair_replay;
    logic         live_discard;
    logic         config_load;
    logic         lms_enable;
    logic         rx_reset_seen;
    logic         loop_enable;
    logic [3:0]   mu_shift;
    logic [3:0]   kp_shift;
    logic [3:0]   ki_shift;
    logic         tap_load_we;
    logic [3:0]   tap_load_index;
    logic [31:0]  tap_load_data;
    logic         tap_save_active;
    logic [3:0]   tap_read_index;
    logic [31:0]  tap_read_data;
    logic         metric_valid;
    logic [31:0]  metric_data;
    logic [25:0]  error_power;

    logic         replay_request;
    logic [3:0]   replay_passes;
    logic         slip_request;
    logic         store_done;
    logic         store_refused;
    logic         replay_busy;
    logic         record_full;
    logic         metric_abandon;
    logic         tap_start;
    logic [2:0]   tap_operation;
    logic [2:0]   tap_profile;
    logic [7:0]   tap_address;
    logic [31:0]  tap_write_data;
    logic         tap_done;
    logic [31:0]  tap_store_data;

    logic         metric_drop;
    logic [1:0]   bank_full;
    logic         read_enable;
    logic         read_bank;
    logic [9:0]   read_word;
    logic [1:0]   bank_release;
    logic [127:0] metric_read_data;

    logic         config_request;
    config_t      config_data;
    logic         config_acknowledge;
    logic         command_request;
    command_t     command_data;
    logic         command_acknowledge;
    logic         command_refused;
    logic [31:0]  command_read_data;
    logic [2:0]   command_levels;
    logic         status_request;
    logic         status_acknowledge;
    status_t      status_data;

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Clocks and resets
    clock_mux u_rx_clock_mux (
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

    // Derive the synchronous core reset
    // It asserts on a clock edge as well, so that no macro pin flop is cleared
    // in the middle of a cycle with a write under way. The equalizer takes it
    // too: its taps then clear on the same edge as the tap store, and a save
    // cut short by a reset never stores the reset taps.
    reset_sync #(.SYNC_ASSERT(1'b1)) u_core_sync_reset (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_sync_reset_n)
    );

    reset_sync u_rx_reset (
        .clk        (rx_clock),
        .rst_n      (rx_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rx_reset_n)
    );

    reset_sync u_bus_reset (
        .clk        (hclk),
        .rst_n      (hresetn),
        .test_mode  (test_mode),
        .rst_sync_n (bus_reset_n)
    );

    // Capture and FIFO
    rx_capture u_rx_capture (
        .clk        (rx_clock),
        .rst_n      (rx_reset_n),
        .rx_data    (rx_data),
        .pair_write (pair_write),
        .pair_data  (captured_pair)
    );

    sample_fifo u_sample_fifo (
        .test_mode     (test_mode),
        .write_clk     (rx_clock),
        .write_rst_n   (rx_reset_n),
        .pair_write    (pair_write),
        .pair_data     (captured_pair),
        .read_clk      (core_clk),
        .read_rst_n    (core_reset_n),
        .pop           (fifo_pop),
        .empty         (fifo_empty),
        .read_data     (fifo_data),
        .overflow      (fifo_overflow),
        .write_running (rx_running)
    );

    // Record and replay
    sample_store u_sample_store (
        .clk             (core_clk),
        .rst_n           (core_sync_reset_n),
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
        .command_done    (store_done),
        .command_refused (store_refused),
        .replay_busy     (replay_busy),
        .record_full     (record_full),
        .metric_abandon  (metric_abandon)
    );

    // Equalizer path
    equalizer #(.TAPS(TAPS)) u_equalizer (
        .clk             (core_clk),
        .rst_n           (core_sync_reset_n),
        .test_mode       (test_mode),
        .slot_last       (slot_last),
        .pair_valid      (pair_valid),
        .pair_data       (pair_data),
        .pair_jump       (pair_jump),
        .pair_replay     (pair_replay),
        .live_discard    (live_discard),
        .config_load     (config_load),
        .lms_enable      (lms_enable),
        .rx_reset_seen   (rx_reset_seen),
        .loop_enable     (loop_enable),
        .mu_shift        (mu_shift),
        .kp_shift        (kp_shift),
        .ki_shift        (ki_shift),
        .tap_load_we     (tap_load_we),
        .tap_load_index  (tap_load_index),
        .tap_load_data   (tap_load_data),
        .tap_save_active (tap_save_active),
        .tap_read_index  (tap_read_index),
        .tap_read_data   (tap_read_data),
        .metric_valid    (metric_valid),
        .metric_data     (metric_data),
        .error_power     (error_power)
    );

    // Profiles
    tap_store #(.TAPS(TAPS)) u_tap_store (
        .clk             (core_clk),
        .rst_n           (core_sync_reset_n),
        .test_mode       (test_mode),
        .start           (tap_start),
        .operation       (tap_operation),
        .profile         (tap_profile),
        .address         (tap_address),
        .write_data      (tap_write_data),
        .done            (tap_done),
        .read_data       (tap_store_data),
        .tap_load_we     (tap_load_we),
        .tap_load_index  (tap_load_index),
        .tap_load_data   (tap_load_data),
        .tap_save_active (tap_save_active),
        .tap_read_index  (tap_read_index),
        .tap_read_data   (tap_read_data)
    );

    // Metric banks and decoder port
    metric_buffer u_metric_buffer (
        .clk          (core_clk),
        .rst_n        (core_sync_reset_n),
        .test_mode    (test_mode),
        .metric_valid (metric_valid),
        .metric_data  (metric_data),
        .abandon      (metric_abandon),
        .metric_drop  (metric_drop),
        .bank_full    (bank_full),
        .read_enable  (read_enable),
        .read_bank    (read_bank),
        .read_word    (read_word),
        .bank_release (bank_release),
        .read_data    (metric_read_data)
    );

    decoder_port u_decoder_port (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .sync_rst_n      (core_sync_reset_n),
        .test_mode       (test_mode),
        .bank_full       (bank_full),
        .read_enable     (read_enable),
        .read_bank       (read_bank),
        .read_word       (read_word),
        .bank_release    (bank_release),
        .read_data       (metric_read_data),
        .dec_ready       (dec_ready),
        .dec_valid       (dec_valid),
        .dec_data        (dec_data),
        .dec_block_start (dec_block_start)
    );

    // Core side of the bus handshakes
    core_control u_core_control (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .sync_rst_n          (core_sync_reset_n),
        .bus_rst_n           (bus_reset_n),
        .test_mode           (test_mode),
        .config_request      (config_request),
        .config_data         (config_data),
        .config_acknowledge  (config_acknowledge),
        .command_request     (command_request),
        .command_data        (command_data),
        .command_acknowledge (command_acknowledge),
        .command_refused     (command_refused),
        .command_read_data   (command_read_data),
        .command_levels      (command_levels),
        .status_request      (status_request),
        .status_acknowledge  (status_acknowledge),
        .status_data         (status_data),
        .config_load         (config_load),
        .lms_enable          (lms_enable),
        .loop_enable         (loop_enable),
        .mu_shift            (mu_shift),
        .kp_shift            (kp_shift),
        .ki_shift            (ki_shift),
        .rx_reset_seen       (rx_reset_seen),
        .replay_request      (replay_request),
        .replay_passes       (replay_passes),
        .slip_request        (slip_request),
        .store_done          (store_done),
        .store_refused       (store_refused),
        .tap_start           (tap_start),
        .tap_operation       (tap_operation),
        .tap_profile         (tap_profile),
        .tap_address         (tap_address),
        .tap_write_data      (tap_write_data),
        .tap_done            (tap_done),
        .tap_read_data       (tap_store_data),
        .fifo_overflow       (fifo_overflow),
        .metric_drop         (metric_drop),
        .rx_running          (rx_running),
        .replay_busy         (replay_busy),
        .record_full         (record_full),
        .error_power         (error_power)
    );

    // Bus slave
    ahb_regs #(.TAPS(TAPS)) u_ahb_regs (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .bus_rst_n           (bus_reset_n),
        .test_mode           (test_mode),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hready              (hready),
        .hwdata              (hwdata),
        .hrdata              (hrdata),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .irq                 (irq),
        .core_rst_n          (core_reset_n),
        .config_request      (config_request),
        .config_data         (config_data),
        .config_acknowledge  (config_acknowledge),
        .command_request     (command_request),
        .command_data        (command_data),
        .command_acknowledge (command_acknowledge),
        .command_refused     (command_refused),
        .command_read_data   (command_read_data),
        .command_levels      (command_levels),
        .status_request      (status_request),
        .status_acknowledge  (status_acknowledge),
        .status_data         (status_data)
    );

endmodule
