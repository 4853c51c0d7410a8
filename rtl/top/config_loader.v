// Configuration loader: one request at a time to the selected tiles
//
// A write goes to every selected tile at once, after all of them are free, and is done when each
// has answered cfg_done. A read goes to the lowest selected tile and row and is done on its
// cfg_rvalid. Reads of other targets than the context memory return 0 without a request.
module config_loader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         request,
    input  wire         write,
    input  wire [3:0]   tile_mask,
    input  wire [4:0]   row_mask,
    input  wire [1:0]   target,
    input  wire [6:0]   index,
    input  wire [63:0]  write_data,
    input  wire [3:0]   tile_busy,
    input  wire [3:0]   tile_done,
    input  wire [3:0]   tile_rvalid,
    input  wire [255:0] tile_rdata,
    output reg          done,
    output reg  [63:0]  read_data,
    output reg  [3:0]   cfg_valid,
    output reg          cfg_write,
    output reg  [4:0]   cfg_rows,
    output reg  [1:0]   cfg_target,
    output reg  [6:0]   cfg_index,
    output reg  [63:0]  cfg_wdata
);

    localparam IDLE        = 2'd0;
    localparam WAIT_FREE   = 2'd1;
    localparam WAIT_ANSWER = 2'd2;

    // answers from the tiles
    reg [3:0]  done_q;
    reg [3:0]  rvalid_q;
    reg [63:0] rdata_q;

    wire [63:0] rdata_selected = ({64{tile_rvalid[0]}} & tile_rdata[63:0])
                               | ({64{tile_rvalid[1]}} & tile_rdata[127:64])
                               | ({64{tile_rvalid[2]}} & tile_rdata[191:128])
                               | ({64{tile_rvalid[3]}} & tile_rdata[255:192]);

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 4'd0;
            rvalid_q <= 4'd0;
        end
        else begin
            done_q <= tile_done;
            rvalid_q <= tile_rvalid;
        end
    end

    always @(posedge clk) begin
        if (|tile_rvalid)
            rdata_q <= rdata_selected;
    end

    // lowest selected tile and row of a read
    wire [3:0] lowest_tile = tile_mask & (~tile_mask + 1'b1);
    wire [4:0] lowest_row = row_mask & (~row_mask + 1'b1);
    wire       read_nothing = (tile_mask == 4'd0) | (row_mask == 5'd0) | (target != 2'd0);

    reg [1:0] state;
    reg [3:0] targets;
    reg [3:0] waiting;

    wire [3:0] answers = cfg_write ? done_q : rvalid_q;
    wire [3:0] remaining = waiting & ~answers;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            targets <= 4'd0;
            waiting <= 4'd0;
            done <= 1'b0;
            read_data <= 64'd0;
            cfg_valid <= 4'd0;
            cfg_write <= 1'b0;
            cfg_rows <= 5'd0;
            cfg_target <= 2'd0;
            cfg_index <= 7'd0;
        end
        else begin
            done <= 1'b0;
            cfg_valid <= 4'd0;
            case (state)
                IDLE:
                    if (request) begin
                        cfg_write <= write;
                        cfg_target <= target;
                        cfg_index <= index;
                        if (write) begin
                            targets <= tile_mask;
                            cfg_rows <= row_mask;
                            if (tile_mask == 4'd0)
                                done <= 1'b1;
                            else
                                state <= WAIT_FREE;
                        end
                        else begin
                            targets <= lowest_tile;
                            cfg_rows <= lowest_row;
                            read_data <= 64'd0;
                            if (read_nothing)
                                done <= 1'b1;
                            else
                                state <= WAIT_FREE;
                        end
                    end
                WAIT_FREE:
                    if ((targets & tile_busy) == 4'd0) begin
                        cfg_valid <= targets;
                        waiting <= targets;
                        state <= WAIT_ANSWER;
                    end
                WAIT_ANSWER: begin
                    waiting <= remaining;
                    if (remaining == 4'd0) begin
                        done <= 1'b1;
                        if (~cfg_write)
                            read_data <= rdata_q;
                        state <= IDLE;
                    end
                end
                default:
                    state <= IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (request & (state == IDLE))
            cfg_wdata <= write_data;
    end

endmodule
