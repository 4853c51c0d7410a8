// Stream loader: checks each load and routes its beats to the store or the broadcast bus
//
// A load opens with a start-of-load beat and closes with tlast, 256 beats for the reference
// window and 8 for the current block. A beat is used only if it fits a correct load, otherwise the
// load is dropped with load_error and beats are dropped until the next start of load. A flush or
// a new start of load cuts the load under way and sets load_aborted.
module stream_loader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         beat_valid,
    input  wire [259:0] beat,
    output wire         beat_ready,
    input  wire         store_free,
    input  wire         block_allowed,
    output wire         store_write,
    output wire         block_write,
    output wire [7:0]   beat_index,
    output wire         window_loaded,
    output wire         block_load_active,
    output wire         load_aborted,
    output wire         load_error,
    output reg  [15:0]  reference_loads,
    output reg  [15:0]  block_loads
);

    localparam IDLE = 2'd0;
    localparam LOAD = 2'd1;
    localparam DROP = 2'd2;

    reg [1:0] mode;
    reg       load_kind;
    reg [7:0] count;

    // beat fields
    wire       last = beat[259];
    wire       start = beat[258];
    wire [1:0] kind = beat[257:256];

    // checks against a correct load
    wire       in_load = (mode == LOAD);
    wire       continuing = in_load & ~start;
    wire       member = start | continuing;
    wire [7:0] index = start ? 8'd0 : count;
    wire [7:0] final_index = kind[0] ? 8'd7 : 8'd255;
    wire       bad_kind = kind[1] | (continuing & (kind[0] != load_kind));
    wire       bad_length = last ? (index != final_index) : (index == final_index);
    wire       good = member & ~bad_kind & ~bad_length;
    wire       stray = ~member & (mode == IDLE);
    wire       stall = good & (kind[0] ? ~block_allowed : ~store_free);

    wire take = beat_valid & ~flush & ~stall;
    wire accept = take & good;
    wire complete = accept & last;

    assign beat_ready = take;
    assign store_write = accept & ~kind[0];
    assign block_write = accept & kind[0];
    assign beat_index = index;
    assign window_loaded = complete & ~kind[0];
    assign block_load_active = in_load & load_kind;
    assign load_aborted = in_load & (flush | (take & start));
    assign load_error = take & ((member & ~good) | stray);

    always @(posedge clk) begin
        if (!rst_n) begin
            mode <= DROP;
            load_kind <= 1'b0;
            count <= 8'd0;
        end
        else if (flush) begin
            mode <= DROP;
        end
        else if (take) begin
            if (accept) begin
                mode <= last ? IDLE : LOAD;
                load_kind <= kind[0];
                count <= index + 1'b1;
            end
            else if (member | stray) begin
                mode <= DROP;
            end
        end
    end

    // completed loads
    always @(posedge clk) begin
        if (!rst_n) begin
            reference_loads <= 16'd0;
            block_loads <= 16'd0;
        end
        else if (complete) begin
            if (kind[0])
                block_loads <= block_loads + 1'b1;
            else
                reference_loads <= reference_loads + 1'b1;
        end
    end

endmodule
