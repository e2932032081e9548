// Demodulator control types

package demod_pkg;

    // Command operations
    localparam logic [2:0] OP_SAVE      = 3'd1;
    localparam logic [2:0] OP_LOAD      = 3'd2;
    localparam logic [2:0] OP_REPLAY    = 3'd3;
    localparam logic [2:0] OP_SLIP      = 3'd4;
    localparam logic [2:0] OP_TAP_WRITE = 3'd5;
    localparam logic [2:0] OP_TAP_READ  = 3'd6;

    // Jump marks
    localparam logic [1:0] JUMP_NONE    = 2'd0;
    localparam logic [1:0] JUMP_RESTART = 2'd1;
    localparam logic [1:0] JUMP_PASS    = 2'd2;
    localparam logic [1:0] JUMP_LIVE    = 2'd3;

    // Command from the bus
    typedef struct packed {
        logic [2:0]  operation;
        logic [2:0]  profile;
        logic [3:0]  passes;
        logic [7:0]  address;
        logic [31:0] data;
    } command_t;

    // Configuration registers
    typedef struct packed {
        logic       lms_enable;
        logic       loop_enable;
        logic [3:0] mu_shift;
        logic [3:0] kp_shift;
        logic [3:0] ki_shift;
    } config_t;

    // Status snapshot
    typedef struct packed {
        logic        answered;
        logic        replay_lost;
        logic [7:0]  fifo_overflows;
        logic [15:0] metric_drops;
        logic [25:0] error_power;
        logic [3:0]  timing_lost;
        logic        replay_busy;
        logic        record_full;
    } status_t;

endpackage
