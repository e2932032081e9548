// Tap profile store

module tap_store #(
    parameter int TAPS = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        start,
    input  logic [2:0]  operation,
    input  logic [2:0]  profile,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic        done,
    output logic [31:0] read_data,

    output logic        tap_load_we,
    output logic [3:0]  tap_load_index,
    output logic [31:0] tap_load_data,
    output logic        tap_save_active,
    output logic [3:0]  tap_read_index,
    input  logic [31:0] tap_read_data
);

    import demod_pkg::*;

    localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);

    typedef enum logic [2:0] {
        STORE_IDLE,
        STORE_SAVE,
        STORE_LOAD,
        STORE_WRITE,
        STORE_READ,
        STORE_FINISH
    } store_state_t;

    store_state_t state;
    logic [2:0]   finish_count;
    logic [3:0]   tap_index;
    logic [2:0]   current_profile;
    logic [7:0]   current_address;
    logic [31:0]  current_data;
    logic         last_tap;
    logic [4:0]   load_stage1;
    logic [4:0]   load_stage2;

    logic         ram_csb;
    logic         ram_web;
    logic [7:0]   ram_address;
    logic [31:0]  ram_din;
    logic [31:0]  ram_dout;
    logic [31:0]  ram_data;

    assign last_tap        = (tap_index == LAST_TAP);
    assign tap_read_index  = tap_index;
    assign tap_save_active = (state == STORE_SAVE);

    // Sequence one operation
    // The finish count covers the macro write, or the read and load pipeline,
    // so that done follows the last word written or the last tap loaded.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state           <= STORE_IDLE;
            finish_count    <= 3'd0;
            tap_index       <= 4'd0;
            current_profile <= 3'd0;
            current_address <= 8'd0;
            current_data    <= 32'd0;
            done            <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                STORE_IDLE: begin
                    tap_index <= 4'd0;
                    if (start) begin
                        current_profile <= profile;
                        current_address <= address;
                        current_data    <= write_data;
                        case (operation)
                            OP_SAVE:      state <= STORE_SAVE;
                            OP_LOAD:      state <= STORE_LOAD;
                            OP_TAP_WRITE: state <= STORE_WRITE;
                            default:      state <= STORE_READ;
                        endcase
                    end
                end
                STORE_SAVE: begin
                    tap_index <= tap_index + 4'd1;
                    if (last_tap) begin
                        state        <= STORE_FINISH;
                        finish_count <= 3'd0;
                    end
                end
                STORE_LOAD: begin
                    tap_index <= tap_index + 4'd1;
                    if (last_tap) begin
                        state        <= STORE_FINISH;
                        finish_count <= 3'd2;
                    end
                end
                STORE_WRITE: begin
                    state        <= STORE_FINISH;
                    finish_count <= 3'd0;
                end
                STORE_READ: begin
                    state        <= STORE_FINISH;
                    finish_count <= 3'd1;
                end
                default: begin
                    finish_count <= finish_count - 3'd1;
                    if (finish_count == 3'd0) begin
                        state <= STORE_IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Drive the tap store pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_csb     <= 1'b1;
            ram_web     <= 1'b1;
            ram_address <= 8'd0;
            ram_din     <= 32'd0;
        end else begin
            case (state)
                STORE_SAVE: begin
                    ram_csb     <= 1'b0;
                    ram_web     <= 1'b0;
                    ram_address <= {current_profile, 1'b0, tap_index};
                    ram_din     <= tap_read_data;
                end
                STORE_LOAD: begin
                    ram_csb     <= 1'b0;
                    ram_web     <= 1'b1;
                    ram_address <= {current_profile, 1'b0, tap_index};
                end
                STORE_WRITE: begin
                    ram_csb     <= 1'b0;
                    ram_web     <= 1'b0;
                    ram_address <= current_address;
                    ram_din     <= current_data;
                end
                STORE_READ: begin
                    ram_csb     <= 1'b0;
                    ram_web     <= 1'b1;
                    ram_address <= current_address;
                end
                default: begin
                    ram_csb <= 1'b1;
                end
            endcase
        end
    end

    sram_256x32 u_tap_ram (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (ram_csb),
        .web       (ram_web),
        .addr      (ram_address),
        .din       (ram_din),
        .dout      (ram_dout)
    );

    // Register read data at the macro pins
    always_ff @(posedge clk) begin
        ram_data <= ram_dout;
    end

    // Follow load reads to the tap write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_stage1    <= 5'd0;
            load_stage2    <= 5'd0;
            tap_load_we    <= 1'b0;
            tap_load_index <= 4'd0;
        end else begin
            load_stage1    <= {state == STORE_LOAD, tap_index};
            load_stage2    <= load_stage1;
            tap_load_we    <= load_stage2[4];
            tap_load_index <= load_stage2[3:0];
        end
    end

    assign tap_load_data = ram_data;
    assign read_data     = ram_data;

endmodule
