// Core-side registers (0x100 to 0x1FF) and the core end of the AXI4-Lite bridge
//
// The slave holds a request for one axil_clk cycle, and we take it in the first core cycle after
// that edge (axil_phase_d high), so every access acts exactly once. The reply is held until the
// next axil_clk edge has sampled it and cleared on that same edge. CFG_DATA_HI, CFG_READ_LO and
// RUN reply only once the configuration loader or the pass control has finished.
module core_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axil_phase_q,
    input  wire        axil_phase_d,
    input  wire        request_valid,
    input  wire        request_write,
    input  wire [3:0]  request_word,
    input  wire [31:0] request_data,
    output reg         reply,
    output reg  [31:0] reply_data,
    output wire        busy,

    // configuration loader
    output reg         config_request,
    output reg         config_write,
    output reg  [63:0] config_data,
    output reg  [3:0]  config_tiles,
    output reg  [4:0]  config_rows,
    output reg  [1:0]  config_target,
    output reg  [6:0]  config_index,
    input  wire        config_done,
    input  wire [63:0] config_read_data,

    // pass control
    output reg         run_request,
    output reg  [3:0]  run_mask,
    output reg         run_kind,
    output reg  [4:0]  run_x0,
    output reg  [5:0]  run_y0,
    output reg  [5:0]  run_nx,
    output reg  [5:0]  run_ny,
    output reg  [3:0]  run_period,
    input  wire        run_done,

    // status
    input  wire [3:0]  tile_busy,
    input  wire        window_pending,
    input  wire        window_half,
    input  wire        search_pending,
    input  wire        load_aborted,
    input  wire        load_error,
    input  wire        run_error,
    input  wire [3:0]  ctl_overflow,
    input  wire [15:0] reference_loads,
    input  wire [15:0] block_loads
);

    localparam STATUS       = 4'd0;
    localparam CFG_SELECT   = 4'd1;
    localparam CFG_DATA_LO  = 4'd2;
    localparam CFG_DATA_HI  = 4'd3;
    localparam CFG_READ_LO  = 4'd4;
    localparam CFG_READ_HI  = 4'd5;
    localparam RUN_POSITION = 4'd8;
    localparam RUN_COUNT    = 4'd9;
    localparam RUN          = 4'd10;
    localparam LOADS        = 4'd11;

    reg        waiting_config;
    reg        waiting_run;
    reg [31:0] data_low;
    reg [31:0] read_high;
    reg [3:0]  sticky;
    reg        overflow_q;

    assign busy = waiting_config | waiting_run | reply;

    wire take = request_valid & axil_phase_d & ~busy;

    // sticky status bits, a new event wins over a clear
    wire [3:0] events = {overflow_q, run_error, load_error, load_aborted};
    wire [3:0] cleared = (take & request_write & (request_word == STATUS)) ? request_data[11:8] : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_q <= 1'b0;
            sticky <= 4'd0;
        end
        else begin
            overflow_q <= |ctl_overflow;
            sticky <= (sticky & ~cleared) | events;
        end
    end

    wire [31:0] status = {20'd0, sticky, 1'b0, search_pending, window_half, window_pending, tile_busy};
    wire [31:0] select = {9'd0, config_index, 2'd0, config_target, 3'd0, config_rows, config_tiles};

    reg [31:0] read_value;

    always @(*) begin
        case (request_word)
            STATUS:       read_value = status;
            CFG_SELECT:   read_value = select;
            CFG_DATA_LO:  read_value = data_low;
            CFG_READ_HI:  read_value = read_high;
            RUN_POSITION: read_value = {18'd0, run_y0, 3'd0, run_x0};
            RUN_COUNT:    read_value = {12'd0, run_period, 2'd0, run_ny, 2'd0, run_nx};
            LOADS:        read_value = {block_loads, reference_loads};
            default:      read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reply <= 1'b0;
            reply_data <= 32'd0;
            waiting_config <= 1'b0;
            waiting_run <= 1'b0;
            config_request <= 1'b0;
            config_write <= 1'b0;
            config_data <= 64'd0;
            config_tiles <= 4'd0;
            config_rows <= 5'd0;
            config_target <= 2'd0;
            config_index <= 7'd0;
            data_low <= 32'd0;
            read_high <= 32'd0;
            run_request <= 1'b0;
            run_mask <= 4'd0;
            run_kind <= 1'b0;
            run_x0 <= 5'd0;
            run_y0 <= 6'd0;
            run_nx <= 6'd0;
            run_ny <= 6'd0;
            run_period <= 4'd0;
        end
        else begin
            config_request <= 1'b0;
            run_request <= 1'b0;
            if (reply & axil_phase_q)
                reply <= 1'b0;

            // accesses that answer at once
            if (take & request_write) begin
                case (request_word)
                    CFG_SELECT: begin
                        config_tiles <= request_data[3:0];
                        config_rows <= request_data[8:4];
                        config_target <= request_data[13:12];
                        config_index <= request_data[22:16];
                    end
                    CFG_DATA_LO:
                        data_low <= request_data;
                    RUN_POSITION: begin
                        run_x0 <= request_data[4:0];
                        run_y0 <= request_data[13:8];
                    end
                    RUN_COUNT: begin
                        run_nx <= request_data[5:0];
                        run_ny <= request_data[13:8];
                        run_period <= request_data[19:16];
                    end
                    default: begin
                    end
                endcase
            end
            if (take & (request_write ? ((request_word != CFG_DATA_HI) & (request_word != RUN)) : (request_word != CFG_READ_LO))) begin
                reply <= 1'b1;
                reply_data <= request_write ? 32'd0 : read_value;
            end
            if (take & ~request_write & (request_word == CFG_READ_HI))
                config_index <= config_index + 1'b1;

            // configuration word
            if (take & (request_write ? (request_word == CFG_DATA_HI) : (request_word == CFG_READ_LO))) begin
                config_request <= 1'b1;
                config_write <= request_write;
                config_data <= {request_data, data_low};
                waiting_config <= 1'b1;
            end
            if (waiting_config & config_done) begin
                waiting_config <= 1'b0;
                reply <= 1'b1;
                if (config_write) begin
                    reply_data <= 32'd0;
                    config_index <= config_index + 1'b1;
                end
                else begin
                    reply_data <= config_read_data[31:0];
                    read_high <= config_read_data[63:32];
                end
            end

            // pass start
            if (take & request_write & (request_word == RUN)) begin
                run_request <= 1'b1;
                run_mask <= request_data[3:0];
                run_kind <= request_data[4];
                waiting_run <= 1'b1;
            end
            if (waiting_run & run_done) begin
                waiting_run <= 1'b0;
                reply <= 1'b1;
                reply_data <= 32'd0;
            end
        end
    end

endmodule
